Release 3.0 runs
================

Release 3.0 is a new base-layer revision for power (specification, Power).
This record covers the runs of its plan and layouts, with 8 threads unless
a run says otherwise. Its first layout ran after the review of the Power
section (design review, Power plan) and before any of the review's fixes.

layout-1
--------

The sources of fbd2a51, whose RTL is 6ed1362's (103 clock gates, 31,620 synthesized cells,
487,710 um2, 4,616 flops) on release 2.1's flow and floorplan, in the
working build, with ``make gds THREADS=6``: synthesis to GDS in 59 s, 0
router violations, 1 global-route edge over capacity. Setup, hold and
power below are sign-off's (checks run alone), the rest the flow's and the
project's scripts:

======================== ======================= =======================
figure                   release 2.1 (record-9)  layout-1
======================== ======================= =======================
setup, slow, func        +0.524 ns               +0.831 ns (sign-off)
hold, fast, func         +0.110 ns               +0.110 ns (sign-off)
utilization, scan swap   54.05 %                 53.27 %
power at the workload    23.78 mW                14.53 mW
core_clk levels          10 to 19 (mean 16.5)    8 to 20 (mean 18.3)
insertion, slow, flops   2.676 ns (mean)         2.750 ns (mean)
clock buffers            1,068                   1,441
clock gates              36                      103
hold cells               2,849                   2,904
======================== ======================= =======================

The power figure is sign-off's (``signoff run --only power``, 4.8 minutes,
in its own folder). Read by cell kind from its instance table: flops
5.33 mW, clock tree buffers 5.31 mW, other logic 3.03 mW, SRAMs 0.30 mW,
clock gates 0.26 mW, delay, decap, fill and spares 0.31 mW. The plan
expected about 15 mW, with 4.9 mW of flops and 5.3 mW of clock buffers; the
SRAMs fall from 0.93 mW because their clock pins now sit behind the gates
of their banks, which the plan did not count.

The tree and hold figures (``make clock-tree``, ``make hold-causes`` on the
views of layout-1) show that gating alone deepens the tree: 4,266 of the
sinks sit behind a gate, the gates tap the tree at levels 8 to 17 and their
subtrees end at 17 to 20, and the gated branches took 373 more buffers.
Hold cells by cause: SRAM inputs 802 (slack without them -0.222 ns
median), scan paths 1,278, register paths 520, inputs 153, outputs 151.
This is the starting point of the tree and hold work (review P2 to P4).

Sign-off's size and slack checks alone (``--only size,slack``, in their own
folder) pass: 39 of 39 slack items, setup +0.831 ns at the slow corner and
hold +0.110 ns at the fast corner, 31,611 synthesized cells.

Excerpts of the two sign-off runs::

    PASS  power        4 of 4 items passed, 285 s
    figures: power_mw=14.53
    PASS  size         2 of 2 items passed, 6 s
    PASS  slack        39 of 39 items passed, 72 s
    figures: synth_cells=31611 period_ns=8.474 setup_slack_ns=0.83136 hold_slack_ns=0.10996

.. image:: leopon_rxfe_layout1.png
   :width: 480
   :alt: layout-1, the gated RTL routed on release 2.1's flow, spare groups in magenta

Not run on layout-1: the rest of the sign-off, the own checks beyond the views'
checks, and the project's own power table (``make power-groups``).
