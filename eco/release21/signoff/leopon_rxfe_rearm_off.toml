include = "signoff/leopon_rxfe.limits.toml"
design = "build/eco/rearm_off/src/design.json"

[files]
synth = "build/eco/rearm_off/synth/leopon_rxfe.v"
def = "build/eco/rearm_off/final/leopon_rxfe.def"
gds = "build/eco/rearm_off/final/leopon_rxfe.gds"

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
# once on its bad input, on the change's sources and layout.
[[fault]]
name = "withdrawn_macro"
patch = "tests/faults/withdrawn_macro.patch"
command = "make eco-check-macros"
needs = ["build/eco/rearm_off/final/leopon_rxfe.v", "build/eco/rearm_off/final/leopon_rxfe.gds"]
says = "macros.txt lists RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[fault]]
name = "slow_restore"
patch = "tests/faults/slow_restore.patch"
# The command takes no goal as the check that catches a fault, so the fault is
# aimed at the workload run, which prints the latency figures and fails on
# either bank above 7 cycles.
build = "make eco-src"
fails = "bench:run/test=workload,seed=1"

# the patch without its RTL change to the wait
[[fault]]
name = "rearm_off_dropped"
patch = "tests/faults/rearm_off_dropped.patch"
build = "make eco-src"
fails = "bench:run/test=rearm_off,seed=1"

# a layout stage that resizes one cell
[[fault]]
name = "eco_resized_cell"
patch = "tests/faults/eco_resized_cell.patch"
build = "make eco-layout"
needs = ["build/flow/final/leopon_rxfe.def", "build/flow/final/leopon_rxfe.v", "build/eco/rearm_off/plan.tsv",
    "build/eco/rearm_off/patch.tsv", "build/eco/rearm_off/synth/leopon_rxfe.v"]
fails = "frozen"

# Release 2.0's routed layout is the start. Only metal and via layers may
# change, and the specification's REARM_OFF ECO section lists the layers
# that the change needs.
[frozen]
start = "build/flow/final/leopon_rxfe.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "a metal-only change: the spares that the plan uses are connected in Metal1 to Metal5 and Via1 to Via4, with no cell added, removed, moved or resized"

# the budgets of the plan (specification, REARM_OFF ECO)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 38
