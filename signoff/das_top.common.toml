# das_top.common.toml: top sign-off, all but design, builds and decks
include = "signoff/das_top.limits.toml"

# The flat layout holds four partitions of about 40,000 cells each.
patience = 3

[files]
synth = "$build/synth/das_top.v"
def = "$build/8_final.def"
gds = "$build/9_fill.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The partition's views as its own flow writes them, and its own whole run
[[macro]]
name = "das_fiber"
lef = "$fiber_views/das_fiber.lef"
gds = "$fiber_views/das_fiber.gds"
lib = { slow = "$fiber_views/das_fiber_slow.lib", typical = "$fiber_views/das_fiber_typ.lib", fast = "$fiber_views/das_fiber_fast.lib" }
report = "$fiber_report"

[[mode]]
name = "func"
sdc = ["constraints/das_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/das_top.sdc"]

# Static drop from the hookup that the ASIC can make: its grid reaches the
# TopMetal2 straps only at their west and east ends, under the obstruction
# of the abstract (Bixbyite-DAS Integration Notes, section 4.1). Each net is
# fed at both ends of each of its 98 straps, 1.08 um inside the strap's end,
# at y = 13.34 + 15.12 k um (VDD) and 5.78 + 15.12 k um (VSS), k = 0 to 97,
# as flow/top/grid.tcl lays them.
[power]
sources.VDD = [
    ["TopMetal2", 3.0, 13.34], ["TopMetal2", 5209.32, 13.34],
    ["TopMetal2", 3.0, 28.46], ["TopMetal2", 5209.32, 28.46],
    ["TopMetal2", 3.0, 43.58], ["TopMetal2", 5209.32, 43.58],
    ["TopMetal2", 3.0, 58.70], ["TopMetal2", 5209.32, 58.70],
    ["TopMetal2", 3.0, 73.82], ["TopMetal2", 5209.32, 73.82],
    ["TopMetal2", 3.0, 88.94], ["TopMetal2", 5209.32, 88.94],
    ["TopMetal2", 3.0, 104.06], ["TopMetal2", 5209.32, 104.06],
    ["TopMetal2", 3.0, 119.18], ["TopMetal2", 5209.32, 119.18],
    ["TopMetal2", 3.0, 134.30], ["TopMetal2", 5209.32, 134.30],
    ["TopMetal2", 3.0, 149.42], ["TopMetal2", 5209.32, 149.42],
    ["TopMetal2", 3.0, 164.54], ["TopMetal2", 5209.32, 164.54],
    ["TopMetal2", 3.0, 179.66], ["TopMetal2", 5209.32, 179.66],
    ["TopMetal2", 3.0, 194.78], ["TopMetal2", 5209.32, 194.78],
    ["TopMetal2", 3.0, 209.90], ["TopMetal2", 5209.32, 209.90],
    ["TopMetal2", 3.0, 225.02], ["TopMetal2", 5209.32, 225.02],
    ["TopMetal2", 3.0, 240.14], ["TopMetal2", 5209.32, 240.14],
    ["TopMetal2", 3.0, 255.26], ["TopMetal2", 5209.32, 255.26],
    ["TopMetal2", 3.0, 270.38], ["TopMetal2", 5209.32, 270.38],
    ["TopMetal2", 3.0, 285.50], ["TopMetal2", 5209.32, 285.50],
    ["TopMetal2", 3.0, 300.62], ["TopMetal2", 5209.32, 300.62],
    ["TopMetal2", 3.0, 315.74], ["TopMetal2", 5209.32, 315.74],
    ["TopMetal2", 3.0, 330.86], ["TopMetal2", 5209.32, 330.86],
    ["TopMetal2", 3.0, 345.98], ["TopMetal2", 5209.32, 345.98],
    ["TopMetal2", 3.0, 361.10], ["TopMetal2", 5209.32, 361.10],
    ["TopMetal2", 3.0, 376.22], ["TopMetal2", 5209.32, 376.22],
    ["TopMetal2", 3.0, 391.34], ["TopMetal2", 5209.32, 391.34],
    ["TopMetal2", 3.0, 406.46], ["TopMetal2", 5209.32, 406.46],
    ["TopMetal2", 3.0, 421.58], ["TopMetal2", 5209.32, 421.58],
    ["TopMetal2", 3.0, 436.70], ["TopMetal2", 5209.32, 436.70],
    ["TopMetal2", 3.0, 451.82], ["TopMetal2", 5209.32, 451.82],
    ["TopMetal2", 3.0, 466.94], ["TopMetal2", 5209.32, 466.94],
    ["TopMetal2", 3.0, 482.06], ["TopMetal2", 5209.32, 482.06],
    ["TopMetal2", 3.0, 497.18], ["TopMetal2", 5209.32, 497.18],
    ["TopMetal2", 3.0, 512.30], ["TopMetal2", 5209.32, 512.30],
    ["TopMetal2", 3.0, 527.42], ["TopMetal2", 5209.32, 527.42],
    ["TopMetal2", 3.0, 542.54], ["TopMetal2", 5209.32, 542.54],
    ["TopMetal2", 3.0, 557.66], ["TopMetal2", 5209.32, 557.66],
    ["TopMetal2", 3.0, 572.78], ["TopMetal2", 5209.32, 572.78],
    ["TopMetal2", 3.0, 587.90], ["TopMetal2", 5209.32, 587.90],
    ["TopMetal2", 3.0, 603.02], ["TopMetal2", 5209.32, 603.02],
    ["TopMetal2", 3.0, 618.14], ["TopMetal2", 5209.32, 618.14],
    ["TopMetal2", 3.0, 633.26], ["TopMetal2", 5209.32, 633.26],
    ["TopMetal2", 3.0, 648.38], ["TopMetal2", 5209.32, 648.38],
    ["TopMetal2", 3.0, 663.50], ["TopMetal2", 5209.32, 663.50],
    ["TopMetal2", 3.0, 678.62], ["TopMetal2", 5209.32, 678.62],
    ["TopMetal2", 3.0, 693.74], ["TopMetal2", 5209.32, 693.74],
    ["TopMetal2", 3.0, 708.86], ["TopMetal2", 5209.32, 708.86],
    ["TopMetal2", 3.0, 723.98], ["TopMetal2", 5209.32, 723.98],
    ["TopMetal2", 3.0, 739.10], ["TopMetal2", 5209.32, 739.10],
    ["TopMetal2", 3.0, 754.22], ["TopMetal2", 5209.32, 754.22],
    ["TopMetal2", 3.0, 769.34], ["TopMetal2", 5209.32, 769.34],
    ["TopMetal2", 3.0, 784.46], ["TopMetal2", 5209.32, 784.46],
    ["TopMetal2", 3.0, 799.58], ["TopMetal2", 5209.32, 799.58],
    ["TopMetal2", 3.0, 814.70], ["TopMetal2", 5209.32, 814.70],
    ["TopMetal2", 3.0, 829.82], ["TopMetal2", 5209.32, 829.82],
    ["TopMetal2", 3.0, 844.94], ["TopMetal2", 5209.32, 844.94],
    ["TopMetal2", 3.0, 860.06], ["TopMetal2", 5209.32, 860.06],
    ["TopMetal2", 3.0, 875.18], ["TopMetal2", 5209.32, 875.18],
    ["TopMetal2", 3.0, 890.30], ["TopMetal2", 5209.32, 890.30],
    ["TopMetal2", 3.0, 905.42], ["TopMetal2", 5209.32, 905.42],
    ["TopMetal2", 3.0, 920.54], ["TopMetal2", 5209.32, 920.54],
    ["TopMetal2", 3.0, 935.66], ["TopMetal2", 5209.32, 935.66],
    ["TopMetal2", 3.0, 950.78], ["TopMetal2", 5209.32, 950.78],
    ["TopMetal2", 3.0, 965.90], ["TopMetal2", 5209.32, 965.90],
    ["TopMetal2", 3.0, 981.02], ["TopMetal2", 5209.32, 981.02],
    ["TopMetal2", 3.0, 996.14], ["TopMetal2", 5209.32, 996.14],
    ["TopMetal2", 3.0, 1011.26], ["TopMetal2", 5209.32, 1011.26],
    ["TopMetal2", 3.0, 1026.38], ["TopMetal2", 5209.32, 1026.38],
    ["TopMetal2", 3.0, 1041.50], ["TopMetal2", 5209.32, 1041.50],
    ["TopMetal2", 3.0, 1056.62], ["TopMetal2", 5209.32, 1056.62],
    ["TopMetal2", 3.0, 1071.74], ["TopMetal2", 5209.32, 1071.74],
    ["TopMetal2", 3.0, 1086.86], ["TopMetal2", 5209.32, 1086.86],
    ["TopMetal2", 3.0, 1101.98], ["TopMetal2", 5209.32, 1101.98],
    ["TopMetal2", 3.0, 1117.10], ["TopMetal2", 5209.32, 1117.10],
    ["TopMetal2", 3.0, 1132.22], ["TopMetal2", 5209.32, 1132.22],
    ["TopMetal2", 3.0, 1147.34], ["TopMetal2", 5209.32, 1147.34],
    ["TopMetal2", 3.0, 1162.46], ["TopMetal2", 5209.32, 1162.46],
    ["TopMetal2", 3.0, 1177.58], ["TopMetal2", 5209.32, 1177.58],
    ["TopMetal2", 3.0, 1192.70], ["TopMetal2", 5209.32, 1192.70],
    ["TopMetal2", 3.0, 1207.82], ["TopMetal2", 5209.32, 1207.82],
    ["TopMetal2", 3.0, 1222.94], ["TopMetal2", 5209.32, 1222.94],
    ["TopMetal2", 3.0, 1238.06], ["TopMetal2", 5209.32, 1238.06],
    ["TopMetal2", 3.0, 1253.18], ["TopMetal2", 5209.32, 1253.18],
    ["TopMetal2", 3.0, 1268.30], ["TopMetal2", 5209.32, 1268.30],
    ["TopMetal2", 3.0, 1283.42], ["TopMetal2", 5209.32, 1283.42],
    ["TopMetal2", 3.0, 1298.54], ["TopMetal2", 5209.32, 1298.54],
    ["TopMetal2", 3.0, 1313.66], ["TopMetal2", 5209.32, 1313.66],
    ["TopMetal2", 3.0, 1328.78], ["TopMetal2", 5209.32, 1328.78],
    ["TopMetal2", 3.0, 1343.90], ["TopMetal2", 5209.32, 1343.90],
    ["TopMetal2", 3.0, 1359.02], ["TopMetal2", 5209.32, 1359.02],
    ["TopMetal2", 3.0, 1374.14], ["TopMetal2", 5209.32, 1374.14],
    ["TopMetal2", 3.0, 1389.26], ["TopMetal2", 5209.32, 1389.26],
    ["TopMetal2", 3.0, 1404.38], ["TopMetal2", 5209.32, 1404.38],
    ["TopMetal2", 3.0, 1419.50], ["TopMetal2", 5209.32, 1419.50],
    ["TopMetal2", 3.0, 1434.62], ["TopMetal2", 5209.32, 1434.62],
    ["TopMetal2", 3.0, 1449.74], ["TopMetal2", 5209.32, 1449.74],
    ["TopMetal2", 3.0, 1464.86], ["TopMetal2", 5209.32, 1464.86],
    ["TopMetal2", 3.0, 1479.98], ["TopMetal2", 5209.32, 1479.98],
]
sources.VSS = [
    ["TopMetal2", 3.0, 5.78], ["TopMetal2", 5209.32, 5.78],
    ["TopMetal2", 3.0, 20.90], ["TopMetal2", 5209.32, 20.90],
    ["TopMetal2", 3.0, 36.02], ["TopMetal2", 5209.32, 36.02],
    ["TopMetal2", 3.0, 51.14], ["TopMetal2", 5209.32, 51.14],
    ["TopMetal2", 3.0, 66.26], ["TopMetal2", 5209.32, 66.26],
    ["TopMetal2", 3.0, 81.38], ["TopMetal2", 5209.32, 81.38],
    ["TopMetal2", 3.0, 96.50], ["TopMetal2", 5209.32, 96.50],
    ["TopMetal2", 3.0, 111.62], ["TopMetal2", 5209.32, 111.62],
    ["TopMetal2", 3.0, 126.74], ["TopMetal2", 5209.32, 126.74],
    ["TopMetal2", 3.0, 141.86], ["TopMetal2", 5209.32, 141.86],
    ["TopMetal2", 3.0, 156.98], ["TopMetal2", 5209.32, 156.98],
    ["TopMetal2", 3.0, 172.10], ["TopMetal2", 5209.32, 172.10],
    ["TopMetal2", 3.0, 187.22], ["TopMetal2", 5209.32, 187.22],
    ["TopMetal2", 3.0, 202.34], ["TopMetal2", 5209.32, 202.34],
    ["TopMetal2", 3.0, 217.46], ["TopMetal2", 5209.32, 217.46],
    ["TopMetal2", 3.0, 232.58], ["TopMetal2", 5209.32, 232.58],
    ["TopMetal2", 3.0, 247.70], ["TopMetal2", 5209.32, 247.70],
    ["TopMetal2", 3.0, 262.82], ["TopMetal2", 5209.32, 262.82],
    ["TopMetal2", 3.0, 277.94], ["TopMetal2", 5209.32, 277.94],
    ["TopMetal2", 3.0, 293.06], ["TopMetal2", 5209.32, 293.06],
    ["TopMetal2", 3.0, 308.18], ["TopMetal2", 5209.32, 308.18],
    ["TopMetal2", 3.0, 323.30], ["TopMetal2", 5209.32, 323.30],
    ["TopMetal2", 3.0, 338.42], ["TopMetal2", 5209.32, 338.42],
    ["TopMetal2", 3.0, 353.54], ["TopMetal2", 5209.32, 353.54],
    ["TopMetal2", 3.0, 368.66], ["TopMetal2", 5209.32, 368.66],
    ["TopMetal2", 3.0, 383.78], ["TopMetal2", 5209.32, 383.78],
    ["TopMetal2", 3.0, 398.90], ["TopMetal2", 5209.32, 398.90],
    ["TopMetal2", 3.0, 414.02], ["TopMetal2", 5209.32, 414.02],
    ["TopMetal2", 3.0, 429.14], ["TopMetal2", 5209.32, 429.14],
    ["TopMetal2", 3.0, 444.26], ["TopMetal2", 5209.32, 444.26],
    ["TopMetal2", 3.0, 459.38], ["TopMetal2", 5209.32, 459.38],
    ["TopMetal2", 3.0, 474.50], ["TopMetal2", 5209.32, 474.50],
    ["TopMetal2", 3.0, 489.62], ["TopMetal2", 5209.32, 489.62],
    ["TopMetal2", 3.0, 504.74], ["TopMetal2", 5209.32, 504.74],
    ["TopMetal2", 3.0, 519.86], ["TopMetal2", 5209.32, 519.86],
    ["TopMetal2", 3.0, 534.98], ["TopMetal2", 5209.32, 534.98],
    ["TopMetal2", 3.0, 550.10], ["TopMetal2", 5209.32, 550.10],
    ["TopMetal2", 3.0, 565.22], ["TopMetal2", 5209.32, 565.22],
    ["TopMetal2", 3.0, 580.34], ["TopMetal2", 5209.32, 580.34],
    ["TopMetal2", 3.0, 595.46], ["TopMetal2", 5209.32, 595.46],
    ["TopMetal2", 3.0, 610.58], ["TopMetal2", 5209.32, 610.58],
    ["TopMetal2", 3.0, 625.70], ["TopMetal2", 5209.32, 625.70],
    ["TopMetal2", 3.0, 640.82], ["TopMetal2", 5209.32, 640.82],
    ["TopMetal2", 3.0, 655.94], ["TopMetal2", 5209.32, 655.94],
    ["TopMetal2", 3.0, 671.06], ["TopMetal2", 5209.32, 671.06],
    ["TopMetal2", 3.0, 686.18], ["TopMetal2", 5209.32, 686.18],
    ["TopMetal2", 3.0, 701.30], ["TopMetal2", 5209.32, 701.30],
    ["TopMetal2", 3.0, 716.42], ["TopMetal2", 5209.32, 716.42],
    ["TopMetal2", 3.0, 731.54], ["TopMetal2", 5209.32, 731.54],
    ["TopMetal2", 3.0, 746.66], ["TopMetal2", 5209.32, 746.66],
    ["TopMetal2", 3.0, 761.78], ["TopMetal2", 5209.32, 761.78],
    ["TopMetal2", 3.0, 776.90], ["TopMetal2", 5209.32, 776.90],
    ["TopMetal2", 3.0, 792.02], ["TopMetal2", 5209.32, 792.02],
    ["TopMetal2", 3.0, 807.14], ["TopMetal2", 5209.32, 807.14],
    ["TopMetal2", 3.0, 822.26], ["TopMetal2", 5209.32, 822.26],
    ["TopMetal2", 3.0, 837.38], ["TopMetal2", 5209.32, 837.38],
    ["TopMetal2", 3.0, 852.50], ["TopMetal2", 5209.32, 852.50],
    ["TopMetal2", 3.0, 867.62], ["TopMetal2", 5209.32, 867.62],
    ["TopMetal2", 3.0, 882.74], ["TopMetal2", 5209.32, 882.74],
    ["TopMetal2", 3.0, 897.86], ["TopMetal2", 5209.32, 897.86],
    ["TopMetal2", 3.0, 912.98], ["TopMetal2", 5209.32, 912.98],
    ["TopMetal2", 3.0, 928.10], ["TopMetal2", 5209.32, 928.10],
    ["TopMetal2", 3.0, 943.22], ["TopMetal2", 5209.32, 943.22],
    ["TopMetal2", 3.0, 958.34], ["TopMetal2", 5209.32, 958.34],
    ["TopMetal2", 3.0, 973.46], ["TopMetal2", 5209.32, 973.46],
    ["TopMetal2", 3.0, 988.58], ["TopMetal2", 5209.32, 988.58],
    ["TopMetal2", 3.0, 1003.70], ["TopMetal2", 5209.32, 1003.70],
    ["TopMetal2", 3.0, 1018.82], ["TopMetal2", 5209.32, 1018.82],
    ["TopMetal2", 3.0, 1033.94], ["TopMetal2", 5209.32, 1033.94],
    ["TopMetal2", 3.0, 1049.06], ["TopMetal2", 5209.32, 1049.06],
    ["TopMetal2", 3.0, 1064.18], ["TopMetal2", 5209.32, 1064.18],
    ["TopMetal2", 3.0, 1079.30], ["TopMetal2", 5209.32, 1079.30],
    ["TopMetal2", 3.0, 1094.42], ["TopMetal2", 5209.32, 1094.42],
    ["TopMetal2", 3.0, 1109.54], ["TopMetal2", 5209.32, 1109.54],
    ["TopMetal2", 3.0, 1124.66], ["TopMetal2", 5209.32, 1124.66],
    ["TopMetal2", 3.0, 1139.78], ["TopMetal2", 5209.32, 1139.78],
    ["TopMetal2", 3.0, 1154.90], ["TopMetal2", 5209.32, 1154.90],
    ["TopMetal2", 3.0, 1170.02], ["TopMetal2", 5209.32, 1170.02],
    ["TopMetal2", 3.0, 1185.14], ["TopMetal2", 5209.32, 1185.14],
    ["TopMetal2", 3.0, 1200.26], ["TopMetal2", 5209.32, 1200.26],
    ["TopMetal2", 3.0, 1215.38], ["TopMetal2", 5209.32, 1215.38],
    ["TopMetal2", 3.0, 1230.50], ["TopMetal2", 5209.32, 1230.50],
    ["TopMetal2", 3.0, 1245.62], ["TopMetal2", 5209.32, 1245.62],
    ["TopMetal2", 3.0, 1260.74], ["TopMetal2", 5209.32, 1260.74],
    ["TopMetal2", 3.0, 1275.86], ["TopMetal2", 5209.32, 1275.86],
    ["TopMetal2", 3.0, 1290.98], ["TopMetal2", 5209.32, 1290.98],
    ["TopMetal2", 3.0, 1306.10], ["TopMetal2", 5209.32, 1306.10],
    ["TopMetal2", 3.0, 1321.22], ["TopMetal2", 5209.32, 1321.22],
    ["TopMetal2", 3.0, 1336.34], ["TopMetal2", 5209.32, 1336.34],
    ["TopMetal2", 3.0, 1351.46], ["TopMetal2", 5209.32, 1351.46],
    ["TopMetal2", 3.0, 1366.58], ["TopMetal2", 5209.32, 1366.58],
    ["TopMetal2", 3.0, 1381.70], ["TopMetal2", 5209.32, 1381.70],
    ["TopMetal2", 3.0, 1396.82], ["TopMetal2", 5209.32, 1396.82],
    ["TopMetal2", 3.0, 1411.94], ["TopMetal2", 5209.32, 1411.94],
    ["TopMetal2", 3.0, 1427.06], ["TopMetal2", 5209.32, 1427.06],
    ["TopMetal2", 3.0, 1442.18], ["TopMetal2", 5209.32, 1442.18],
    ["TopMetal2", 3.0, 1457.30], ["TopMetal2", 5209.32, 1457.30],
    ["TopMetal2", 3.0, 1472.42], ["TopMetal2", 5209.32, 1472.42],
]

