Release 1.0 run
===============

release-2 ran ``make release THREADS=8`` in a fresh clone of commit a34ef33,
with the locked files beside it and an empty build folder (a link to an empty
scratch folder), and ``HOME`` set to an empty folder. Every stage was rebuilt
from synthesis to GDS; then the sign-off command ran every check with its
release bars (``--release``), in both modes at the slow, typical and fast
corners; then the project's own checks, the hand-off views, their checks and
the integration figures followed, all held to the same layout. The whole run
took 19 minutes on 8 threads and exited 0.

The command's lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  bench        15 of 15 items passed, 61 s
    PASS  crossings    4 of 4 items passed, 87 s
    PASS  antenna      1 of 1 items passed, 100 s
    PASS  placement    3 of 3 items passed, 115 s
    PASS  grid         7 of 7 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  coverage     3 of 3 items passed, 142 s
    PASS  parasitics   3 of 3 items passed, 182 s
    PASS  electrical   19 of 19 items passed, 182 s
    PASS  corners      12 of 12 items passed, 182 s
    PASS  slack        39 of 39 items passed, 183 s
    PASS  routing      6 of 6 items passed, 289 s
    PASS  constrained  19 of 19 items passed, 564 s
    PASS  clocks       16 of 16 items passed, 564 s
    PASS  exceptions   3 of 3 items passed, 564 s
    PASS  sdc          23 of 23 items passed, 564 s
    PASS  lvs          12 of 12 items passed, 606 s
    PASS  drc          3 of 3 items passed, 615 s
    PASS  power        4 of 4 items passed, 616 s
    PASS  macros       15 of 15 items passed, 630 s
    PASS  ir           2 of 2 items passed, 758 s
    PASS  rtl          7 of 7 items passed, 844 s
    PASS  gatesim      22 of 22 items passed, 858 s
    PASS  mutants      2 of 2 items passed, 914 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 25 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS leopon_rxfe: 31 passed; not applicable: frozen, rebuilt, levels

The project's own checks in the same run: 100 floorplan checks passed, the
macro release check passed on the set-up list, the synthesized, placed and
routed netlists, both DEFs and the GDS, the scan shift passed through all
eight chains, and the four-state reset simulation passed on the RTL and the
synthesized netlist. ``make views`` built all eleven views and each of their
checks passed (layout, three corners, two modes); ``make views-fault`` saw
the checks fail on each of its four bad views. ``make integration-figures``
wrote ``runs/integration_figures.txt``, and ``make integration-figures-fault``
saw the summary refuse both of its bad inputs.

Items worth reading in the report:

* ``faults``: ``withdrawn_macro`` -- the command exited with 2 and printed
  ``macros.txt lists RM_IHPSG13_1P_1024x64_c2_bm_bist``; ``slow_restore`` --
  caught by the bench run ``test=workload,seed=1``, which printed
  ``restore_latency_bank0_cycles 8`` and ``restore_latency_bank1_cycles 8``
  and failed on both banks.
* ``goals``: 6 of 6, among them the locked outline
  (``die_area_um2`` 3,599,582.7 um2, within 3,599,000 to 3,599,583) and the
  restore latency, 4 cycles in each bank (at most 7).
* ``record``: 19 of 19 figures within 2 % of ``runs/signoff.csv``.
* ``drc``: the command notes that the kit's extra rules were not run (a
  release of over 10,000 cells) and that density was not checked.
* ``rtl``: the command notes that 600 of 16,792 compare points rest on
  20,000 random cycles rather than a proof.
* ``mutants``: survivor 93 (control), the look-back's clear of the per-slot
  read count, as in every earlier run.

The layout is the one of release-1: its final DEF has the same SHA-256 as
the working checkout's, and the routed picture came out byte for byte the
same. Figures: setup +0.512 ns (slow, func) and +1.267 ns (slow, shift);
hold +0.112 ns (fast) and +0.335 ns (slow); 32,942 logic cells (34,932
synthesized, 45,695 placed with buffers, taps and fill); 56.8 % utilization;
IR drop 1.09 mV (0.09 %); 23.28 mW; 0 DRC markers; clock skew 0.197 ns, port
skew 0.090 ns; lines 99.4 %, branches 98.0 %; mutants 100 % and 95 %.

Recording run
-------------

The command refuses ``--record`` at a release, since a release compares its
figures with the record. record-2 therefore ran ``make signoff THREADS=8
RECORD=1`` right after release-2, in the same clone and on the same build
(no stage was rebuilt), and ended in SIGNOFF PASS with 30 checks passed and
``record`` writing 17 figures to ``runs/signoff.csv`` instead of comparing
them. The file it wrote equals the committed one byte for byte, so the record
is renewed from release-2's build without a change. Not being a release,
record-2 also ran the kit's extra DRC rules, which passed with no marker
(``drc`` 3 of 3, 1,365 s); density was not checked.

Repeat on the records commit
----------------------------

release-3 repeated ``make release THREADS=8`` in another fresh clone, of
commit 338cedb, which adds these records to a34ef33 and changes no source,
with the locked files beside it and an empty build folder. It ended in
SIGNOFF PASS with the release bars, 31 checks passed, frozen, rebuilt and
levels not applicable, both faults caught, and every own check, view, view
check and integration figure passed (exit 0, 17 minutes). The final DEF had
the same SHA-256 as in release-2, and the integration figures were equal to
``runs/integration_figures.txt`` line for line.
