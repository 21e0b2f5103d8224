Release 1.1 runs
================

Release 1.1 puts decap cells into the block, writes each corner's SPEF view
at that corner's capacitance and derives the flow's sizes and margins in the
specification. The RTL, the testbench and the outline are those of release
1.0.

Decap cells
-----------

The filler step of the detailed-route stage, and the one after the ECO's
repair, now takes ``sg13g2_decap_8`` and ``sg13g2_decap_4`` first and plain
fill only for gaps of one to three sites. The router then sees the decap
cells' Metal1 before it routes, and every signal stays on Metal2 to Metal5.
The kit's DRC found no marker on the result, M1.b included, with its extra
rules as well (decap-2)::

    7_route: sg13g2_decap_8 96997, sg13g2_decap_4 8329, sg13g2_fill_2 9691, sg13g2_fill_1 10520, 1346642 um2
    eco: sg13g2_decap_8 96120, sg13g2_decap_4 8272, sg13g2_fill_2 9874, sg13g2_fill_1 10691, 1336064 um2
    PASS  drc          3 of 3 items passed, 2234 s

decap-1 was the first such layout, built from release 1.0's scripts with
only the fill list changed. Its sign-off run read +0.5117 ns of setup at the
slow corner and +0.1120 ns (fast) and +0.3351 ns (slow) of hold, release
1.0's figures within 0.1 ps, so the decap cells alone moved no slack. The
run was stopped in the DRC step, because the flow's extraction changed
before it ended (below), and its layout was not used again.

The router's own check in sign-off takes longer with the decap cells' Metal1
in place: ``routing`` passed after 963 s in decap-2 against 289 s in
release-2.

Parasitics views at their corners
---------------------------------

