Rearm ECO runs
==============

Release 1.2 made the wait after an end or abort (specification, Detection)
as a functional ECO on the routed release 1.1 database. This record keeps the
method and budgets of that ECO, the plan, the development and ECO runs, the
release runs and the static drop finding carried over from release 1.1.
Release 1.2 builds from its own commit (README, Releases).

Base
----

The flow rebuilds the release 1.1 layout from the frozen sources. Its final
DEF in the working build and in the fresh builds of release-5 to release-8
has the MD5 sum d5ad9e5d8e719f298689576269bb3b72, that of release 1.1's
release run. The ECO's final DEF has the MD5 sum
1e0b296dd1f13004a02af263a97edf58 in the working build and in release-6 to
release-8.

Method
------

This is the method as the specification gave it for release 1.2, which made
the wait after an end or abort (specification, Detection) and
``STATUS.REARM`` as a functional ECO on the routed release 1.1 layout. From
release 2.0 the change is part of the RTL, and the flow places and sizes it
with the rest. The
release 1.1 RTL, constraints and flow scripts stay as they are, so that the
flow rebuilds the release 1.1 layout exactly, and the ECO is a scripted
stage on that layout with a sign-off configuration of its own. The RTL and
testbench changes are one patch, which the build applies to a copy of the
sources.

Logic change
^^^^^^^^^^^^

The combiner evaluates a sample in ten steps after the lanes deliver its
sums, and compares the metric with the threshold in step 8, about 22 cycles
after the sample's strobe and always fewer than 30. The combiner gets one register, ``rearm``, reset
to 0. It is set in every cycle in which the receiver is busy, and cleared in
step 8 of a sample whose comparison is false while the receiver is idle. The
``above`` register takes the comparison in step 8 only while the receiver is
idle and ``rearm`` is clear, and 0 otherwise, so that the plateau count stays
0 through a packet and the wait, and the unchanged count and detection logic
cannot detect before the plateau has fallen. A sample whose step 8 comes in
or before the cycle in which the busy state falls counts as in the packet,
and a later one as after it. The busy state falls in the cycle after the end
or abort (specification, Detection), so a strobe in or after that cycle always counts as
after it and a strobe 30 cycles before it always as in the packet.
(Correction to this record: the busy state falls in the second cycle after
an end and in the cycle after the ``fft_abort`` pulse, since the framer
registers its stop before the combiner clears the busy state; a strobe in
or after the end or abort cycle still always counts as after it, and the
specification, Detection, states the fall in this form.)
``STATUS.REARM`` is ``rearm`` while the receiver is idle, read from the same
busy state as ``STATUS.BUSY``. The AGC acts as before: it is blocked only by
the receiver being busy or by a detection at the same sample, and no
detection can occur while the receiver is busy or waiting.

The plateau count differs from the definition under Detection only while
detection is blocked (busy or waiting), where no detection can occur in
either, and both are 0 at the sample that ends the wait. ``mac_*``,
``fft_*``, ``dfe_gain`` and the registers other than ``STATUS[3]`` are
therefore as the definition gives them.

Three registers change their next state: ``u_combiner.above``,
``u_combiner.rearm`` (new) and bit 3 of the AXI read data register
``u_regs.axi_rdata``. ``rearm`` and ``above`` read the comparison through
one shared term, the value that ``above`` would take without the wait, which
is the next state of ``above`` in release 1.1.

Method
^^^^^^

The patched RTL is synthesized with the release 1.1 synthesis script, and
compared with the release 1.1 netlist of the same script. Synthesis
restructures logic far from a change as well (3,100 registers have a fan-in
cone of another structure), so every register whose cone differs in
structure is compared as a function of its leaves (register, macro and port
outputs) on 65,536 random values. The registers that are new or differ there
are the changed ones. Each net of their cones whose function a net of the
release 1.1 netlist already has, or its inverse, is taken from there, so
that only the gates between those nets and the changed registers are copied
into the routed database, with new names. The gates of the old cones that no
longer drive anything are removed, repeatedly, until none is left. A missed
difference or a wrong match would show in the equivalence checks of the
result, which prove it against the patched RTL.

The new register becomes the scan flop that the scan swap would have made.
Its clock, reset and scan enable join the nets of the nearest register of
the combiner that share its clock and reset, among those with fewer than 8
pins, which the library's fanout limit and the clock tree's leaves keep. It
joins the ``core_clk`` chain after the nearest flop on its own clock leaf, so
that the scan paths in and out of it see no skew between leaves, and that
chain grows by one flop. The combiner has no clock gate, so neither has
``rearm``.

