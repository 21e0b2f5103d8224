include = "signoff/leopon_rxfe.limits.toml"
design = "build/eco/rearm/src/design.json"

[files]
synth = "build/eco/rearm/synth/leopon_rxfe.v"
def = "build/eco/rearm/final/leopon_rxfe.def"
gds = "build/eco/rearm/final/leopon_rxfe.gds"

[[mode]]
name = "func"
sdc = ["constraints/leopon_rxfe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/leopon_rxfe.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the chains after global placement"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI response is OKAY, as the interface document's AXI4-Lite section states"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words, so the slave ignores the low two address bits"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode passes each reset port straight to its domain, so that scan controls every reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside reset pins, each sampled by the two-stage synchronizer of its own domain"

# The two checks that the specification names for this job, each seen to fail
# once on its bad input, on the ECO's sources and layout.
[[fault]]
name = "withdrawn_macro"
patch = "tests/faults/withdrawn_macro.patch"
command = "make eco-check-macros"
needs = ["build/eco/rearm/final/leopon_rxfe.v", "build/eco/rearm/final/leopon_rxfe.gds"]
says = "macros.txt lists RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[fault]]
name = "slow_restore"
patch = "tests/faults/slow_restore.patch"
# The command takes no goal as the check that catches a fault, so the fault is
# aimed at the workload run, which prints the latency figures and fails on
# either bank above 7 cycles.
build = "make eco-src"
fails = "bench:run/test=workload,seed=1"

# The ECO's own fault: the patch without the re-arm condition, which must
# fail the run that checks the wait.
[[fault]]
name = "rearm_dropped"
patch = "tests/faults/rearm_dropped.patch"
build = "make eco-src"
fails = "bench:run/test=rearm,seed=1"

# The routed release 1.1 layout is the start. The ECO removes the gates of
# the old cones that drive nothing after the change, and adds one flop to a
# clock leaf.
[frozen]
start = "build/flow/final/leopon_rxfe.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = [
    "hold14111", "hold14211", "u_combiner._08581_", "u_combiner._08582_", "u_combiner._08583_",
    "u_combiner._08585_", "u_regs._1042_", "u_regs._1043_",
    "u_combiner.rearm$_DFFE_PP0P_",
]
reason = "the eight gates of the old cones of u_combiner.above and u_regs.axi_rdata[3] that drive nothing after the change are removed by the ECO's sweep, and u_combiner.rearm is the new register, a new sink of clock leaf clknet_leaf_305_core_clk (8 pins); the specification's Rearm ECO section derives both"

# the ECO's budgets, derived in the specification (Rearm ECO, Budgets)
# before the ECO was first routed
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 22

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "nets_rerouted"
max = 482