# Shift-mode budgets, the functional ones against the 40 ns shift clock
[[timing.port]]
name = "smp*"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "raw_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "res*"
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "raw_out*"
modes = ["shift"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# Scan ports, 40% of their chain's clock period: the chains on clk (0, 2,
# 4, 6 and 8) get 3.2 ns in func, those on ring_clk (1, 3, 5, 7 and 9) 16 ns
[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_out[0]"
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_in[1]"
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out[1]"
modes = ["func"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_in[2]"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_out[2]"
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_in[3]"
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out[3]"
modes = ["func"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_in[5]"
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out[5]"
modes = ["func"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_in[6]"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_out[6]"
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_in[9]"
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out[9]"
modes = ["func"]
output_ns = [0.0, 16.0]


[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains 8 and 9 are swapped in and stitched by location in the layout; the RTL ties their outputs low"

# Crossings of the top node between clk and ring_clk (Bixbyite-DAS
# Specification, section 6.3)
[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.request"]
reason = "request level of the top node's handshake, ring_clk to clk through the two-stage synchronizer u_top_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.acknowledge"]
reason = "acknowledge level of the top node's handshake, clk to ring_clk through the two-stage synchronizer u_top_regs.u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.want"]
reason = "request for a fresh copy after a core reset, a level from clk to ring_clk through the two-stage synchronizer u_top_regs.u_want_sync"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.hold"]
reason = "the holding register does not change between request and acknowledge, and clk captures it only on the synchronized request"

# Resets (Bixbyite-DAS Specification, section 7.2). Each partition takes
# both raw resets at its pins and releases them through its own two-stage
# synchronizers, which its own sign-off proves.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_fiber*.rst_n", "u_fiber*.ring_rst_n"]
reason = "raw resets into the partitions, released inside each through its own two-stage reset synchronizers u_core_reset_sync and u_ring_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage reset synchronizers u_core_reset_sync and u_ring_reset_sync of the top"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode takes each reset straight from its pin past the synchronizers, so the chains can shift through the synchronizer flops; both resets stay released while they shift"

# Pulses spaced apart and back to back at the odd-beat limit, the thirteenth
# case of the generated set, beside the twelve runs of the bench
[[extra_bench]]
top = "das_top_tb"
files = ["tb/das_top_tb.sv"]
plusargs = ["+case=spacing"]

# Every gauge from 1 to 32, and configurations applied at pulse starts whose
# first beat closes no averaging window, at M = 4 and M = 8
[[extra_bench]]
top = "das_top_tb"
files = ["tb/das_top_tb.sv"]
plusargs = ["+case=gauge_sweep", "+case=window_start"]

# The FRAME_ERROR flag of every ring node (Bixbyite-DAS Specification,
# section 6.4): frames of the wrong length set it at each node, and a write
# of bit 2 of STATUS clears it. The twelve runs of the bench leave this test
# out, so without it no run of the draws reaches the flag.
[[extra_bench]]
top = "das_top_tb"
files = ["tb/das_top_tb.sv"]
plusargs = ["+test=frame_error"]

# Core resets released while the ring reset is held, with pulses under the
# reset configuration (Bixbyite-DAS Specification, section 7.2)
[[extra_bench]]
top = "das_top_tb"
files = ["tb/das_top_tb.sv"]
plusargs = ["+case=core_alone"]

# Pulses of an odd number of beats back to back at M = 1, and a lone last
# channel at M = 2 whose update must stand (Bixbyite-DAS Specification,
# sections 3.6, 4.3 and 4.4)
[[extra_bench]]
top = "das_top_tb"
files = ["tb/das_top_tb.sv"]
plusargs = ["+case=odd_pulses", "+case=lone_channel"]