Each new cell goes in place of the nearest run of abutting decap and fill
cells that is wide enough, near the centre of the placed cells that it
connects (the gates that drive it count four times, and a new register goes
beside the gate that drives its D input), and only those decap and fill
cells are removed. The copied gates are then sized and buffered for slew,
fanout and setup, with every cell of release 1.1 and every net outside the
change held, and placed again the same way. Every other instance is locked
during detailed placement, so no cell of release 1.1 moves. The gaps left
beside the new cells take decap and fill again before routing, as in the
full flow.

Nets whose pins changed lose their wires and are routed again
incrementally. The nets with a pin on a cell within 4 um of a new cell may
be ripped up by the router for pin access. Every other routed net is marked
special while the router works, so that it keeps its wires. Hold is then
checked on the extracted layout and repaired with the flow's 0.1 ns margin
on the new paths, with the new buffers placed like the cone's cells and
routed again, then antennas likewise.

Budgets
^^^^^^^

The figures of the frozen-layout check count logic cells and nets; decap and
fill cells are not among them. They were counted by the ECO's plan stage,
which makes the edit, its repair and its placement on the routed database and
stops before routing, on the synthesized patched netlist, before the ECO was
first routed with the final patch:

=================== ======= =================================================
figure              bound   derivation
=================== ======= =================================================
``cells_moved``     0       every cell of release 1.1 is locked
``cells_added``     22      11 copied gates, 2 inverters of nets of release
                            1.1, the ``rearm`` flop and 8 repair buffers and
                            resized cells; hold repair and antenna diodes are
                            counted as none, since the new paths' hold slack
                            at the fast corner is 0.24 ns or more in the plan
``cells_removed``   8       the gates of the old cones left without load
``nets_rerouted``   482     22 new nets, 8 removed, 20 nets of release 1.1
                            whose pins change, and 432 nets with a pin within
                            4 um of a new cell, which the router may rip up
=================== ======= =================================================

The plan also displaces 51 decap and fill cells of release 1.1. The
frozen-layout check does not count decap and fill cells, so none of them is
listed under its exceptions, which hold the new clock sink and the removed
gates only. Setup on every path must stay above the release 1.1
worst slack less the flow's 0.1 ns repair margin (+0.41 ns at sign-off), and
hold at or above 0 at both corners, in both modes.

Plan
----

The cone script compared the synthesized patched netlist with release
1.1's. 3,100 registers differ in structure, because synthesis restructures
logic far from the change, and all of them but three have the same function
on 65,536 random values::

    eco_cones: 3100 registers restructured by synthesis with the same function on 65536 random values
    eco_cones: 3 registers changed (1 new), 269 nets in their cones, 223 of them found in leopon_rxfe.v (27 inverted), 11 gates to copy
    eco_cones: register u_combiner.rearm new
    eco_cones: register u_combiner.above changed
    eco_cones: register u_regs.axi_rdata[3] changed

A first draft of the RTL, which masked the comparison inside the ``above``
assignment, gave 156 gates to copy, the whole threshold comparator among
them, and the plan's setup slack to ``rearm`` was -5.0 ns at the slow
corner (a ripple comparator of unsized gates scattered over the combiner).
The RTL was then written with one shared term for ``above`` and ``rearm``
(the value that ``above`` takes without the wait, which is release 1.1's
next state of ``above``), and the cones shrank to 11 gates and 2 inverters.

``make eco-plan`` makes the edit, the repair and the placement, and stops
before routing. Its figures became the budgets of the specification (Rearm
ECO, Budgets) and the goals of the ECO's configuration::

    cone_cells 13
    new_registers 1
    swept_gates 8
    repair_cells 8
    cells_added 22
    cells_removed 8
    cells_moved 0
    fill_cells_added 69
    fill_cells_removed 51
    nets_added 22
    nets_removed 8
    nets_touched_kept 20
    nets_neighbours 432
    nets_rerouted_bound 482

Development runs
----------------

The ECO script was developed in runs on the working build (eco-dev) before
the budgets were written down, first on the draft RTL and then on the final
one. What they found shaped the method, and the record keeps it:

* The draft's copied comparator missed setup by 5 ns in the plan, which led
  to the shared term above.
