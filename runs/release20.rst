Release 2.0 runs
================

Release 2.0 is a new base-layer revision. The wait after an end or abort,
which release 1.2 made as an ECO, is part of the RTL, and the layout carries
spare cells for later changes in the metal masks alone (specification, Spare
cells). This record covers the runs that decided the spare plan and the
sign-off and release runs. Every run used 8 threads, ``LANES`` = 3 and the
working build unless it says otherwise.

Folded RTL on the fixed outline
-------------------------------

With the rearm change in the RTL, synthesis gives 34,972 cells (33,035 logic
cells), 4,615 flops and 514,987 um2, against 34,932 cells and 514,095 um2 in
release 1.1. The floorplan sized the core from synthesis and made it one site
wider::

    floorplan: core 2286.72 x 1523.34 um for 3485784 um2

which puts the die at 2317.44 by 1553.58 um, 3,600,329 um2, over the locked
bound of 3,599,583 um2. The floorplan now takes the core that was fixed at
RTL freeze (2286.24 by 1523.34 um) from its settings and reports the area
that synthesis asks for beside it. Utilization after the scan swap is 54.05 %.

fold-1, the full flow on that outline without spares, ended with +0.413 ns
of setup at the slow corner and +0.113 ns of hold at the fast corner in the
flow's extraction after its ECO stage (release 1.2 at sign-off: +0.477 and
+0.112 ns).

Spare placement
---------------

spares-1 placed the groups after the first global placement, ahead of the
scan stitch and the timing-driven placement, at a radius of 400 um and one
group per 1,000 logic cells. It placed 48 groups and routed with +0.405 ns.
The spare check on the placed layout failed: a port buffer at the west edge
was 446.6 um from the nearest group, since the port buffers are added after
the spares. The flow now counts every port pin as a logic cell.

spares-2 then failed with a cell 419.7 um away. The timing-driven placement
after the spares moved the cells that the groups had been placed for. The
spares and the scan stitch now follow the timing-driven placement
(spares-3). The chains are then stitched on the final cell places, and the
placer no longer works around groups that it cannot move: spares-5, in this
order, routed with +0.765 ns against +0.405 ns in spares-1.

spares-3 still left a cell 401.3 um from its group, because the group's
centre after legalization differs from the place that the flow chose.
spares-4 planned to 390 um (the radius less a margin) and stopped::

    Error: the logic cell at 642.968 217.772 has no free place for a spare group within 400.0 um (nearest 264.44 252.68)

The cell sits in the middle of the channel between the STF macro and LTF 0,
which is kept free of groups. From the channel's ends it is at least 380 um
away, so with the group's own size and the legalizer's moves no radius
under about 420 um can cover it. spares-5 took 450 um with a margin of 20
um: 51 groups (40 by density, 11 for the radius), 846 cells, farthest logic
cell 424.1 um, routed setup +0.765 ns.

Spare nets in the netlist
-------------------------

