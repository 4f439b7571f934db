include = "signoff/altair_bse.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/altair_bse/base/1_synth.v"
def = "build/flow/results/ihp-sg13g2/altair_bse/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/altair_bse/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[timing.macro_pin]]
name = ["*/A_DOUT*"]
reason = "the SRAM views limit A_DOUT to 6.4e-14 pF, a figure no cell input meets; the constraints hold these pins to 64 fF"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan mode rst_n reaches the registers directly and is held inactive while shifting"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# POWER
[power]
workload = "test=workload"

# COVERAGE
[[coverage.exclude]]
module = "bse_reset_sync"
text = ["scan_mode ? rst_n : stages[1]"]
reason = "the testbench holds scan_mode low as functional operation requires; the bypass arm is run by the scan shift simulation of the netlist, in which the reset of the registers on clk comes through it"
