[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[timing.macro_pin]]
name = ["*/A_DOUT*"]
reason = "the SRAM views limit A_DOUT to 6.4e-14 pF, a figure no cell input meets; the constraints hold these pins to 64 fF"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/grade_133/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_133/shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_toggle"]
reason = "the ring's update toggle is the only control that crosses from ring_clk to clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow*"]
reason = "the shadow configuration holds still between updates and is taken only after the synchronised toggle changes"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the compute reset is asserted asynchronously and released through its synchroniser"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# POWER
[power]
workload = "test=workload"
# Feed points where the chip's TopMetal2 straps, every 151.2 um for each net, cross the block's
# TopMetal1 pins. Written by flow/feed_points.py (make ir) from the routed layout.
sources.VDD = [["TopMetal1", 27.58, 37.8], ["TopMetal1", 27.58, 189.0], ["TopMetal1", 27.58, 340.2], ["TopMetal1", 27.58, 491.4], ["TopMetal1", 27.58, 642.6], ["TopMetal1", 27.58, 793.8], ["TopMetal1", 27.58, 945.0], ["TopMetal1", 27.58, 1096.2], ["TopMetal1", 27.58, 1247.4], ["TopMetal1", 27.58, 1398.6], ["TopMetal1", 27.58, 1549.8], ["TopMetal1", 103.18, 37.8], ["TopMetal1", 103.18, 189.0], ["TopMetal1", 103.18, 340.2], ["TopMetal1", 103.18, 491.4], ["TopMetal1", 103.18, 642.6], ["TopMetal1", 103.18, 793.8], ["TopMetal1", 103.18, 945.0], ["TopMetal1", 103.18, 1096.2], ["TopMetal1", 103.18, 1247.4], ["TopMetal1", 103.18, 1398.6], ["TopMetal1", 103.18, 1549.8], ["TopMetal1", 178.78, 37.8], ["TopMetal1", 178.78, 189.0], ["TopMetal1", 178.78, 340.2], ["TopMetal1", 178.78, 491.4], ["TopMetal1", 178.78, 642.6], ["TopMetal1", 178.78, 793.8], ["TopMetal1", 178.78, 945.0], ["TopMetal1", 178.78, 1096.2], ["TopMetal1", 178.78, 1247.4], ["TopMetal1", 178.78, 1398.6], ["TopMetal1", 178.78, 1549.8], ["TopMetal1", 254.38, 37.8], ["TopMetal1", 254.38, 189.0], ["TopMetal1", 254.38, 340.2], ["TopMetal1", 254.38, 491.4], ["TopMetal1", 254.38, 642.6], ["TopMetal1", 254.38, 793.8], ["TopMetal1", 254.38, 945.0], ["TopMetal1", 254.38, 1096.2], ["TopMetal1", 254.38, 1247.4], ["TopMetal1", 254.38, 1398.6], ["TopMetal1", 254.38, 1549.8], ["TopMetal1", 329.98, 37.8], ["TopMetal1", 329.98, 189.0], ["TopMetal1", 329.98, 340.2], ["TopMetal1", 329.98, 491.4], ["TopMetal1", 329.98, 642.6], ["TopMetal1", 329.98, 793.8], ["TopMetal1", 329.98, 945.0], ["TopMetal1", 329.98, 1096.2], ["TopMetal1", 329.98, 1247.4], ["TopMetal1", 329.98, 1398.6], ["TopMetal1", 329.98, 1549.8], ["TopMetal1", 405.58, 37.8], ["TopMetal1", 405.58, 189.0], ["TopMetal1", 405.58, 340.2], ["TopMetal1", 405.58, 491.4], ["TopMetal1", 405.58, 642.6], ["TopMetal1", 405.58, 793.8], ["TopMetal1", 405.58, 945.0], ["TopMetal1", 405.58, 1096.2], ["TopMetal1", 405.58, 1247.4], ["TopMetal1", 405.58, 1398.6], ["TopMetal1", 405.58, 1549.8], ["TopMetal1", 481.18, 37.8], ["TopMetal1", 481.18, 189.0], ["TopMetal1", 481.18, 340.2], ["TopMetal1", 481.18, 491.4], ["TopMetal1", 481.18, 642.6], ["TopMetal1", 481.18, 793.8], ["TopMetal1", 481.18, 945.0], ["TopMetal1", 481.18, 1096.2], ["TopMetal1", 481.18, 1247.4], ["TopMetal1", 481.18, 1398.6], ["TopMetal1", 481.18, 1549.8], ["TopMetal1", 556.78, 37.8], ["TopMetal1", 556.78, 189.0], ["TopMetal1", 556.78, 340.2], ["TopMetal1", 556.78, 491.4], ["TopMetal1", 556.78, 642.6], ["TopMetal1", 556.78, 793.8], ["TopMetal1", 556.78, 945.0], ["TopMetal1", 556.78, 1096.2], ["TopMetal1", 556.78, 1247.4], ["TopMetal1", 556.78, 1398.6], ["TopMetal1", 556.78, 1549.8], ["TopMetal1", 632.38, 37.8], ["TopMetal1", 632.38, 189.0], ["TopMetal1", 632.38, 340.2], ["TopMetal1", 632.38, 491.4], ["TopMetal1", 632.38, 642.6], ["TopMetal1", 632.38, 793.8], ["TopMetal1", 632.38, 945.0], ["TopMetal1", 632.38, 1096.2], ["TopMetal1", 632.38, 1247.4], ["TopMetal1", 632.38, 1398.6], ["TopMetal1", 632.38, 1549.8], ["TopMetal1", 707.98, 37.8], ["TopMetal1", 707.98, 189.0], ["TopMetal1", 707.98, 340.2], ["TopMetal1", 707.98, 491.4], ["TopMetal1", 707.98, 642.6], ["TopMetal1", 707.98, 793.8], ["TopMetal1", 707.98, 945.0], ["TopMetal1", 707.98, 1096.2], ["TopMetal1", 707.98, 1247.4], ["TopMetal1", 707.98, 1398.6], ["TopMetal1", 707.98, 1549.8], ["TopMetal1", 783.58, 37.8], ["TopMetal1", 783.58, 189.0], ["TopMetal1", 783.58, 340.2], ["TopMetal1", 783.58, 491.4], ["TopMetal1", 783.58, 642.6], ["TopMetal1", 783.58, 793.8], ["TopMetal1", 783.58, 945.0], ["TopMetal1", 783.58, 1096.2], ["TopMetal1", 783.58, 1247.4], ["TopMetal1", 783.58, 1398.6], ["TopMetal1", 783.58, 1549.8], ["TopMetal1", 859.18, 37.8], ["TopMetal1", 859.18, 189.0], ["TopMetal1", 859.18, 340.2], ["TopMetal1", 859.18, 491.4], ["TopMetal1", 859.18, 642.6], ["TopMetal1", 859.18, 793.8], ["TopMetal1", 859.18, 945.0], ["TopMetal1", 859.18, 1096.2], ["TopMetal1", 859.18, 1247.4], ["TopMetal1", 859.18, 1398.6], ["TopMetal1", 859.18, 1549.8], ["TopMetal1", 934.78, 37.8], ["TopMetal1", 934.78, 189.0], ["TopMetal1", 934.78, 340.2], ["TopMetal1", 934.78, 491.4], ["TopMetal1", 934.78, 642.6], ["TopMetal1", 934.78, 793.8], ["TopMetal1", 934.78, 945.0], ["TopMetal1", 934.78, 1096.2], ["TopMetal1", 934.78, 1247.4], ["TopMetal1", 934.78, 1398.6], ["TopMetal1", 934.78, 1549.8], ["TopMetal1", 1010.38, 37.8], ["TopMetal1", 1010.38, 189.0], ["TopMetal1", 1010.38, 340.2], ["TopMetal1", 1010.38, 491.4], ["TopMetal1", 1010.38, 642.6], ["TopMetal1", 1010.38, 793.8], ["TopMetal1", 1010.38, 945.0], ["TopMetal1", 1010.38, 1096.2], ["TopMetal1", 1010.38, 1247.4], ["TopMetal1", 1010.38, 1398.6], ["TopMetal1", 1010.38, 1549.8], ["TopMetal1", 1085.98, 37.8], ["TopMetal1", 1085.98, 189.0], ["TopMetal1", 1085.98, 340.2], ["TopMetal1", 1085.98, 491.4], ["TopMetal1", 1085.98, 642.6], ["TopMetal1", 1085.98, 793.8], ["TopMetal1", 1085.98, 945.0], ["TopMetal1", 1085.98, 1096.2], ["TopMetal1", 1085.98, 1247.4], ["TopMetal1", 1085.98, 1398.6], ["TopMetal1", 1085.98, 1549.8], ["TopMetal1", 1161.58, 37.8], ["TopMetal1", 1161.58, 189.0], ["TopMetal1", 1161.58, 340.2], ["TopMetal1", 1161.58, 491.4], ["TopMetal1", 1161.58, 642.6], ["TopMetal1", 1161.58, 793.8], ["TopMetal1", 1161.58, 945.0], ["TopMetal1", 1161.58, 1096.2], ["TopMetal1", 1161.58, 1247.4], ["TopMetal1", 1161.58, 1398.6], ["TopMetal1", 1161.58, 1549.8], ["TopMetal1", 1237.18, 37.8], ["TopMetal1", 1237.18, 189.0], ["TopMetal1", 1237.18, 340.2], ["TopMetal1", 1237.18, 491.4], ["TopMetal1", 1237.18, 642.6], ["TopMetal1", 1237.18, 793.8], ["TopMetal1", 1237.18, 945.0], ["TopMetal1", 1237.18, 1096.2], ["TopMetal1", 1237.18, 1247.4], ["TopMetal1", 1237.18, 1398.6], ["TopMetal1", 1237.18, 1549.8], ["TopMetal1", 1312.78, 37.8], ["TopMetal1", 1312.78, 189.0], ["TopMetal1", 1312.78, 340.2], ["TopMetal1", 1312.78, 491.4], ["TopMetal1", 1312.78, 642.6], ["TopMetal1", 1312.78, 793.8], ["TopMetal1", 1312.78, 945.0], ["TopMetal1", 1312.78, 1096.2], ["TopMetal1", 1312.78, 1247.4], ["TopMetal1", 1312.78, 1398.6], ["TopMetal1", 1312.78, 1549.8], ["TopMetal1", 1388.38, 37.8], ["TopMetal1", 1388.38, 189.0], ["TopMetal1", 1388.38, 340.2], ["TopMetal1", 1388.38, 491.4], ["TopMetal1", 1388.38, 642.6], ["TopMetal1", 1388.38, 793.8], ["TopMetal1", 1388.38, 945.0], ["TopMetal1", 1388.38, 1096.2], ["TopMetal1", 1388.38, 1247.4], ["TopMetal1", 1388.38, 1398.6], ["TopMetal1", 1388.38, 1549.8], ["TopMetal1", 1463.98, 37.8], ["TopMetal1", 1463.98, 189.0], ["TopMetal1", 1463.98, 340.2], ["TopMetal1", 1463.98, 491.4], ["TopMetal1", 1463.98, 642.6], ["TopMetal1", 1463.98, 793.8], ["TopMetal1", 1463.98, 945.0], ["TopMetal1", 1463.98, 1096.2], ["TopMetal1", 1463.98, 1247.4], ["TopMetal1", 1463.98, 1398.6], ["TopMetal1", 1463.98, 1549.8], ["TopMetal1", 1539.58, 37.8], ["TopMetal1", 1539.58, 189.0], ["TopMetal1", 1539.58, 340.2], ["TopMetal1", 1539.58, 491.4], ["TopMetal1", 1539.58, 642.6], ["TopMetal1", 1539.58, 793.8], ["TopMetal1", 1539.58, 945.0], ["TopMetal1", 1539.58, 1096.2], ["TopMetal1", 1539.58, 1247.4], ["TopMetal1", 1539.58, 1398.6], ["TopMetal1", 1539.58, 1549.8], ["TopMetal1", 1615.18, 37.8], ["TopMetal1", 1615.18, 189.0], ["TopMetal1", 1615.18, 340.2], ["TopMetal1", 1615.18, 491.4], ["TopMetal1", 1615.18, 642.6], ["TopMetal1", 1615.18, 793.8], ["TopMetal1", 1615.18, 945.0], ["TopMetal1", 1615.18, 1096.2], ["TopMetal1", 1615.18, 1247.4], ["TopMetal1", 1615.18, 1398.6], ["TopMetal1", 1615.18, 1549.8], ["TopMetal1", 1690.78, 37.8], ["TopMetal1", 1690.78, 189.0], ["TopMetal1", 1690.78, 340.2], ["TopMetal1", 1690.78, 491.4], ["TopMetal1", 1690.78, 642.6], ["TopMetal1", 1690.78, 793.8], ["TopMetal1", 1690.78, 945.0], ["TopMetal1", 1690.78, 1096.2], ["TopMetal1", 1690.78, 1247.4], ["TopMetal1", 1690.78, 1398.6], ["TopMetal1", 1690.78, 1549.8], ["TopMetal1", 1766.38, 37.8], ["TopMetal1", 1766.38, 189.0], ["TopMetal1", 1766.38, 340.2], ["TopMetal1", 1766.38, 491.4], ["TopMetal1", 1766.38, 642.6], ["TopMetal1", 1766.38, 793.8], ["TopMetal1", 1766.38, 945.0], ["TopMetal1", 1766.38, 1096.2], ["TopMetal1", 1841.98, 37.8], ["TopMetal1", 1841.98, 189.0], ["TopMetal1", 1841.98, 340.2], ["TopMetal1", 1841.98, 491.4], ["TopMetal1", 1841.98, 642.6], ["TopMetal1", 1841.98, 793.8], ["TopMetal1", 1841.98, 945.0], ["TopMetal1", 1841.98, 1096.2], ["TopMetal1", 1917.58, 37.8], ["TopMetal1", 1917.58, 189.0], ["TopMetal1", 1917.58, 340.2], ["TopMetal1", 1917.58, 491.4], ["TopMetal1", 1917.58, 642.6], ["TopMetal1", 1917.58, 793.8], ["TopMetal1", 1917.58, 945.0], ["TopMetal1", 1917.58, 1096.2], ["TopMetal1", 1993.18, 37.8], ["TopMetal1", 1993.18, 189.0], ["TopMetal1", 1993.18, 340.2], ["TopMetal1", 1993.18, 491.4], ["TopMetal1", 1993.18, 642.6], ["TopMetal1", 1993.18, 793.8], ["TopMetal1", 1993.18, 945.0], ["TopMetal1", 1993.18, 1096.2], ["TopMetal1", 2068.78, 37.8], ["TopMetal1", 2068.78, 189.0], ["TopMetal1", 2068.78, 340.2], ["TopMetal1", 2068.78, 491.4], ["TopMetal1", 2068.78, 642.6], ["TopMetal1", 2068.78, 793.8], ["TopMetal1", 2068.78, 945.0], ["TopMetal1", 2068.78, 1096.2]]
sources.VSS = [["TopMetal1", 15.08, 113.4], ["TopMetal1", 15.08, 264.6], ["TopMetal1", 15.08, 415.8], ["TopMetal1", 15.08, 567.0], ["TopMetal1", 15.08, 718.2], ["TopMetal1", 15.08, 869.4], ["TopMetal1", 15.08, 1020.6], ["TopMetal1", 15.08, 1171.8], ["TopMetal1", 15.08, 1323.0], ["TopMetal1", 15.08, 1474.2], ["TopMetal1", 15.08, 1625.4], ["TopMetal1", 90.68, 113.4], ["TopMetal1", 90.68, 264.6], ["TopMetal1", 90.68, 415.8], ["TopMetal1", 90.68, 567.0], ["TopMetal1", 90.68, 718.2], ["TopMetal1", 90.68, 869.4], ["TopMetal1", 90.68, 1020.6], ["TopMetal1", 90.68, 1171.8], ["TopMetal1", 90.68, 1323.0], ["TopMetal1", 90.68, 1474.2], ["TopMetal1", 90.68, 1625.4], ["TopMetal1", 166.28, 113.4], ["TopMetal1", 166.28, 264.6], ["TopMetal1", 166.28, 415.8], ["TopMetal1", 166.28, 567.0], ["TopMetal1", 166.28, 718.2], ["TopMetal1", 166.28, 869.4], ["TopMetal1", 166.28, 1020.6], ["TopMetal1", 166.28, 1171.8], ["TopMetal1", 166.28, 1323.0], ["TopMetal1", 166.28, 1474.2], ["TopMetal1", 166.28, 1625.4], ["TopMetal1", 241.88, 113.4], ["TopMetal1", 241.88, 264.6], ["TopMetal1", 241.88, 415.8], ["TopMetal1", 241.88, 567.0], ["TopMetal1", 241.88, 718.2], ["TopMetal1", 241.88, 869.4], ["TopMetal1", 241.88, 1020.6], ["TopMetal1", 241.88, 1171.8], ["TopMetal1", 241.88, 1323.0], ["TopMetal1", 241.88, 1474.2], ["TopMetal1", 241.88, 1625.4], ["TopMetal1", 317.48, 113.4], ["TopMetal1", 317.48, 264.6], ["TopMetal1", 317.48, 415.8], ["TopMetal1", 317.48, 567.0], ["TopMetal1", 317.48, 718.2], ["TopMetal1", 317.48, 869.4], ["TopMetal1", 317.48, 1020.6], ["TopMetal1", 317.48, 1171.8], ["TopMetal1", 317.48, 1323.0], ["TopMetal1", 317.48, 1474.2], ["TopMetal1", 317.48, 1625.4], ["TopMetal1", 393.08, 113.4], ["TopMetal1", 393.08, 264.6], ["TopMetal1", 393.08, 415.8], ["TopMetal1", 393.08, 567.0], ["TopMetal1", 393.08, 718.2], ["TopMetal1", 393.08, 869.4], ["TopMetal1", 393.08, 1020.6], ["TopMetal1", 393.08, 1171.8], ["TopMetal1", 393.08, 1323.0], ["TopMetal1", 393.08, 1474.2], ["TopMetal1", 393.08, 1625.4], ["TopMetal1", 468.68, 113.4], ["TopMetal1", 468.68, 264.6], ["TopMetal1", 468.68, 415.8], ["TopMetal1", 468.68, 567.0], ["TopMetal1", 468.68, 718.2], ["TopMetal1", 468.68, 869.4], ["TopMetal1", 468.68, 1020.6], ["TopMetal1", 468.68, 1171.8], ["TopMetal1", 468.68, 1323.0], ["TopMetal1", 468.68, 1474.2], ["TopMetal1", 468.68, 1625.4], ["TopMetal1", 544.28, 113.4], ["TopMetal1", 544.28, 264.6], ["TopMetal1", 544.28, 415.8], ["TopMetal1", 544.28, 567.0], ["TopMetal1", 544.28, 718.2], ["TopMetal1", 544.28, 869.4], ["TopMetal1", 544.28, 1020.6], ["TopMetal1", 544.28, 1171.8], ["TopMetal1", 544.28, 1323.0], ["TopMetal1", 544.28, 1474.2], ["TopMetal1", 544.28, 1625.4], ["TopMetal1", 619.88, 113.4], ["TopMetal1", 619.88, 264.6], ["TopMetal1", 619.88, 415.8], ["TopMetal1", 619.88, 567.0], ["TopMetal1", 619.88, 718.2], ["TopMetal1", 619.88, 869.4], ["TopMetal1", 619.88, 1020.6], ["TopMetal1", 619.88, 1171.8], ["TopMetal1", 619.88, 1323.0], ["TopMetal1", 619.88, 1474.2], ["TopMetal1", 619.88, 1625.4], ["TopMetal1", 695.48, 113.4], ["TopMetal1", 695.48, 264.6], ["TopMetal1", 695.48, 415.8], ["TopMetal1", 695.48, 567.0], ["TopMetal1", 695.48, 718.2], ["TopMetal1", 695.48, 869.4], ["TopMetal1", 695.48, 1020.6], ["TopMetal1", 695.48, 1171.8], ["TopMetal1", 695.48, 1323.0], ["TopMetal1", 695.48, 1474.2], ["TopMetal1", 695.48, 1625.4], ["TopMetal1", 771.08, 113.4], ["TopMetal1", 771.08, 264.6], ["TopMetal1", 771.08, 415.8], ["TopMetal1", 771.08, 567.0], ["TopMetal1", 771.08, 718.2], ["TopMetal1", 771.08, 869.4], ["TopMetal1", 771.08, 1020.6], ["TopMetal1", 771.08, 1171.8], ["TopMetal1", 771.08, 1323.0], ["TopMetal1", 771.08, 1474.2], ["TopMetal1", 771.08, 1625.4], ["TopMetal1", 846.68, 113.4], ["TopMetal1", 846.68, 264.6], ["TopMetal1", 846.68, 415.8], ["TopMetal1", 846.68, 567.0], ["TopMetal1", 846.68, 718.2], ["TopMetal1", 846.68, 869.4], ["TopMetal1", 846.68, 1020.6], ["TopMetal1", 846.68, 1171.8], ["TopMetal1", 846.68, 1323.0], ["TopMetal1", 846.68, 1474.2], ["TopMetal1", 846.68, 1625.4], ["TopMetal1", 922.28, 113.4], ["TopMetal1", 922.28, 264.6], ["TopMetal1", 922.28, 415.8], ["TopMetal1", 922.28, 567.0], ["TopMetal1", 922.28, 718.2], ["TopMetal1", 922.28, 869.4], ["TopMetal1", 922.28, 1020.6], ["TopMetal1", 922.28, 1171.8], ["TopMetal1", 922.28, 1323.0], ["TopMetal1", 922.28, 1474.2], ["TopMetal1", 922.28, 1625.4], ["TopMetal1", 997.88, 113.4], ["TopMetal1", 997.88, 264.6], ["TopMetal1", 997.88, 415.8], ["TopMetal1", 997.88, 567.0], ["TopMetal1", 997.88, 718.2], ["TopMetal1", 997.88, 869.4], ["TopMetal1", 997.88, 1020.6], ["TopMetal1", 997.88, 1171.8], ["TopMetal1", 997.88, 1323.0], ["TopMetal1", 997.88, 1474.2], ["TopMetal1", 997.88, 1625.4], ["TopMetal1", 1073.48, 113.4], ["TopMetal1", 1073.48, 264.6], ["TopMetal1", 1073.48, 415.8], ["TopMetal1", 1073.48, 567.0], ["TopMetal1", 1073.48, 718.2], ["TopMetal1", 1073.48, 869.4], ["TopMetal1", 1073.48, 1020.6], ["TopMetal1", 1073.48, 1171.8], ["TopMetal1", 1073.48, 1323.0], ["TopMetal1", 1073.48, 1474.2], ["TopMetal1", 1073.48, 1625.4], ["TopMetal1", 1149.08, 113.4], ["TopMetal1", 1149.08, 264.6], ["TopMetal1", 1149.08, 415.8], ["TopMetal1", 1149.08, 567.0], ["TopMetal1", 1149.08, 718.2], ["TopMetal1", 1149.08, 869.4], ["TopMetal1", 1149.08, 1020.6], ["TopMetal1", 1149.08, 1171.8], ["TopMetal1", 1149.08, 1323.0], ["TopMetal1", 1149.08, 1474.2], ["TopMetal1", 1149.08, 1625.4], ["TopMetal1", 1224.68, 113.4], ["TopMetal1", 1224.68, 264.6], ["TopMetal1", 1224.68, 415.8], ["TopMetal1", 1224.68, 567.0], ["TopMetal1", 1224.68, 718.2], ["TopMetal1", 1224.68, 869.4], ["TopMetal1", 1224.68, 1020.6], ["TopMetal1", 1224.68, 1171.8], ["TopMetal1", 1224.68, 1323.0], ["TopMetal1", 1224.68, 1474.2], ["TopMetal1", 1224.68, 1625.4], ["TopMetal1", 1300.28, 113.4], ["TopMetal1", 1300.28, 264.6], ["TopMetal1", 1300.28, 415.8], ["TopMetal1", 1300.28, 567.0], ["TopMetal1", 1300.28, 718.2], ["TopMetal1", 1300.28, 869.4], ["TopMetal1", 1300.28, 1020.6], ["TopMetal1", 1300.28, 1171.8], ["TopMetal1", 1300.28, 1323.0], ["TopMetal1", 1300.28, 1474.2], ["TopMetal1", 1300.28, 1625.4], ["TopMetal1", 1375.88, 113.4], ["TopMetal1", 1375.88, 264.6], ["TopMetal1", 1375.88, 415.8], ["TopMetal1", 1375.88, 567.0], ["TopMetal1", 1375.88, 718.2], ["TopMetal1", 1375.88, 869.4], ["TopMetal1", 1375.88, 1020.6], ["TopMetal1", 1375.88, 1171.8], ["TopMetal1", 1375.88, 1323.0], ["TopMetal1", 1375.88, 1474.2], ["TopMetal1", 1375.88, 1625.4], ["TopMetal1", 1451.48, 113.4], ["TopMetal1", 1451.48, 264.6], ["TopMetal1", 1451.48, 415.8], ["TopMetal1", 1451.48, 567.0], ["TopMetal1", 1451.48, 718.2], ["TopMetal1", 1451.48, 869.4], ["TopMetal1", 1451.48, 1020.6], ["TopMetal1", 1451.48, 1171.8], ["TopMetal1", 1451.48, 1323.0], ["TopMetal1", 1451.48, 1474.2], ["TopMetal1", 1451.48, 1625.4], ["TopMetal1", 1527.08, 113.4], ["TopMetal1", 1527.08, 264.6], ["TopMetal1", 1527.08, 415.8], ["TopMetal1", 1527.08, 567.0], ["TopMetal1", 1527.08, 718.2], ["TopMetal1", 1527.08, 869.4], ["TopMetal1", 1527.08, 1020.6], ["TopMetal1", 1527.08, 1171.8], ["TopMetal1", 1527.08, 1323.0], ["TopMetal1", 1527.08, 1474.2], ["TopMetal1", 1527.08, 1625.4], ["TopMetal1", 1602.68, 113.4], ["TopMetal1", 1602.68, 264.6], ["TopMetal1", 1602.68, 415.8], ["TopMetal1", 1602.68, 567.0], ["TopMetal1", 1602.68, 718.2], ["TopMetal1", 1602.68, 869.4], ["TopMetal1", 1602.68, 1020.6], ["TopMetal1", 1602.68, 1171.8], ["TopMetal1", 1602.68, 1323.0], ["TopMetal1", 1602.68, 1474.2], ["TopMetal1", 1602.68, 1625.4], ["TopMetal1", 1678.28, 113.4], ["TopMetal1", 1678.28, 264.6], ["TopMetal1", 1678.28, 415.8], ["TopMetal1", 1678.28, 567.0], ["TopMetal1", 1678.28, 718.2], ["TopMetal1", 1678.28, 869.4], ["TopMetal1", 1678.28, 1020.6], ["TopMetal1", 1678.28, 1171.8], ["TopMetal1", 1678.28, 1323.0], ["TopMetal1", 1678.28, 1474.2], ["TopMetal1", 1678.28, 1625.4], ["TopMetal1", 1753.88, 113.4], ["TopMetal1", 1753.88, 264.6], ["TopMetal1", 1753.88, 415.8], ["TopMetal1", 1753.88, 567.0], ["TopMetal1", 1753.88, 718.2], ["TopMetal1", 1753.88, 869.4], ["TopMetal1", 1753.88, 1020.6], ["TopMetal1", 1753.88, 1171.8], ["TopMetal1", 1829.48, 113.4], ["TopMetal1", 1829.48, 264.6], ["TopMetal1", 1829.48, 415.8], ["TopMetal1", 1829.48, 567.0], ["TopMetal1", 1829.48, 718.2], ["TopMetal1", 1829.48, 869.4], ["TopMetal1", 1829.48, 1020.6], ["TopMetal1", 1829.48, 1171.8], ["TopMetal1", 1905.08, 113.4], ["TopMetal1", 1905.08, 264.6], ["TopMetal1", 1905.08, 415.8], ["TopMetal1", 1905.08, 567.0], ["TopMetal1", 1905.08, 718.2], ["TopMetal1", 1905.08, 869.4], ["TopMetal1", 1905.08, 1020.6], ["TopMetal1", 1905.08, 1171.8], ["TopMetal1", 1980.68, 113.4], ["TopMetal1", 1980.68, 264.6], ["TopMetal1", 1980.68, 415.8], ["TopMetal1", 1980.68, 567.0], ["TopMetal1", 1980.68, 718.2], ["TopMetal1", 1980.68, 869.4], ["TopMetal1", 1980.68, 1020.6], ["TopMetal1", 1980.68, 1171.8], ["TopMetal1", 2056.28, 113.4], ["TopMetal1", 2056.28, 264.6], ["TopMetal1", 2056.28, 415.8], ["TopMetal1", 2056.28, 567.0], ["TopMetal1", 2056.28, 718.2], ["TopMetal1", 2056.28, 869.4], ["TopMetal1", 2056.28, 1020.6], ["TopMetal1", 2056.28, 1171.8], ["TopMetal1", 2131.88, 113.4], ["TopMetal1", 2131.88, 264.6], ["TopMetal1", 2131.88, 415.8], ["TopMetal1", 2131.88, 567.0], ["TopMetal1", 2131.88, 718.2], ["TopMetal1", 2131.88, 869.4], ["TopMetal1", 2131.88, 1020.6], ["TopMetal1", 2131.88, 1171.8]]

# COVERAGE
[[coverage.exclude]]
module = "bse_reset_sync"
text = ["scan_mode ? rst_n : stages[1]"]
reason = "the testbench holds scan_mode low as functional operation requires; the bypass arm is run by the scan shift simulation of the netlist, in which the reset of the registers on clk comes through it"

# DECKS
# The kit's extra rules are left out, as a release of over 10,000 cells does.
[decks]
extra_rules = false