A first partial sign-off run on spares-5 (``--only
equiv,rtl,structure,constrained``) failed three checks, each on reading the
routed netlist::

    ERROR: Cannot add cell `\spare_g00_tie_0' because a signal with the same name was already created

Each tie cell and its net had the same name, which a layout database allows
and Verilog does not. The tie nets are now named ``spare_gNN_low_K``. The
same checks then passed (``rtl`` with 605 of 16,795 compare points on random
cycles, against 599 in release 1.2), and ``constrained`` had passed already,
so the tied spare flops leave no endpoint unconstrained.

Review
------

The spare plan was reviewed from the requirements and the specification
after spares-5 (design review, Spare cells, S1 to S5). A record run on
spares-5 was stopped after its timing checks had passed, since the review
changed the plan. spares-6 holds the fixes: two groups within the radius of
every logic cell, 3 inverters and 3 NOR, 2 NAND, 2 AND and 2 OR in each
group, one seed per 1,500 logic cells, and spare flops on the reset that
most registers of their domain share. The spare check found the last fault
before the flow was fixed::

    FAIL every spare input is tied, and every spare flop on its domain's free-running clock and reset {spare_g02_flop_core/RESET_B not on the core_clk reset} ...

The nearest register of some groups was one without reset, whose pin hangs
on a tie-high net behind a buffer. spares-6 gave 59 groups (27 by density,
32 for the radius) and 1,250 cells, 2.7 % of the 45,995 logic cells of the
routed layout. The check fails, as it must, on a copy of the placed layout
without group 5, which 229 logic cells need::

    removed spare group 05, one of at most 2 groups within 450.0 um of 229 logic cells
    FAIL inv_1: 58 groups, farthest logic cell from its 2 nearest 529.3 um away (radius 450.0) at 759 187

Slack of the flow's extraction of spares-6 at the slow corner, for the
radius derivation (specification, Spare cells):

================================ ======== ============ ============
pins                             count    below 0.75   below 1.3
================================ ======== ============ ============
gate and flop outputs            42,600   63 (0.15 %)  n/a
register and SRAM data inputs    5,276    2 (0.04 %)   496 (9.4 %)
================================ ======== ============ ============

========================= ================ ============ ============ ==========
figure (flow extraction)  fold-1           spares-5     spares-6     release
                          (no spares)      (51 groups)  (59 groups)  1.2
========================= ================ ============ ============ ==========
setup, slow, func         +0.413 ns        +0.765 ns    +0.669 ns    +0.46 to
                                                                     +0.48 ns
hold, fast                +0.113 ns        +0.114 ns    +0.116 ns    +0.113 ns
spare cells               0                846          1,250        0
placed utilization        n/a              56.00 %      56.10 %      n/a
========================= ================ ============ ============ ==========

Sign-off
--------

record-7, ``make signoff RECORD=1`` in the working build of ab33a11 with the
records of this release, took 35 minutes and ended::

    PASS  drc          3 of 3 items passed, 1979 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       3 of 3 items passed, 49 s
    SIGNOFF PASS leopon_rxfe: 30 passed; not applicable: frozen, rebuilt, levels, record

The DRC deck ran its 862 rules, the kit's extra ones included, with no
marker. The faults check caught all three planted faults, the new
``rearm_dropped`` among them::

    rearm_dropped: caught by bench:run/test=rearm,seed=1: BENCH FAIL, after: [39873] packet 0 aborted ( timeout)

Every own check passed: scan shift through the eight chains (648 or 649
flops on ``core_clk``, 138 on ``axi_clk``), the reset run on the RTL and on
the routed netlist, the floorplan and scan check, the spare check on the
placed and the routed layout, the macro release check, and the equivalence
of the placed and the routed netlist against the RTL::

    Verdict: EQUIVALENT (exit 0): ... instances dropped: 0 in the golden, 123105 in the candidate

The reset run on the routed netlist now passes, since the locked reset bench
of release 1.2 leaves ``scan_out`` to the scan shift run. The record's rows
of the rearm ECO's configuration were removed with that configuration.

Timing against release 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^^

Setup at the slow corner in func mode is +0.676 ns (release 1.2: +0.477). In
shift mode it is +1.080 ns against +1.263, 0.183 ns less, more than the 50
ps that the release allows without a cause. Both modes' worst shift path is
the reset from ``core_rst_n``, through the ``test_mode`` multiplexer
``_1725_`` and the reset buffer tree, to a register's ``RESET_B``, which the
constraints bound by one core period. The same check on release 1.1's layout,
rebuilt from b17bba9's frozen sources (``signoff run --only slack``), gives
the comparison; release 1.2's ECO did not touch this tree:

=================================== ================== ==================
figure                              release 1.1        release 2.0
=================================== ================== ==================
endpoint                            ``lane[1].u_lane.  ``lane[0].u_lane.
                                    unit_bc[23]``      y_i[1][2]``
clock arrival taken as the port's   2.834 ns           2.810 ns
input delay
port to ``RESET_B``                 4.126 ns           4.340 ns
cells from the port to the pin      21                 19
recovery time                       0.233 ns           0.245 ns
slack                               +1.267 ns          +1.080 ns
=================================== ================== ==================

The tree is built by the flow's repair for slew and fanout. In release 2.0
it also drives the 59 ``core_clk`` spare flops and was built on the new
placement, with two stages fewer that carry more load (``sg13g2_buf_2``
stages with fanout 6 to 8 take 0.24 to 0.29 ns each). The path keeps 1.08 ns
of slack against the one-period bound, so it was not repaired further.

Release runs
------------

release-9 ran ``make release THREADS=8`` in a fresh clone of 98fdab1 beside
the locked files, with an empty build folder and an empty HOME. It rebuilt
every stage, signed off with the release bars, ran every own check, and
built and checked the hand-off views, the integration figures and the decap
figures with their faults, in 30.5 minutes::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS leopon_rxfe: 31 passed; not applicable: frozen, rebuilt, levels
    the view checks failed on all six bad views, as they must

Its final DEF has the MD5 sum 1458acb4163b3fe7f85dce76dd789b9e, as in
record-7, every sign-off figure equals record-7's (the simulation time
aside), and its integration and decap figures are byte-identical to the
committed ones. The spare map view's own fault (one cell renamed) failed the
view check as it must::

    FAIL leopon_rxfe_spares.tsv lists 59 groups whose cells the netlist holds spare_g00_a21o_1_0_moved

record-8 then ran ``make signoff RECORD=1`` in release-9's build, 33 minutes,
with the kit's extra DRC rules (862 rules, no marker)::

    SIGNOFF PASS leopon_rxfe: 30 passed; not applicable: frozen, rebuilt, levels, record

Every own check passed again, and the record it wrote was byte-identical to
the committed ``runs/signoff.csv``.