* With the new register placed at the centre of all its pins, its data path
  ran 450 um across the combiner and setup at the slow corner fell to
  +0.28 ns in the flow's extraction (release 1.1: +0.54 ns). Weighting the
  gates that drive a new cell four times, and putting the register beside
  its D driver, gave +0.46 to +0.48 ns.
* Joined after the nearest chain flop on another clock leaf, the new flop's
  scan input had +0.092 ns of hold at the fast corner, under the 0.1 ns
  margin, and hold repair found no room in rows full of decap. The chain
  now takes a flop on the new flop's own leaf, and hold stays +0.113 ns.
* Filler cells that the refill placed where a removed decap cell had stood
  took its name, which read as a resized release 1.1 cell. The refill now
  has a prefix of its own.
* A net and an instance of one name (``eco_rearm_0``) stopped the sign-off
  command's netlist reader. Nets now take ``eco_rearm_net``.
* The router ripped up 11 untouched nets next to the new cells for pin
  access, so the sign-off figure ``nets_rerouted`` was 61 where the nets
  whose pins changed numbered 50. Marking every routed net special during
  the route kept all of them, but shut in 10 pins of the new cells
  (DRT-0073). The script now holds every net but those with a pin on a cell
  within 4 um of a new cell, and the plan counts those as the router's
  neighbours.

Sign-off of the ECO
-------------------

record-5 ran the sign-off command on the ECO's configuration in the working
build of 398924c, with ``--record`` (37 minutes on 6 threads), and rel-eco-1
the same with ``--release`` (29 minutes)::

    PASS  frozen       9 of 9 items passed, 140 s
            note: placement: frozen.except allows 8 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       3 of 3 items passed, 229 s
    SIGNOFF PASS leopon_rxfe_rearm: 31 passed; not applicable: rebuilt, levels, record

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS leopon_rxfe_rearm: 32 passed; not applicable: rebuilt, levels

The frozen check counts 22 cells added, 8 removed, none resized or moved
and 60 nets rerouted (22 new, 8 removed, 30 changed, of which 10 are pin
neighbours that the router ripped up). The mutants of the patched RTL gave
30 of 30 and 19 of 20; the survivor is look-back mutant 93, the one that
release 1.1 already lists (testbench README). The ECO's own fault, the patch
without the re-arm condition, fails ``bench:run/test=rearm,seed=1``.

=============================== ====================== ======================
figure                          release 1.1 (record-4) release 1.2 (record-5)
=============================== ====================== ======================
setup, slow, func / shift       +0.510 / +1.267 ns     +0.477 / +1.263 ns
setup, typ / fast, func         +1.761 / +2.102 ns     +1.759 / +2.101 ns
hold, fast, func / shift        +0.112 / +0.112 ns     +0.112 / +0.112 ns
hold, slow, func / shift        +0.331 / +0.331 ns     +0.316 / +0.316 ns
power (typical)                 23.372 mW              23.402 mW
IR drop VDD / VSS               2.38 / 0.64 mV         2.38 / 0.67 mV
DRC markers (862 rules)         0                      0
wire length                     2,564,238 um           2,568,479 um
vias                            329,297                329,489
cell area                       679,622 um2            679,816 um2
=============================== ====================== ======================

Setup at the slow corner lost 33 ps on the path from the combiner's step
count through the comparator into ``rearm``, inside the 0.1 ns budget. The
routed wire grew by 4.2 mm, mostly the busy and ``rearm`` nets, which now
reach the register file's read path 400 um away.

