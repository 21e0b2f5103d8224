First sign-off run
==================

The first complete layout (route-1 in the table of runs) was built by
``make signoff`` on the working tree at 65c2460, with the clock, route and
ECO stages of this change not yet committed. It reached GDS with no router
violation and +0.782 ns of setup slack at the slow corner. The sign-off
command ended with::

    SIGNOFF FAIL leopon_rxfe (not signed off): 21 passed; failed: bench, coverage,
    mutants, structure, drc, slack, electrical, goals, record

The project's own checks passed: the floorplan check (100 items), the macro
release check on the netlists, DEFs and GDS, the scan shift simulation
through all eight chains and the four-state reset simulation.

Failures of the layout
----------------------

``slack``. One endpoint missed hold at the fast corner, in both modes::

    hold/func/fast_1p32V_m40C: -0.012645 ns, lane[2].u_lane.y_q[0][9]$_DFFE_PP0P_/Q
    to u_stf_lag.u_sram.u_macro/B_DIN[5]; 1 of 9810 endpoints miss

The repairs on global routes had left 0.1 ns of hold at every SRAM input,
but extraction after detailed routing took up to 0.08 ns of it (hold at the
fast corner fell from +0.100 to +0.018 ns between the two stages), and the
ECO stage ran only when a check failed outright. It now also runs when hold
is under the 0.1 ns margin, and pads those endpoints on the routed database.

``electrical``. 80 ports met logic with no buffer between
(``port_buffers``: ``axi_araddr[10]`` and 79 more). The placement now puts a
buffer on every input and output port (``buffer_ports``) ahead of its
repairs.

``drc``. One marker of rule M1.e (spacing of Metal1 next to a line wider
than 0.15 um over a parallel run of more than 1 um) at (633.84, 711.73). The
detailed router had been allowed onto Metal1, and laid 30 um of the SRAM
address net ``net1466`` along the top edge of LTF1 at 0.19 um from the
macro's Metal1. The technology LEF does not state M1.e, so the router's own
check passed it. Signal routing now stays on Metal2 to Metal5, as
``signal_layers`` already said for the global route.

``structure``. The tied AXI responses (``axi_bresp``, ``axi_rresp``) and the
unread low address bits (``axi_awaddr[1:0]``, ``axi_araddr[1:0]``) are as the
interface document states, and are now listed under ``[[allow]]`` with that
reason.

Failures outside the layout
---------------------------

``bench``, ``coverage``, ``mutants`` and ``goals`` all stop at the same
testbench failure on the RTL (``test=workload,seed=1``: ``dfe_gain is
820820, expected 861861`` at cycle 987), so no bench figure was measured.
``record`` fails because ``runs/signoff.csv`` does not exist yet.

Figures
-------

==================================== ===================
figure                               route-1
==================================== ===================
setup slack, slow (func)             +0.783 ns
setup slack, typical (func)          +1.890 ns
hold slack, fast (func)              -0.013 ns
hold slack, slow (func)              +0.125 ns
clock latency, skew                  2.464 ns, 0.234 ns
port skew                            0.110 ns
clock slew (typical)                 72 ps
placed cells                         43,864
cell area                            669,994 um2
utilization                          56.6 %
wire length                          2.67 m
power                                23.3 mW
static IR drop                       1.2 mV (0.10 %)
router violations, DRC markers       0, 1 (M1.e)
==================================== ===================

Not checked in this run: density (the configuration does not ask for it),
and the inside of the SRAMs, which are the kit's black boxes.
