# Written by scripts/power_sources.tcl from the floorplan (make check-power-sources compares them).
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
    ["met5", 1.00, 1751.68],
    ["met5", 1.00, 1778.88],
    ["met5", 1.00, 1806.08],
    ["met5", 1.00, 1833.28],
    ["met5", 1.00, 1860.48],
    ["met5", 1.00, 1887.68],
    ["met5", 1.00, 1914.88],
    ["met5", 1.00, 1942.08],
    ["met5", 1.00, 1969.28],
    ["met5", 1.00, 1996.48],
    ["met5", 1.00, 2023.68],
    ["met5", 2848.24, 38.08],
    ["met5", 2848.24, 65.28],
    ["met5", 2848.24, 92.48],
    ["met5", 2848.24, 119.68],
    ["met5", 2848.24, 146.88],
    ["met5", 2848.24, 174.08],
    ["met5", 2848.24, 201.28],
    ["met5", 2848.24, 228.48],
    ["met5", 2848.24, 255.68],
    ["met5", 2848.24, 282.88],
    ["met5", 2848.24, 310.08],
    ["met5", 2848.24, 337.28],
    ["met5", 2848.24, 364.48],
    ["met5", 2848.24, 391.68],
    ["met5", 2848.24, 418.88],
    ["met5", 2848.24, 446.08],
    ["met5", 2848.24, 473.28],
    ["met5", 2848.24, 500.48],
    ["met5", 2848.24, 527.68],
    ["met5", 2848.24, 554.88],
    ["met5", 2848.24, 582.08],
    ["met5", 2848.24, 609.28],
    ["met5", 2848.24, 636.48],
    ["met5", 2848.24, 663.68],
    ["met5", 2848.24, 690.88],
    ["met5", 2848.24, 718.08],
    ["met5", 2848.24, 745.28],
    ["met5", 2848.24, 772.48],
    ["met5", 2848.24, 799.68],
    ["met5", 2848.24, 826.88],
    ["met5", 2848.24, 854.08],
    ["met5", 2848.24, 881.28],
    ["met5", 2848.24, 908.48],
    ["met5", 2848.24, 935.68],
    ["met5", 2848.24, 962.88],
    ["met5", 2848.24, 990.08],
    ["met5", 2848.24, 1017.28],
    ["met5", 2848.24, 1044.48],
    ["met5", 2848.24, 1071.68],
    ["met5", 2848.24, 1098.88],
    ["met5", 2848.24, 1126.08],
    ["met5", 2848.24, 1153.28],
    ["met5", 2848.24, 1180.48],
    ["met5", 2848.24, 1207.68],
    ["met5", 2848.24, 1234.88],
    ["met5", 2848.24, 1262.08],
    ["met5", 2848.24, 1289.28],
    ["met5", 2848.24, 1316.48],
    ["met5", 2848.24, 1343.68],
    ["met5", 2848.24, 1370.88],
    ["met5", 2848.24, 1398.08],
    ["met5", 2848.24, 1425.28],
    ["met5", 2848.24, 1452.48],
    ["met5", 2848.24, 1479.68],
    ["met5", 2848.24, 1506.88],
    ["met5", 2848.24, 1534.08],
    ["met5", 2848.24, 1561.28],
    ["met5", 2848.24, 1588.48],
    ["met5", 2848.24, 1615.68],
    ["met5", 2848.24, 1642.88],
    ["met5", 2848.24, 1670.08],
    ["met5", 2848.24, 1697.28],
    ["met5", 2848.24, 1724.48],
    ["met5", 2848.24, 1751.68],
    ["met5", 2848.24, 1778.88],
    ["met5", 2848.24, 1806.08],
    ["met5", 2848.24, 1833.28],
    ["met5", 2848.24, 1860.48],
    ["met5", 2848.24, 1887.68],
    ["met5", 2848.24, 1914.88],
    ["met5", 2848.24, 1942.08],
    ["met5", 2848.24, 1969.28],
    ["met5", 2848.24, 1996.48],
    ["met5", 2848.24, 2023.68],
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
    ["met5", 1.00, 1765.28],
    ["met5", 1.00, 1792.48],
    ["met5", 1.00, 1819.68],
    ["met5", 1.00, 1846.88],
    ["met5", 1.00, 1874.08],
    ["met5", 1.00, 1901.28],
    ["met5", 1.00, 1928.48],
    ["met5", 1.00, 1955.68],
    ["met5", 1.00, 1982.88],
    ["met5", 1.00, 2010.08],
    ["met5", 2848.24, 24.48],
    ["met5", 2848.24, 51.68],
    ["met5", 2848.24, 78.88],
    ["met5", 2848.24, 106.08],
    ["met5", 2848.24, 133.28],
    ["met5", 2848.24, 160.48],
    ["met5", 2848.24, 187.68],
    ["met5", 2848.24, 214.88],
    ["met5", 2848.24, 242.08],
    ["met5", 2848.24, 269.28],
    ["met5", 2848.24, 296.48],
    ["met5", 2848.24, 323.68],
    ["met5", 2848.24, 350.88],
    ["met5", 2848.24, 378.08],
    ["met5", 2848.24, 405.28],
    ["met5", 2848.24, 432.48],
    ["met5", 2848.24, 459.68],
    ["met5", 2848.24, 486.88],
    ["met5", 2848.24, 514.08],
    ["met5", 2848.24, 541.28],
    ["met5", 2848.24, 568.48],
    ["met5", 2848.24, 595.68],
    ["met5", 2848.24, 622.88],
    ["met5", 2848.24, 650.08],
    ["met5", 2848.24, 677.28],
    ["met5", 2848.24, 704.48],
    ["met5", 2848.24, 731.68],
    ["met5", 2848.24, 758.88],
    ["met5", 2848.24, 786.08],
    ["met5", 2848.24, 813.28],
    ["met5", 2848.24, 840.48],
    ["met5", 2848.24, 867.68],
    ["met5", 2848.24, 894.88],
    ["met5", 2848.24, 922.08],
    ["met5", 2848.24, 949.28],
    ["met5", 2848.24, 976.48],
    ["met5", 2848.24, 1003.68],
    ["met5", 2848.24, 1030.88],
    ["met5", 2848.24, 1058.08],
    ["met5", 2848.24, 1085.28],
    ["met5", 2848.24, 1112.48],
    ["met5", 2848.24, 1139.68],
    ["met5", 2848.24, 1166.88],
    ["met5", 2848.24, 1194.08],
    ["met5", 2848.24, 1221.28],
    ["met5", 2848.24, 1248.48],
    ["met5", 2848.24, 1275.68],
    ["met5", 2848.24, 1302.88],
    ["met5", 2848.24, 1330.08],
    ["met5", 2848.24, 1357.28],
    ["met5", 2848.24, 1384.48],
    ["met5", 2848.24, 1411.68],
    ["met5", 2848.24, 1438.88],
    ["met5", 2848.24, 1466.08],
    ["met5", 2848.24, 1493.28],
    ["met5", 2848.24, 1520.48],
    ["met5", 2848.24, 1547.68],
    ["met5", 2848.24, 1574.88],
    ["met5", 2848.24, 1602.08],
    ["met5", 2848.24, 1629.28],
    ["met5", 2848.24, 1656.48],
    ["met5", 2848.24, 1683.68],
    ["met5", 2848.24, 1710.88],
    ["met5", 2848.24, 1738.08],
    ["met5", 2848.24, 1765.28],
    ["met5", 2848.24, 1792.48],
    ["met5", 2848.24, 1819.68],
    ["met5", 2848.24, 1846.88],
    ["met5", 2848.24, 1874.08],
    ["met5", 2848.24, 1901.28],
    ["met5", 2848.24, 1928.48],
    ["met5", 2848.24, 1955.68],
    ["met5", 2848.24, 1982.88],
    ["met5", 2848.24, 2010.08],
]