Release 1.0's three SPEF views were one nominal extraction, so flat timing
of the slow view gave +0.552 ns of setup against sign-off's +0.512 ns. The
first fix scaled the capacitance of the router's own extraction by 1.12 and
0.88 (views-1, on decap-1's layout). It missed by far: +0.427 ns at the
slow corner against the +0.512 ns that sign-off read on the same layout.
Two causes were found:

* The router's extractor gives 3.4 % more capacitance than the extractor that
  sign-off runs, with the same rules, on the same layout: 392.1 pF against
  379.2 pF over all nets at the typical corner.
* The platform's RC script sets each via's resistance in kilohm
  (``set_layer_rc -via Via1 -resistance 2.0E-3``), which the database then
  holds as 0.002 ohm a cut against the technology LEF's 20 ohm. Every stage
  database carried that value on, so the views and the flow's own
  extractions saw almost no via resistance.

The views now come from OpenROAD's extractor, in a session of their own for
each corner, on a DEF copy of the routed layout, with the LEF's cut
resistance and ``adjust_rc`` by the corner's factor. The totals stand at
exactly 1.12 and 0.88 times the typical file's (424.9, 379.4 and 333.9 pF),
and flat timing of the views equals sign-off's:

====== ===== ===================== ===================== =====================
corner mode  views, release 1.0    views, release 1.1    sign-off, decap-2
====== ===== ===================== ===================== =====================
slow   func  +0.552 / +0.335       +0.510 / +0.331       +0.5101 / +0.3311
slow   shift +1.473 / +0.335       +1.267 / +0.331       +1.2668 / +0.3311
fast   func  +2.098 / +0.113       +2.102 / +0.112       +2.1021 / +0.1120
fast   shift +5.551 / +0.113       +5.576 / +0.112       +5.5759 / +0.1120
====== ===== ===================== ===================== =====================

(setup / hold in ns). The view check now sums each SPEF's capacitance and
fails unless the slow and fast files stand at their factor of the typical
one; ``make views-fault`` shows it failing on the typical file at all three
corners::

    FAIL leopon_rxfe_slow.spef capacitance 1.0000 times the typical view's, for a corner factor of 1.12
    FAIL leopon_rxfe_fast.spef capacitance 1.0000 times the typical view's, for a corner factor of 0.88

The flow's own extraction, which decides the ECO's hold repair, keeps the
router's extractor but now sets the LEF's cut resistance first. On the
routed layout this moved the flow's worst hold at the slow corner from
-0.066 to -0.015 ns before the ECO, and the ECO's result from +0.335 to
+0.319 ns in the flow. At sign-off, from decap-1 to decap-2, setup at the
slow corner moved from +0.5117 to +0.5101 ns and hold from +0.3351 to
+0.3311 ns, and hold at the fast corner did not move.

Static drop
-----------

The worst static drop on ``VDD`` rose from 1.09 mV (release-2) to 2.38 mV
(decap-2), at the same place: ``clkbuf_4_0_0_core_clk`` at the open end of
a 58 um rail between the LTF macros. The cells on that rail and their power
are the same in both runs (41.4 uW), and so is the grid. Along the rail,
sign-off's voltage file reads::

    x (um)    997    1018   1033   1038   1058
    release-2 1.091  1.073  0.999  0.719  0.636   mV below VDD
    decap-2   2.376  2.348  2.251  0.647  0.599

The 1.6 mV step between x = 1033 and 1038 um in decap-2 is about 18 ohm for
the 90 uA on that rail, where 5 um of rail have 1.5 ohm. The only change
there is that decap cells stand in place of fill cells, whose ``VDD`` pin
shapes reach into the cell from the rail. The cause was not found. The drop
is 0.20 % against the 3 % limit.

Results
-------

=============================== ====================== ======================
figure                          release-2 (1.0)        decap-2 (1.1)
=============================== ====================== ======================
decap cells                     none                   104,392, 1.28 mm2
plain fill                      1.34 mm2               0.055 mm2
power (workload, typical)       23.28 mW               23.37 mW
leakage in that power           0.012 mW               0.091 mW
static IR drop, VDD / VSS       1.09 / 0.55 mV         2.38 / 0.64 mV
setup, slow, func / shift       +0.512 / +1.267 ns     +0.510 / +1.267 ns
hold, fast / slow               +0.112 / +0.335 ns     +0.112 / +0.331 ns
DRC markers                     0                      0 (extra rules too)
routed wire length              2,563,017 um           2,564,238 um
vias                            329,063                329,297
cell area, utilization          679,248 um2, 56.84 %   679,622 um2, 56.85 %
clock skew, port skew           0.197, 0.090 ns        0.198, 0.090 ns
=============================== ====================== ======================

decap-2 ran ``signoff run`` without ``--release`` on the working build of
commit 5072352, with the documents and the comments of ``flow/settings.tcl``
of release 1.1 not yet committed. It ended in SIGNOFF PASS, 31 passed (lock
and faults among them; frozen, rebuilt and levels N/A), in 39 minutes on 8
threads, 37 of them until DRC with the kit's extra rules had passed.

Release run
-----------

release-4 ran ``make release THREADS=8`` in a fresh clone of commit 10efc67,
with the locked files beside it, an empty build folder and ``HOME`` set to an
empty folder. Every stage was rebuilt from synthesis to GDS, and the final
DEF was byte-identical to decap-2's. The whole run took 29 minutes on 8
threads and exited 0. The command's lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  placement    3 of 3 items passed, 64 s
    PASS  bench        15 of 15 items passed, 74 s
    PASS  antenna      1 of 1 items passed, 88 s
    PASS  crossings    4 of 4 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  grid         7 of 7 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 157 s
    PASS  parasitics   3 of 3 items passed, 181 s
    PASS  electrical   19 of 19 items passed, 181 s
    PASS  slack        39 of 39 items passed, 183 s
    PASS  corners      12 of 12 items passed, 183 s
    PASS  constrained  19 of 19 items passed, 381 s
    PASS  clocks       16 of 16 items passed, 381 s
    PASS  exceptions   3 of 3 items passed, 381 s
    PASS  sdc          23 of 23 items passed, 382 s
    PASS  lvs          12 of 12 items passed, 603 s
    PASS  power        4 of 4 items passed, 616 s
    PASS  drc          3 of 3 items passed, 836 s
    PASS  rtl          7 of 7 items passed, 920 s
    PASS  ir           2 of 2 items passed, 994 s
    PASS  macros       15 of 15 items passed, 994 s
    PASS  routing      6 of 6 items passed, 1181 s
    PASS  gatesim      22 of 22 items passed, 1289 s
    PASS  mutants      2 of 2 items passed, 1388 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 32 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS leopon_rxfe: 31 passed; not applicable: frozen, rebuilt, levels

The figures that it printed equal decap-2's (setup 0.51014 ns, hold
0.11199 ns, 23.372 mW, wire 2.5642e+06 um). The project's own checks passed
in the same run: 100 floorplan checks, the macro release check on every
netlist, both DEFs and the GDS, the scan shift through all eight chains and
the four-state reset simulation. ``make views`` built all eleven views and
every check passed; ``make views-fault`` saw the checks fail on each of its
five bad views. ``make integration-figures`` and ``make decap-figures``
wrote ``runs/integration_figures.txt`` and ``runs/decap_figures.txt``, and
both fault targets saw their scripts refuse the bad inputs. The routed
picture that the run drew was byte-identical to the committed one.

Recording run
-------------

record-4 ran ``make signoff RECORD=1 THREADS=8`` in release-4's clone and
build, so no stage was rebuilt. Without the release bars the command ran
the kit's extra DRC rules as well, and found no marker::

    PASS  drc          3 of 3 items passed, 1869 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS leopon_rxfe: 30 passed; not applicable: frozen, rebuilt, levels, record

It took 32 minutes on 8 threads, and the project's own checks passed again.
Its report equals decap-2's in every figure but the RTL simulation time.
release-4's own report folder was emptied by this run, so the figures of the
README beyond release-4's printed summary come from record-4's report.
``runs/signoff.csv`` changed in four figures:

==================== ============ ============
figure               release 1.0  release 1.1
==================== ============ ============
cell_area_um2        679,248      679,622
power_mw             23.2785      23.372
setup_slack_ns       0.511573     0.510144
wire_length_um       2.56302e+06  2.56424e+06
==================== ============ ============

Not checked: metal density, current density, dynamic supply noise (the
decap amount rests on the charge bound of the specification), and the decap
capacitance itself, which is an estimate from the kit's cell netlists.
