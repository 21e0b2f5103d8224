include = "signoff/leopon_rxfe_1p.limits.toml"
design = "designs/leopon_rxfe_1p.json"

[files]
synth = "build/flow_1p/synth/leopon_rxfe.v"
def = "build/flow_1p/final/leopon_rxfe.def"
gds = "build/flow_1p/final/leopon_rxfe.gds"

[[mode]]
name = "func"
sdc = ["constraints/leopon_rxfe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/leopon_rxfe.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SRAM access power at the workload, from the clock edges counted by enable
# state in signoff/sram_accesses_1p.tsv and the typical Liberty's energy of
# each state, as the mean of each master's instances (specification, Power).
# make sram-power-check fails when a figure is more than 1 % off.
[power]
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.0115
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 0.8211
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 1.3674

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
reason = "outside reset pins, each sampled by the synchronizer of its own domain (five stages on core_clk, with an early copy at the second that the axi_clk domain reads, and two on axi_clk)"

# The base's faults that apply to the derivative, and one of its own
# single-port scheme.
[[fault]]
name = "withdrawn_macro"
patch = "tests/faults/withdrawn_macro.patch"
command = "make check-macros CONFIG=1p"
needs = ["build/flow_1p/final/leopon_rxfe.v"]
says = "macros.txt lists RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[fault]]
name = "slow_restore"
patch = "tests/faults/slow_restore.patch"
# The command takes no goal as the check that catches a fault, so the fault is
# aimed at the workload run, which prints the latency figures and fails on
# either bank above 7 cycles.
fails = "bench:run/test=workload,seed=1"

# The RTL without the wait after an end or abort must fail the run that
# checks it.
[[fault]]
name = "rearm_dropped"
patch = "tests/faults/rearm_dropped.patch"
fails = "bench:run/test=rearm,seed=1"

# The RTL with REARM_OFF left out of the wait must fail the run that checks
# the field.
[[fault]]
name = "rearm_off_dropped"
patch = "tests/faults/rearm_off_dropped.patch"
fails = "bench:run/test=rearm_off,seed=1"

# A gate enable that misses a load of its registers must fail the proof of
# the gated RTL against release 2.1's.
[[fault]]
name = "gate_enable_dropped"
patch = "tests/faults/gate_enable_dropped.patch"
command = "make gate-proof"
says = "NOT EQUIVALENT"

# The look-back wrapper without its write buffer loses the write that meets a
# read, which the playback data must show.
[[fault]]
name = "write_buffer_dropped"
patch = "tests/faults/write_buffer_dropped.patch"
fails = "bench:run/test=stalls,seed=1"
