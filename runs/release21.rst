Release 2.1 runs
================

Release 2.1 adds ``CTRL.REARM_OFF`` to release 2.0's routed layout as a
metal-only change built from the spare cells (specification, REARM_OFF
ECO). This record covers the runs that decided the method and the plan, and
the sign-off and release runs. Every run used 8 threads and the working
build of release 2.0 (final DEF MD5 1458acb4163b3fe7f85dce76dd789b9e) unless
it says otherwise.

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
