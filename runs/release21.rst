Release 2.1 runs
================

Release 2.1 adds ``CTRL.REARM_OFF`` to release 2.0's routed layout as a
metal-only change built from the spare cells (Plan, below). This record
covers the runs that decided the method and the plan, and
the sign-off and release runs. Every run used 8 threads and the working
build of release 2.0 (final DEF MD5 1458acb4163b3fe7f85dce76dd789b9e) unless
it says otherwise.

Plan
----

The plan below stood in the specification as its REARM_OFF ECO section
until the change was folded into the RTL for release 3.0. It is kept here
as committed in release 2.1 (commit 9db883c).


Release 2.1 adds ``CTRL.REARM_OFF`` (Detection) to release 2.0's routed
layout in the metal and via layers alone. No cell is added, removed, moved
or resized, fill and decap included, and cells that the change leaves
without a load stay where they are. The RTL, reference model, testbench and
design list of release 2.1 are a patch to release 2.0's, applied to a copy
by the build, so the sources of release 2.0 still build its layout exactly.

Patch
~~~~~

Synthesis of the patched RTL changes the next state of two registers and
adds one: ``u_combiner.rearm`` (the wait), ``u_regs.axi_rdata[2]`` (the read
data, which now returns the field at ``CTRL``) and ``u_regs.ctrl_rearm_off``
(the field). The new synthesis restructures their cones, so the patch is
not copied from it. The patch derivation simulates the routed netlist and
the new synthesis on the same random values of their leaves (register and
macro outputs and ports, biased so that wide decodes are hit), and looks for
the smallest form in spare gates whose inputs are the register's old
next-state net, the new register's output and any net of the routed
netlist. Each candidate is then proved with an SMT solver on the cones of
both netlists down to their leaves, and a counterexample joins the random
values. Nets at the fanout limit of 8 are not tapped. The proved patch:

================================ ========================================================
register                         next state in spare gates
================================ ========================================================
``u_combiner.rearm``             ``mux2(A0 = old next state, A1 = 0, S = REARM_OFF)``
``u_regs.axi_rdata[2]``          ``mux2(A0 = old read value, A1 = n269, S = n268 AND
                                 REARM_OFF AND NOT n8811)``, a NAND and a NOR for the
                                 select, where the select is the read decode of ``CTRL``
``u_regs.ctrl_rearm_off``        ``mux2(A0 = REARM_OFF, A1 = axi_wdata[2], S = NOT (n10
                                 OR n28) AND n8864)``, a NOR and an AND for the write
                                 enable of byte 0 of ``CTRL``
================================ ========================================================

The names n268 and so on are nets of the routed netlist (``u_regs._0268_``
and so on, ``net8811`` and ``net8864`` being port buffers of the AXI address
and strobe). The change takes 7 spare gates and one ``axi_clk`` spare flop,
whose clock, reset and scan link stay as the flow built them.

Spares
~~~~~~

