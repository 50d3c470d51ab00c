# Written by scripts/power_sources.tcl from the compact floorplan (make compact-check-power-sources compares them).
[power]
sources.VDD = [
    ["met5", 1.00, 38.08],
    ["met5", 1.00, 65.28],
    ["met5", 1.00, 92.48],
    ["met5", 1.00, 119.68],
    ["met5", 1.00, 146.88],
    ["met5", 1.00, 174.08],
    ["met5", 1.00, 201.28],
    ["met5", 1.00, 228.48],
    ["met5", 1.00, 255.68],
    ["met5", 1.00, 282.88],
    ["met5", 1.00, 310.08],
    ["met5", 1.00, 337.28],
    ["met5", 1.00, 364.48],
    ["met5", 1.00, 391.68],
    ["met5", 1.00, 418.88],
    ["met5", 1.00, 446.08],
    ["met5", 1.00, 473.28],
    ["met5", 1.00, 500.48],
    ["met5", 1.00, 527.68],
    ["met5", 1.00, 554.88],
    ["met5", 1.00, 582.08],
    ["met5", 1.00, 609.28],
    ["met5", 1.00, 636.48],
    ["met5", 1.00, 663.68],
    ["met5", 1.00, 690.88],
    ["met5", 1.00, 718.08],
    ["met5", 1.00, 745.28],
    ["met5", 1.00, 772.48],
    ["met5", 1.00, 799.68],
    ["met5", 1.00, 826.88],
    ["met5", 1.00, 854.08],
    ["met5", 1.00, 881.28],
    ["met5", 1.00, 908.48],
    ["met5", 1.00, 935.68],
    ["met5", 1.00, 962.88],
    ["met5", 1.00, 990.08],
    ["met5", 1.00, 1017.28],
    ["met5", 1.00, 1044.48],
    ["met5", 1.00, 1071.68],
    ["met5", 1.00, 1098.88],
    ["met5", 1.00, 1126.08],
    ["met5", 1.00, 1153.28],
    ["met5", 1.00, 1180.48],
    ["met5", 1.00, 1207.68],
    ["met5", 1.00, 1234.88],
    ["met5", 1.00, 1262.08],
    ["met5", 1.00, 1289.28],
    ["met5", 1.00, 1316.48],
    ["met5", 1.00, 1343.68],
    ["met5", 1.00, 1370.88],
    ["met5", 1.00, 1398.08],
    ["met5", 1.00, 1425.28],
    ["met5", 1.00, 1452.48],
    ["met5", 1.00, 1479.68],
    ["met5", 1.00, 1506.88],
    ["met5", 1.00, 1534.08],
    ["met5", 1.00, 1561.28],
    ["met5", 1.00, 1588.48],
    ["met5", 1.00, 1615.68],
    ["met5", 1.00, 1642.88],
    ["met5", 1.00, 1670.08],
    ["met5", 1.00, 1697.28],
    ["met5", 1.00, 1724.48],
    ["met5", 2439.30, 38.08],
    ["met5", 2439.30, 65.28],
    ["met5", 2439.30, 92.48],
    ["met5", 2439.30, 119.68],
    ["met5", 2439.30, 146.88],
    ["met5", 2439.30, 174.08],
    ["met5", 2439.30, 201.28],
    ["met5", 2439.30, 228.48],
    ["met5", 2439.30, 255.68],
    ["met5", 2439.30, 282.88],
    ["met5", 2439.30, 310.08],
    ["met5", 2439.30, 337.28],
    ["met5", 2439.30, 364.48],
    ["met5", 2439.30, 391.68],
    ["met5", 2439.30, 418.88],
    ["met5", 2439.30, 446.08],
    ["met5", 2439.30, 473.28],
    ["met5", 2439.30, 500.48],
    ["met5", 2439.30, 527.68],
    ["met5", 2439.30, 554.88],
    ["met5", 2439.30, 582.08],
    ["met5", 2439.30, 609.28],
    ["met5", 2439.30, 636.48],
    ["met5", 2439.30, 663.68],
    ["met5", 2439.30, 690.88],
    ["met5", 2439.30, 718.08],
    ["met5", 2439.30, 745.28],
    ["met5", 2439.30, 772.48],
    ["met5", 2439.30, 799.68],
    ["met5", 2439.30, 826.88],
    ["met5", 2439.30, 854.08],
    ["met5", 2439.30, 881.28],
    ["met5", 2439.30, 908.48],
    ["met5", 2439.30, 935.68],
    ["met5", 2439.30, 962.88],
    ["met5", 2439.30, 990.08],
    ["met5", 2439.30, 1017.28],
    ["met5", 2439.30, 1044.48],
    ["met5", 2439.30, 1071.68],
    ["met5", 2439.30, 1098.88],
    ["met5", 2439.30, 1126.08],
    ["met5", 2439.30, 1153.28],
    ["met5", 2439.30, 1180.48],
    ["met5", 2439.30, 1207.68],
    ["met5", 2439.30, 1234.88],
    ["met5", 2439.30, 1262.08],
    ["met5", 2439.30, 1289.28],
    ["met5", 2439.30, 1316.48],
    ["met5", 2439.30, 1343.68],
    ["met5", 2439.30, 1370.88],
    ["met5", 2439.30, 1398.08],
    ["met5", 2439.30, 1425.28],
    ["met5", 2439.30, 1452.48],
    ["met5", 2439.30, 1479.68],
    ["met5", 2439.30, 1506.88],
    ["met5", 2439.30, 1534.08],
    ["met5", 2439.30, 1561.28],
    ["met5", 2439.30, 1588.48],
    ["met5", 2439.30, 1615.68],
    ["met5", 2439.30, 1642.88],
    ["met5", 2439.30, 1670.08],
    ["met5", 2439.30, 1697.28],
    ["met5", 2439.30, 1724.48],
]
sources.VSS = [
    ["met5", 1.00, 24.48],
    ["met5", 1.00, 51.68],
    ["met5", 1.00, 78.88],
    ["met5", 1.00, 106.08],
    ["met5", 1.00, 133.28],
    ["met5", 1.00, 160.48],
    ["met5", 1.00, 187.68],
    ["met5", 1.00, 214.88],
    ["met5", 1.00, 242.08],
    ["met5", 1.00, 269.28],
    ["met5", 1.00, 296.48],
    ["met5", 1.00, 323.68],
    ["met5", 1.00, 350.88],
    ["met5", 1.00, 378.08],
    ["met5", 1.00, 405.28],
    ["met5", 1.00, 432.48],
    ["met5", 1.00, 459.68],
    ["met5", 1.00, 486.88],
    ["met5", 1.00, 514.08],
    ["met5", 1.00, 541.28],
    ["met5", 1.00, 568.48],
    ["met5", 1.00, 595.68],
    ["met5", 1.00, 622.88],
    ["met5", 1.00, 650.08],
    ["met5", 1.00, 677.28],
    ["met5", 1.00, 704.48],
    ["met5", 1.00, 731.68],
    ["met5", 1.00, 758.88],
    ["met5", 1.00, 786.08],
    ["met5", 1.00, 813.28],
    ["met5", 1.00, 840.48],
    ["met5", 1.00, 867.68],
    ["met5", 1.00, 894.88],
    ["met5", 1.00, 922.08],
    ["met5", 1.00, 949.28],
    ["met5", 1.00, 976.48],
    ["met5", 1.00, 1003.68],
    ["met5", 1.00, 1030.88],
    ["met5", 1.00, 1058.08],
    ["met5", 1.00, 1085.28],
    ["met5", 1.00, 1112.48],
    ["met5", 1.00, 1139.68],
    ["met5", 1.00, 1166.88],
    ["met5", 1.00, 1194.08],
    ["met5", 1.00, 1221.28],
    ["met5", 1.00, 1248.48],
    ["met5", 1.00, 1275.68],
    ["met5", 1.00, 1302.88],
    ["met5", 1.00, 1330.08],
    ["met5", 1.00, 1357.28],
    ["met5", 1.00, 1384.48],
    ["met5", 1.00, 1411.68],
    ["met5", 1.00, 1438.88],
    ["met5", 1.00, 1466.08],
    ["met5", 1.00, 1493.28],
    ["met5", 1.00, 1520.48],
    ["met5", 1.00, 1547.68],
    ["met5", 1.00, 1574.88],
    ["met5", 1.00, 1602.08],
    ["met5", 1.00, 1629.28],
    ["met5", 1.00, 1656.48],
    ["met5", 1.00, 1683.68],
    ["met5", 1.00, 1710.88],
    ["met5", 1.00, 1738.08],
    ["met5", 2439.30, 24.48],
    ["met5", 2439.30, 51.68],
    ["met5", 2439.30, 78.88],
    ["met5", 2439.30, 106.08],
    ["met5", 2439.30, 133.28],
    ["met5", 2439.30, 160.48],
    ["met5", 2439.30, 187.68],
    ["met5", 2439.30, 214.88],
    ["met5", 2439.30, 242.08],
    ["met5", 2439.30, 269.28],
    ["met5", 2439.30, 296.48],
    ["met5", 2439.30, 323.68],
    ["met5", 2439.30, 350.88],
    ["met5", 2439.30, 378.08],
    ["met5", 2439.30, 405.28],
    ["met5", 2439.30, 432.48],
    ["met5", 2439.30, 459.68],
    ["met5", 2439.30, 486.88],
    ["met5", 2439.30, 514.08],
    ["met5", 2439.30, 541.28],
    ["met5", 2439.30, 568.48],
    ["met5", 2439.30, 595.68],
    ["met5", 2439.30, 622.88],
    ["met5", 2439.30, 650.08],
    ["met5", 2439.30, 677.28],
    ["met5", 2439.30, 704.48],
    ["met5", 2439.30, 731.68],
    ["met5", 2439.30, 758.88],
    ["met5", 2439.30, 786.08],
    ["met5", 2439.30, 813.28],
    ["met5", 2439.30, 840.48],
    ["met5", 2439.30, 867.68],
    ["met5", 2439.30, 894.88],
    ["met5", 2439.30, 922.08],
    ["met5", 2439.30, 949.28],
    ["met5", 2439.30, 976.48],
    ["met5", 2439.30, 1003.68],
    ["met5", 2439.30, 1030.88],
    ["met5", 2439.30, 1058.08],
    ["met5", 2439.30, 1085.28],
    ["met5", 2439.30, 1112.48],
    ["met5", 2439.30, 1139.68],
    ["met5", 2439.30, 1166.88],
    ["met5", 2439.30, 1194.08],
    ["met5", 2439.30, 1221.28],
    ["met5", 2439.30, 1248.48],
    ["met5", 2439.30, 1275.68],
    ["met5", 2439.30, 1302.88],
    ["met5", 2439.30, 1330.08],
    ["met5", 2439.30, 1357.28],
    ["met5", 2439.30, 1384.48],
    ["met5", 2439.30, 1411.68],
    ["met5", 2439.30, 1438.88],
    ["met5", 2439.30, 1466.08],
    ["met5", 2439.30, 1493.28],
    ["met5", 2439.30, 1520.48],
    ["met5", 2439.30, 1547.68],
    ["met5", 2439.30, 1574.88],
    ["met5", 2439.30, 1602.08],
    ["met5", 2439.30, 1629.28],
    ["met5", 2439.30, 1656.48],
    ["met5", 2439.30, 1683.68],
    ["met5", 2439.30, 1710.88],
    ["met5", 2439.30, 1738.08],
]
