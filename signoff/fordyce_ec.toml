include = "signoff/fordyce_ec.limits.toml"
design = "design.json"

[files]
synth = "build/synth/fordyce_ec.v"
def = "build/final/fordyce_ec.def"
gds = "build/final/fordyce_ec.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*/addr0[*]", "*/addr1[*]", "*/wmask0[*]"]
reason = "the SRAM views limit these pins to a 0.04 ns slew that no standard cell reaches; they are held to the SDC's 1.0 ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis by the floorplan and placement scripts"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the scan data for half a cycle where a chain passes from one root clock tree to another"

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
    ["met5", 2829.84, 38.08],
    ["met5", 2829.84, 65.28],
    ["met5", 2829.84, 92.48],
    ["met5", 2829.84, 119.68],
    ["met5", 2829.84, 146.88],
    ["met5", 2829.84, 174.08],
    ["met5", 2829.84, 201.28],
    ["met5", 2829.84, 228.48],
    ["met5", 2829.84, 255.68],
    ["met5", 2829.84, 282.88],
    ["met5", 2829.84, 310.08],
    ["met5", 2829.84, 337.28],
    ["met5", 2829.84, 364.48],
    ["met5", 2829.84, 391.68],
    ["met5", 2829.84, 418.88],
    ["met5", 2829.84, 446.08],
    ["met5", 2829.84, 473.28],
    ["met5", 2829.84, 500.48],
    ["met5", 2829.84, 527.68],
    ["met5", 2829.84, 554.88],
    ["met5", 2829.84, 582.08],
    ["met5", 2829.84, 609.28],
    ["met5", 2829.84, 636.48],
    ["met5", 2829.84, 663.68],
    ["met5", 2829.84, 690.88],
    ["met5", 2829.84, 718.08],
    ["met5", 2829.84, 745.28],
    ["met5", 2829.84, 772.48],
    ["met5", 2829.84, 799.68],
    ["met5", 2829.84, 826.88],
    ["met5", 2829.84, 854.08],
    ["met5", 2829.84, 881.28],
    ["met5", 2829.84, 908.48],
    ["met5", 2829.84, 935.68],
    ["met5", 2829.84, 962.88],
    ["met5", 2829.84, 990.08],
    ["met5", 2829.84, 1017.28],
    ["met5", 2829.84, 1044.48],
    ["met5", 2829.84, 1071.68],
    ["met5", 2829.84, 1098.88],
    ["met5", 2829.84, 1126.08],
    ["met5", 2829.84, 1153.28],
    ["met5", 2829.84, 1180.48],
    ["met5", 2829.84, 1207.68],
    ["met5", 2829.84, 1234.88],
    ["met5", 2829.84, 1262.08],
    ["met5", 2829.84, 1289.28],
    ["met5", 2829.84, 1316.48],
    ["met5", 2829.84, 1343.68],
    ["met5", 2829.84, 1370.88],
    ["met5", 2829.84, 1398.08],
    ["met5", 2829.84, 1425.28],
    ["met5", 2829.84, 1452.48],
    ["met5", 2829.84, 1479.68],
    ["met5", 2829.84, 1506.88],
    ["met5", 2829.84, 1534.08],
    ["met5", 2829.84, 1561.28],
    ["met5", 2829.84, 1588.48],
    ["met5", 2829.84, 1615.68],
    ["met5", 2829.84, 1642.88],
    ["met5", 2829.84, 1670.08],
    ["met5", 2829.84, 1697.28],
    ["met5", 2829.84, 1724.48],
    ["met5", 2829.84, 1751.68],
    ["met5", 2829.84, 1778.88],
    ["met5", 2829.84, 1806.08],
    ["met5", 2829.84, 1833.28],
    ["met5", 2829.84, 1860.48],
    ["met5", 2829.84, 1887.68],
    ["met5", 2829.84, 1914.88],
    ["met5", 2829.84, 1942.08],
    ["met5", 2829.84, 1969.28],
    ["met5", 2829.84, 1996.48],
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
    ["met5", 2829.84, 24.48],
    ["met5", 2829.84, 51.68],
    ["met5", 2829.84, 78.88],
    ["met5", 2829.84, 106.08],
    ["met5", 2829.84, 133.28],
    ["met5", 2829.84, 160.48],
    ["met5", 2829.84, 187.68],
    ["met5", 2829.84, 214.88],
    ["met5", 2829.84, 242.08],
    ["met5", 2829.84, 269.28],
    ["met5", 2829.84, 296.48],
    ["met5", 2829.84, 323.68],
    ["met5", 2829.84, 350.88],
    ["met5", 2829.84, 378.08],
    ["met5", 2829.84, 405.28],
    ["met5", 2829.84, 432.48],
    ["met5", 2829.84, 459.68],
    ["met5", 2829.84, 486.88],
    ["met5", 2829.84, 514.08],
    ["met5", 2829.84, 541.28],
    ["met5", 2829.84, 568.48],
    ["met5", 2829.84, 595.68],
    ["met5", 2829.84, 622.88],
    ["met5", 2829.84, 650.08],
    ["met5", 2829.84, 677.28],
    ["met5", 2829.84, 704.48],
    ["met5", 2829.84, 731.68],
    ["met5", 2829.84, 758.88],
    ["met5", 2829.84, 786.08],
    ["met5", 2829.84, 813.28],
    ["met5", 2829.84, 840.48],
    ["met5", 2829.84, 867.68],
    ["met5", 2829.84, 894.88],
    ["met5", 2829.84, 922.08],
    ["met5", 2829.84, 949.28],
    ["met5", 2829.84, 976.48],
    ["met5", 2829.84, 1003.68],
    ["met5", 2829.84, 1030.88],
    ["met5", 2829.84, 1058.08],
    ["met5", 2829.84, 1085.28],
    ["met5", 2829.84, 1112.48],
    ["met5", 2829.84, 1139.68],
    ["met5", 2829.84, 1166.88],
    ["met5", 2829.84, 1194.08],
    ["met5", 2829.84, 1221.28],
    ["met5", 2829.84, 1248.48],
    ["met5", 2829.84, 1275.68],
    ["met5", 2829.84, 1302.88],
    ["met5", 2829.84, 1330.08],
    ["met5", 2829.84, 1357.28],
    ["met5", 2829.84, 1384.48],
    ["met5", 2829.84, 1411.68],
    ["met5", 2829.84, 1438.88],
    ["met5", 2829.84, 1466.08],
    ["met5", 2829.84, 1493.28],
    ["met5", 2829.84, 1520.48],
    ["met5", 2829.84, 1547.68],
    ["met5", 2829.84, 1574.88],
    ["met5", 2829.84, 1602.08],
    ["met5", 2829.84, 1629.28],
    ["met5", 2829.84, 1656.48],
    ["met5", 2829.84, 1683.68],
    ["met5", 2829.84, 1710.88],
    ["met5", 2829.84, 1738.08],
    ["met5", 2829.84, 1765.28],
    ["met5", 2829.84, 1792.48],
    ["met5", 2829.84, 1819.68],
    ["met5", 2829.84, 1846.88],
    ["met5", 2829.84, 1874.08],
    ["met5", 2829.84, 1901.28],
    ["met5", 2829.84, 1928.48],
    ["met5", 2829.84, 1955.68],
    ["met5", 2829.84, 1982.88],
    ["met5", 2829.84, 2010.08],
]
