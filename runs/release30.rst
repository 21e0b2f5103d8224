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

Clock stage trials
------------------

The clock stage of layout-1 logs that the builder joins far cells in pairs
once a tree is deep, and that ``core_clk`` reaches a gate 1.5 ns before its
last register. The stage alone was run again on layout-1's placement with
one change at a time, each with its repair at the stage (4 or 3 threads,
about 40 s each). Levels and buffers are counted from the port to the flop
clock pins, the latency and skew are the builder's estimate at the slow
corner, and the hold ends are those under 0.1 ns at the fast corner before
repair:

================================ ========== ============ ======= ====== =========
change                           levels     latency (ns) skew    hold   setup
                                 (mean)                  (ps)    ends   repaired
================================ ========== ============ ======= ====== =========
none (layout-1)                  17 to 20   2.66 - 2.78  124     690    +0.726
                                 (18.4)
gate copies allowed              17 to 20   2.66 - 2.78  124     690    +0.726
gates marked as leaves           18 to 21   3.18 - 3.35  169     887    +0.674
no insertion delay counted       15 to 28   2.31 - 4.26  1,954   1,616  +0.047
``sg13g2_buf_16`` trunk          15 to 19   2.16 - 2.36  199     695    +0.668
trunk cells up to 450 um,        12 to 14   1.97 - 2.18  209     545    +0.665
``sg13g2_buf_16``
trunk cells up to 600 um         8 to 10    1.65 - 1.80  155     504    +0.754
                                 (9.0)
600 um, ``sg13g2_buf_16``        9 to 12    1.80 - 2.01  201     802    +0.386
trunk cells up to 800 um         7 to 10    1.81 - 1.96  146     840    +0.837
trunk cells up to 1,000 um       8 to 9     1.94 - 2.13  193     531    +0.803
================================ ========== ============ ======= ====== =========

The bound of 600 um gives the fewest levels and the shortest latency with
the fewest hold ends, and longer bounds give no more. It was taken
alone.

Hold repair on the routed database
----------------------------------

A first full layout with the 600 um bound and a ``sg13g2_buf_16`` trunk
still had 2,881 hold cells, 1,628 of them from the repair on the routed
database, which had found 80 ends under the 0.1 ns margin. The repair was
run again alone on that database, with the stage's own steps and the
extracted parasitics, counting the ends under the margin after each step.
No step before the hold repair moved the count (80: 12 macro inputs, 19
register paths, 37 outputs, 12 scan paths). The hold repair added 1,628
cells and left the worst end at +0.114 ns; the layout tool's option to mend
only the ends under the margin added 68 and left the worst at +0.100 ns. The
repair had been padding ends that already held by more than the margin
(run log excerpt)::

    [INFO RSZ-0046] Found 80 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |   0.060 | ...
        final |     174 |    1628 |            0 |    +0.6% |   0.114 | ...

The option is given to every hold repair of the flow through a hook.

Trial layouts
-------------

Full layouts in a trial build from the sources of 51e31cc with the changes
listed, each row from the second on adding to the one above it, all with the
600 um bound (6 or 8 threads, about 40 s from placement to GDS each):

========================================= ======== ========= ======== =======
trial                                     hold     setup,    hold,    macro
                                          cells    slow      fast     class
========================================= ======== ========= ======== =======
``sg13g2_buf_16`` trunk, repair as before 2,881    +0.737    +0.114   n/a
hold repair mends misses at the routed    877      +0.702    +0.100   n/a
database only
hold repair mends misses at every stage   818      +0.766    +0.098   n/a
and each macro on its own gate, tapped    786      +0.742    +0.100   15
early (RTL of a984c1f)
and one balance delay cell for axi_clk    781      +0.646    +0.100   19
========================================= ======== ========= ======== =======

The last is layout-2's flow. The hold cells of the last two are counted by
``make hold-causes``, the others from the stage logs. The early macro taps
cut the SRAM input class from about 800 cells to 15 to 19; scan paths (456
to 470) and register paths (177 to 180) remain the largest classes. With
the eight balance buffers of the earlier flow ``axi_clk`` had 14 to 15
levels; the one delay cell gives 7 to 8.

layout-2
--------

The sources of 7c0e795 (RTL of a984c1f, flow of 7c0e795) in the working
build, ``make gds THREADS=8``: synthesis to GDS in 41 s, 31,589 synthesized
cells (488,448 um2, 4,616 flops), 0 router violations, 1 global-route edge
over capacity after repair. Its final DEF (MD5 eb2f94f7e23a71ac45ffe5237c0bbfd9)
equals that of trial 4, built with 6 threads in the trial build. The full
``make signoff`` (48 minutes) passed every check but the record, since
``runs/signoff.csv`` still held release 2.1's figures (power 12.28 against
23.77 mW, cell area 658,103 against 697,366 um2, 31,580 against 34,963
synthesized cells, 2,425,031 against 2,647,955 um of wire), and every own
check passed. Its worst hold end at the fast corner is the input
``dfe_i[9]`` into ``u_dfe_if.pin_i[9]`` at +0.067 ns, where the flow reads
+0.100 ns: the repair now stops at the margin, and sign-off's port timing
reads about 0.03 ns less there than the flow's.