views-5 built the hand-off views from the ECO's layout on the same build
(``make views`` with the ECO's folders): every view check passed, every view
fault was caught, and the views' flat slacks equal sign-off's within 1 ps.
The integration and decap figures in ``runs/`` come from this run, and
``runs/leopon_rxfe_rearm_route.png`` is the ECO's routed layout drawn by
``flow/picture.tcl`` from the same final DEF (``make eco-picture``, which
drew it byte-identical from release-8's final DEF). The ECO's
own checks passed on the same build: ``make eco-equivalence`` (EQUIVALENT),
``make eco-checks`` (scan shift through chains of 640 flops, chain 6 641,
and 127; reset run on RTL and routed netlist, and its fault),
``make eco-check-macros`` and ``make eco-cones-fault``.

Release runs
------------

Each release run was ``make release THREADS=8`` in a fresh clone beside the
locked files, with an empty build folder and an empty HOME.

========= ======== ============================================== ========
run       commit   result                                         time
========= ======== ============================================== ========
release-5 46c8379  stopped at the sign-off rule                   n/a
release-6 8e1164b  exit 0, SIGNOFF PASS on both configurations    48 min
release-7 4e6898a  exit 0, SIGNOFF PASS on both configurations    46 min
release-8 b17bba9  exit 0, SIGNOFF PASS on both configurations    61 min
========= ======== ============================================== ========

release-5 stopped at once: the sign-off rule named the ECO's GDS before the
Makefile defined the ECO's folders, so the target read ``/leopon_rxfe.gds``.
398924c defines them first.

release-6 passed every part of the release, but make warned six times per
layout check that the base's repair, final DEF and GDS rules were overridden.
The release checks run in a sub-make whose layout folders name the ECO's, so
those base rules named the ECO's targets. Make took the ECO's rules, which
come later, so nothing was built wrongly. 4e6898a keeps the base rules out of
that sub-make, and release-7 ran without the warnings.

b17bba9 changed only the ECO's testbench (parts g and h of ``rearm``, a
packet that ends inside a window, testbench README), so release-8 rebuilt
both layouts to the same DEFs and ran both configurations again::

    SIGNOFF PASS leopon_rxfe: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       3 of 3 items passed, 97 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS leopon_rxfe_rearm: 32 passed; not applicable: rebuilt, levels

The base rebuild took 1.2 minutes and the ECO stage 1.4 minutes, from the
patch to the GDS. The ECO's bench checks took 307 s in release-8 against
72 s in release-6, with the two new parts and a busier machine, and its
mutants 26 minutes. The ECO's coverage rose from 99.43 % to 99.59 % of lines
and from 98.02 % to 98.21 % of branches. The timing, size, layout, power and
bench figures, goals, faults, mutants (30 of 30 and 19 of 20, survivor 93),
integration figures and decap figures were equal in all three passing runs.

record-6, ``make signoff RECORD=1`` in release-8's build, passed on both
configurations with the kit's extra DRC rules (862 rules, 0 markers) in
76 minutes::

    SIGNOFF PASS leopon_rxfe: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS leopon_rxfe_rearm: 31 passed; not applicable: rebuilt, levels, record

It renewed ``runs/signoff.csv`` for both configurations, and the file it
wrote was byte-identical to the committed one.

Static drop finding
-------------------

The worst static drop on ``VDD`` doubled from release 1.0 (1.09 mV) to
release 1.1 (2.38 mV), with a 1.6 mV step over 5 um of the rail at
y = 487.62 um. Read for the finding: the ``SPECIALNETS`` of both routed
DEFs (identical), the cells along the rail from x = 990 to 1070 um in both,
the sign-off voltage and current files of both releases, and the cells'
supply pin shapes in the kit's LEF. The grid is not at fault. The rail is one
unbroken 0.44 um Metal1 wire from x = 996.96 to 1401.6 um, fed by a full via
stack at x = 1054.86 um, and nothing on the grid differs between the
releases.

The analysis is. It merges the rail with every cell's supply pin shapes,
cuts the result into vertical strips and joins two nodes of a strip with one
resistor whose width is the strip's width. A ``sg13g2_decap_8`` finger that
ends at x = 1037.125 um and a ``sg13g2_nand2_1`` finger that starts at
x = 1037.12 um, on the two sides of the rail, leave a strip 5 nm wide and
3.27 um tall, which becomes 0.135 ohm x 1.415 um / 0.005 um = 38.2 ohm in
series with the rail. The current file holds that resistor, and its 34.8 uA
give 1.34 mV, the step in the voltage file (1.342 mV); the copper there has
about 0.0015 ohm. A 10 nm strip between two logic cells' fingers at
x = 1033.03 um adds 0.25 mV in both releases. A check outside the project
ran the sign-off command's own drop script on a copy of the release 1.1
database with the decap cells replaced by fill cells of the same width:
the worst drop fell to 1.09 mV, release 1.0's figure. The real drop at this
point is therefore about 0.85 mV, and the figure of 2.38 mV is an artefact
of the analysis, within the 3 % limit either way. No change to the grid is
needed for the next full layout. How many such strips carry current
elsewhere was estimated roughly only (over 2,000 of more than 10 ohm on
``VDD`` in release 1.1, 400 in release 1.0).