Each gate takes the free spare of its type with the least wire to the pins
it joins and to the spares it drives or reads, chosen twice over so that a
choice sees the others. A spare with a clock wire of the routed layout over
one of its used pins is not used, because the router would have to move the
clock wire. A tapped net keeps its own driver where it is below the fanout
limit, so that release 2.0's hold buffers stay on their paths. A size-1
gate or flop keeps the flow's slew target of 0.8 ns up to about 330 um of
new wire (Spare cells), so a longer leg is driven by the free spare buffer
nearest to its source. The plan (``plan.tsv`` of the change's build) gives:

======== ================================ ===== ============== ============================
element  spare                            group farthest pin   why that group
                                                (um)
======== ================================ ===== ============== ============================
flop     ``spare_g53_flop_axi``           53    273            one of the two ``axi_clk``
                                                               flops in reach of the
                                                               register file
g1       ``spare_g55_mux2_1_0``           55    577            87 um from ``rearm``
g2       ``spare_g56_nand2_1_1``          56    273            next to the read decode
g3       ``spare_g56_nor2_1_2``           56    137            the same group as g2
g4       ``spare_g56_mux2_1_0``           56    118            the same group, 60 um from
                                                               ``axi_rdata[2]``
g5       ``spare_g53_nor2_1_2``           53    267            beside the flop
g6       ``spare_g53_and2_1_1``           53    231            beside the flop
g7       ``spare_g53_mux2_1_0``           53    211            beside the flop
b1       ``spare_g53_buf_4_0``            53    577            drives the 577 um leg from
                                                               the flop to g1
======== ================================ ===== ============== ============================

Nets and layers
~~~~~~~~~~~~~~~

38 nets change and are routed again: 8 new nets of the spare outputs, 9
nets that the patch taps or whose register input moves, the new flop's
output, 7 tie nets whose spare inputs leave them, and 13 nets whose Metal1,
Via1 or Metal2 wires lie within 0.4 um of a used spare pin (an open spare
output is not kept clear by the router). Clock nets are never among them.
Every other wire is held as it is. The new wires run on Metal2 to Metal4,
reaching the pins through Via1 and Metal1. Three of the rerouted nets had
Metal5 segments, which go. The change therefore needs Metal1 to Metal5 and
Via1 to Via4, and leaves TopVia1, TopMetal1, TopVia2 and TopMetal2 as they
are.

Expected slack
~~~~~~~~~~~~~~

The costs of the Spare cells section, at the slow corner, scaled to each
wire's length: a tap of length L slows the tapped net's paths by 0.75 ns
times L / 450 um, and a fix's own path adds about 0.3 ns a gate and 1.2
ps/um on the way back from a size-1 gate (0.23 ps/um from a buffer). Slack
of release 2.0 is from its routed layout (``slack.tsv`` of the change's
build).

============================ ====== ============ ============ ==============
tapped net or new path       L (um) 2.0 setup    expected     2.0 hold, fast
                                    slow (ns)    setup (ns)   (ns)
============================ ====== ============ ============ ==============
n268                         41     5.238        5.17         0.298
n8811                        134    5.131        4.91         0.260
n14907 (old read value)      105    3.469        3.29         0.249
n269                         118    4.856        4.66         0.245
n10                          206    6.770        6.43         0.205
n28                          265    5.781        5.34         0.261
n8864                        227    6.283        5.90         0.175
n8854 (``axi_wdata[2]``)     210    7.232        6.88         0.202
n4251 to ``rearm`` D         94     0.878        0.32         0.348
n14907 to ``axi_rdata[2]`` D 105    3.469        2.9          0.249
flop to ``rearm`` (new)      577    none         6.0          above 0.3
flop to ``axi_rdata[2]``     273    none         13           above 0.11
ports to the flop (new)      210    none         6.5          above 0.2
============================ ====== ============ ============ ==============

For n4251 and n14907 the tap, the gate and the way back to the register add
up (0.16, 0.3 and 0.1 ns for ``rearm``). The ``rearm`` input is the one
tight path: the comparator's path ends there with 0.878 ns, so a fix at the
full radius (1.3 ns) would miss it, and the nearest group serves. No path
gets a hold cell. The new paths start at a flop clocked from the ``axi_clk``
tree and end on the same tree or on the ``core_clk`` tree, whose roots are
aligned, and every new path holds a gate and at least 87 um of wire, so
their hold slack at the fast corner is expected above the 0.11 ns of release
2.0's tightest path. No new wire is longer than 330 um from a size-1 driver.

After the change, the free spares still give every logic cell two groups of
each gate type within 450 um except the multiplexer (two within 571 um) and
the buffer (532 um), and
every ``axi_clk`` register two free ``axi_clk`` flops within 517 um. A later
change that needs a multiplexer or an ``axi_clk`` register near the register
file uses a farther group, a gate of another type, or the base layers. The
spare check reports these figures on the change's layout.

Budgets
~~~~~~~

The change's configuration holds cells added, removed, moved and resized to
0 and the nets rerouted to the plan's 38, keeps base layers, ports, pins,
pin order, outline and clock tree of release 2.0's final layout, and holds
TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged.

Trial routes
------------

The change's layout stage was written and tried before the plan was
committed. Four trial routes ran on plans that were not yet committed, and
each decided a rule of the plan script. They are listed here as the runs
that they were, and none of their figures is a release figure.

eco-t1 routed the changed nets with every other wire held as special wiring.
The router stopped before its first pass::

    [ERROR DRT-0073] No access point for spare_g53_mux2_1_0/X (sg13g2_mux2_1).

The open output of the spare multiplexer lay under a Metal2 wire of
``u_cordic._0591_``, since the router of release 2.0 did not keep open pins
clear. The plan now lists every net whose Metal1, Via1 or Metal2 wire lies
within 0.4 um of a used spare pin, and the stage routes those nets again
with the change.

eco-t2 then routed with 0 violations in 3 s and 35 changed nets. The
finishing stage found setup of +0.531 ns at the slow corner (the comparator
path into ``rearm``, +0.669 ns in release 2.0's flow report) and 8 limit
violations: the read decode n269 with a slew of 1.38 ns at seven pins, and
a fanout of 9 on ``u_regs._0714_``, whose net the patch tapped. The patch
derivation no longer taps a net at the fanout limit of 8.

eco-t3 routed plan-1, the plan committed in a3b6dc5, with 38 changed nets
and no violation. A trial sign-off run of it passed frozen (10 of 10
items), the timing checks and LVS, and failed ``design``, since the patched
design list held 13 bench runs and the command allows 12 (gi with seed 2
left the patched list). The finishing stage still listed 12 pins over the
flow's 0.8 ns slew target, the worst 1.26 ns.

The review of plan-1 (design review, REARM_OFF change) found that it tapped
a copy of the old read value ahead of two hold buffers (E1) and that three
legs of new wire from size-1 drivers ran past 330 um (E2). plan-2
(b540555) keeps a tapped net's own driver, refuses a spare only for a clock
wire over a used pin, and drives every leg over 330 um from a spare buffer.
Its budgets are those of plan-1: no cell added, removed, moved or resized,
and 38 nets rerouted.

eco-t4 routed plan-2 in the working build: 38 nets, 0 router violations,
setup +0.531 ns and hold +0.116 ns in the flow's extraction, and no pin over
the slew target or the fanout limit.

============ ======= ====== ============ =========== ======= ========== ================
run          plan    nets   router       setup slow  hold    limit      result
                            violations   (ns)        fast    violations
                                                     (ns)
============ ======= ====== ============ =========== ======= ========== ================
eco-t1       trial   n/a    stopped      n/a         n/a     n/a        DRT-0073 on an
                                                                        open spare output
eco-t2       trial   35     0            +0.531      +0.116  8          fanout 9, slew
                                                                        1.38 ns
eco-t3       plan-1  38     0            +0.531      +0.116  12         slew 1.26 ns
eco-t4       plan-2  38     0            +0.531      +0.116  0          clean
============ ======= ====== ============ =========== ======= ========== ================

Sign-off and release
--------------------

record-9 ran ``signoff run signoff/leopon_rxfe_rearm_off.toml -j 8
--record`` on eco-t4's layout, with the patched sources of that time (the
``rearm_off`` run in parts a to i) and plan-2::

    PASS  frozen       10 of 10 items passed, 152 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS leopon_rxfe_rearm_off: 31 passed; not applicable: rebuilt, levels, record

``frozen`` compared the change's final DEF with release 2.0's on base
layers, ports, pins, pin order, outline and clock tree, and TopVia1 to
TopMetal2: cells added, removed, moved and resized 0, and 37 nets rerouted
against the plan's 38: the router gave one displaced net
(``spare_g53_flop_core_scan``) exactly its old wires back. The faults check caught all four faults, ``eco_resized_cell``
with::

    fail base_layers: 2 changes: spare_g00_buf_4_0 (sg13g2_buf_4 gone from 24.48 22.68 R0),
    spare_g00_buf_4_0 (sg13g2_buf_8 new at 24.48 22.68 R0)

The worst setup path at the slow corner is the comparator's path into
``rearm`` through g1, +0.524 ns against +0.676 ns in release 2.0, as the
plan expected for that path (+0.32 ns by the costs, +0.531 ns in the flow's
extraction). Hold at the fast corner is +0.110 ns, release 2.0's own worst
path; every path through a changed net holds with at least 0.19 ns, and
the new flop's paths with 0.23 ns and more. No hold cell was added. The own
checks of the change ran in the same build (``make eco-equivalence
eco-checks eco-gate-bench-fault eco-check-macros eco-check-spares
eco-patch-fault eco-masks``): eqcheck proved the routed netlist equal to
the patched RTL (registers free, scan_en at 0), the scan shift passed
through all eight chains (648 and 649 flops, 138 in chain 7, 256 bits each),
the reset run passed on the RTL and the routed netlist, the gate-level
``rearm_off`` run passed in 28.7 s and failed on release 2.0's netlist,
and the spare check passed with the plan's nine spares connected and every
other spare tied and open. The masks that differ::

    placements in leopon_rxfe: 552035 before, 552068 after, 279 differ; cells of the kit among them: 0
    masks changed: 9 layers: Metal1.drawing Metal2.drawing Via1.drawing Via2.drawing Metal3.drawing
    Via3.drawing Metal4.drawing Via4.drawing Metal5.drawing

The placements that differ are vias, which the GDS holds as cells placed in
the top cell. After record-9 the ``rearm_off`` run gained parts j to m, a
change of the testbench alone.

============================== ====================== ======================
figure                         release 2.0            record-9
============================== ====================== ======================
setup, slow, func / shift      +0.676 / +1.080 ns     +0.524 / +1.080 ns
hold, fast, func / shift       +0.110 / +0.110 ns     +0.110 / +0.110 ns
power                          23.775 mW              23.778 mW
wire length                    2,647,955 um           2,650,073 um
vias                           336,358                336,391
DRC markers                    0                      0
nets rerouted                  n/a                    37
============================== ====================== ======================

release-10, ``make release THREADS=8`` in a fresh clone of 302b9a2 with an
empty build folder and an empty HOME, passed release 2.0's configuration
with the release bars (SIGNOFF PASS, 31 passed, record compared) on a final
DEF with release 2.0's MD5 sum, 1458acb4163b3fe7f85dce76dd789b9e. The
change's final DEF differed from record-9's (MD5 44daeaea78d97f91d47b20515007f313
against 0f76a664b0b23a755daee00a6f0cc380) in one gate::

    record-9    gate  g5  sg13g2_nor2_1  A=u_regs._0010_ B=u_regs._0028_
    release-10  gate  g5  sg13g2_nor2_1  A=u_regs._0028_ B=u_regs._0010_

The patch derivation walks Python sets, whose order follows the string hash
seed, which Python draws anew for each run, and takes the first form that it
proves, so the leaves' random values and the order of the forms moved. A
run with seed 0 gave an OR and a NOR on n76, n28 and n10, and one with seed
3 plan-2's patch exactly. release-10 was stopped during the change's sign-off, and the
build pins the seed to 3, which gives plan-2's patch, byte for byte the one
of record-9. Sorting the sets instead would have given a third, equally
proved form (an OR and a NOR with n58) and a new plan.

release-11, ``make release THREADS=8`` in a fresh clone of 9db883c beside
the locked files, with an empty build folder and an empty HOME, exited 0 in
74.5 minutes::

    SIGNOFF PASS leopon_rxfe: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS leopon_rxfe_rearm_off: 32 passed; not applicable: rebuilt, levels

Release 2.0's final DEF has the MD5 sum 1458acb4163b3fe7f85dce76dd789b9e and
the change's 0f76a664b0b23a755daee00a6f0cc380, both as in record-8 and
record-9, and both records compared within their bars. Every own check of
the two layouts passed, and the hand-off views, built from the change's
layout, passed their checks and their six faults; the spare map view marks
the nine used spares. The decap figures equal the committed ones. The
integration figures moved: the ``axi_clk`` flops arrive up to 4 ps later,
the core-to-axi hold slack at the fast corner is 0.210 ns against 0.207 ns,
and the root skew window is -0.210 to +0.237 ns. ``runs/integration_figures.txt`` is release-11's.

record-10 ran ``signoff run signoff/leopon_rxfe_rearm_off.toml -j 8
--record`` in release-11's build after the release run had passed::

    PASS  frozen       10 of 10 items passed, 155 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       4 of 4 items passed, 85 s
    SIGNOFF PASS leopon_rxfe_rearm_off: 31 passed; not applicable: rebuilt, levels, record

It renewed release 2.1's rows of ``runs/signoff.csv``, and the file that it
wrote was byte-identical to the committed one from record-9. Release 2.0's
rows stand from record-8; release-11 rebuilt that layout with the same DEF
and compared its figures with them. It took 36.5 minutes.

Not checked: the kit's extra DRC rules (the command leaves them out at this
size), metal density and current density, as in release 2.0.