``make clock-tree`` and ``make hold-causes`` on its views: ``core_clk``
flops at 8 to 11 levels (9.57 mean), 1.767 to 2.257 ns at the slow corner
(2.039 mean), 989 buffers, 110 gates tapping at levels 1 to 8, SRAM clock
pins at 0.849 to 1.613 ns; ``axi_clk`` flops at 7 to 8 levels, 1.943 ns
mean, 38 buffers with the one balance cell; 781 hold cells (SRAM inputs 19,
scan 470, register 180, outputs 58, inputs 54). ``make power-groups
POWER_TOOL=openroad`` reads 12.22 mW (flops 5.31, clock buffers 3.16,
gates 0.28, hold cells 0.16, other logic 2.94, SRAMs 0.29, the rest
0.08 mW), and release 2.1's layout with its own workload activity 23.72 mW
in the same script.

record-11
---------

``make signoff RECORD=1 THREADS=8`` in the working build at f7da03f (the
layout of layout-2, unchanged; gate proof among the own checks and
``gate_enable_dropped`` among the planted faults): SIGNOFF PASS, 30 passed,
in 48 minutes, then every own check passed (floorplan, spares, macro
release, scan shift, reset run on the routed netlist, gate-level bench,
gate proof 12 of 12). It renewed ``runs/signoff.csv``, from which release
2.1's rows had been taken out with its configuration. Excerpt::

    PASS  slack        39 of 39 items passed, 168 s
    PASS  power        4 of 4 items passed, 734 s
    PASS  drc          3 of 3 items passed, 1983 s
    PASS  mutants      2 of 2 items passed, 2198 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       5 of 5 items passed, 412 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS leopon_rxfe: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: ... cell_area_um2=6.581e+05 wire_length_um=2.425e+06 power_mw=12.28
      period_ns=8.474 setup_slack_ns=0.78006 hold_slack_ns=0.067411 ...

Mutants: 27 of 30 caught (90 %), control 20 of 20; coverage 99.54 % of
lines and 97.92 % of branches. ``make gate-lockstep`` in the same build:
16 runs with 0 port and 0 register mismatches, and the target fails because
the CORDIC's discard of a queued request is not reached in any run.

release-12
----------

``make release THREADS=8`` in a fresh clone of 258561d (release 3.0) at
``/work``, beside the locked files, with an empty build folder and an
empty HOME, while CI ran on the same commit: exit 0 in 65.6 minutes
(3,935 s). SIGNOFF PASS with ``--release``: 31 passed, the record among
them (19 of 19 figures within their bounds of record-11's), faults 5 of 5;
frozen, rebuilt and levels not applicable. Every own check passed (100
floorplan checks, 78 spare checks twice, macro release, scan shift, reset
run, gate-level bench, gate proof 12 of 12), the views and their checks
at every corner and mode, the six bad views, and the integration and decap
figures with their bad inputs. The final DEF's MD5,
eb2f94f7e23a71ac45ffe5237c0bbfd9, equals record-11's and layout-2's; the
integration and decap figures equal the committed files byte for byte; no
committed file changed in the clone. The GDS differs from the working
build's in its MD5 only through the stream's time stamps. Excerpt::

    PASS  faults       5 of 5 items passed, 759 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS leopon_rxfe: 31 passed; not applicable: frozen, rebuilt, levels
    figures: ... cell_area_um2=6.581e+05 wire_length_um=2.425e+06 power_mw=12.28
      period_ns=8.474 setup_slack_ns=0.78006 hold_slack_ns=0.067411 ...

CI (``.ci/run`` in another fresh clone of 258561d, empty HOME) passed in
383 s.

record-12
---------

``make signoff RECORD=1 THREADS=8`` in release-12's build after the release
passed, with an empty HOME: SIGNOFF PASS, 30 passed (record not applicable
in a recording run), every own check passed, gate proof 12 of 12, in 54.9
minutes. The ``runs/signoff.csv`` that it wrote is byte-identical to the
committed one from record-11, so the clone's tree stayed clean.

Excerpt of record-12::

    PASS  slack        39 of 39 items passed, 326 s
    PASS  power        4 of 4 items passed, 1446 s
    PASS  drc          3 of 3 items passed, 2115 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       5 of 5 items passed, 456 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS leopon_rxfe: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: ... cell_area_um2=6.581e+05 wire_length_um=2.425e+06 power_mw=12.28
      period_ns=8.474 setup_slack_ns=0.78006 hold_slack_ns=0.067411 ...

The routed picture of the release layout is ``runs/leopon_rxfe_route.png``
(layout-2, whose DEF release-12 and record-12 rebuilt exactly).
