Sign-off at RTL freeze
======================

release-1 ran ``make signoff THREADS=8`` in a fresh clone of commit f507e85,
the commit that declares RTL freeze, with an empty build folder. Every stage
was rebuilt from synthesis to GDS, then the sign-off command ran every check
in both modes at the slow, typical and fast corners, and the project's own
checks followed. The run took about 45 minutes on 9 cores.

The command's lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  bench        15 of 15 items passed, 52 s
    PASS  placement    3 of 3 items passed, 64 s
    PASS  crossings    4 of 4 items passed, 65 s
    PASS  coverage     3 of 3 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 97 s
    PASS  parasitics   3 of 3 items passed, 102 s
    PASS  electrical   19 of 19 items passed, 102 s
    PASS  corners      12 of 12 items passed, 105 s
    PASS  slack        39 of 39 items passed, 105 s
    PASS  grid         7 of 7 items passed, 114 s
    PASS  antenna      1 of 1 items passed, 116 s
    PASS  exceptions   3 of 3 items passed, 190 s
    PASS  clocks       16 of 16 items passed, 190 s
    PASS  constrained  19 of 19 items passed, 191 s
    PASS  sdc          23 of 23 items passed, 196 s
    PASS  routing      6 of 6 items passed, 246 s
    PASS  lvs          12 of 12 items passed, 480 s
    PASS  power        4 of 4 items passed, 573 s
    PASS  ir           2 of 2 items passed, 677 s
    PASS  macros       15 of 15 items passed, 680 s
    PASS  rtl          7 of 7 items passed, 766 s
    PASS  gatesim      22 of 22 items passed, 832 s
    PASS  mutants      2 of 2 items passed, 979 s
    PASS  drc          3 of 3 items passed, 1243 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS leopon_rxfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` (left out of the lines above) had nothing to compare in the clone's
folder, which has no locked files beside it, and printed N/A. In the working checkout ``signoff lock`` passes (0 of 1
locked files missing or changed). ``frozen``, ``rebuilt``, ``levels`` and
``faults`` have nothing to judge in this configuration.

The project's own checks in the same run: 100 floorplan checks passed, the
macro release check passed on the set-up list, the synthesized, placed and
routed netlists, both DEFs and the GDS, the scan shift passed through all
eight chains, and the four-state reset simulation passed on the RTL and the
synthesized netlist.

The layout was the same as in clean-1: setup +0.512 ns at the slow corner,
hold +0.112 ns at the fast corner, 32,942 logic cells, 56.8 % utilization,
0.09 % static drop, 23.3 mW, no router violation and no DRC marker.
