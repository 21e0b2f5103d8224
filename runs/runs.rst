Runs
====

Every layout run that decided something, in order, with ``LANES`` = 3. The
runs up to grt-d ran on the RTL of 65c2460, route-1 on that of 61898ba,
route-2 to record-6 on that of 8d51568 (34,941 synthesized cells against
35,037), and fold-1 onwards on release 2.0's (34,972). The flow changes that each run tested, named in the state column,
were not yet committed. Setup is the worst slack at the slow corner and
hold the worst at the fast corner, both in ns; TNS is setup's at the slow
corner. Figures come from the flow's own reports unless the stage is
sign-off. Overflow counts global-route edges over their adjusted capacity,
and DRC the router's violations or, at sign-off, the DRC deck's markers.

=========== =============================== ================ ======== ======== ======== ========== ============ =====================
run         state                           stage reached    setup    TNS      hold     overflow   DRC          area
=========== =============================== ================ ======== ======== ======== ========== ============ =====================
place-1     rebuild at LANES = 3            placement        -0.413   -3.435   n/a      n/a        n/a          582,312 um2, 54.05 %
place-2     run-time copy of the 512x64     placement        +0.286   0.000    n/a      n/a        n/a          54.05 % before repair
            Liberty (DOUT limit in pF)
cts-a       tree: 100 um, 84 ps slew aim    clock tree       n/a      n/a      n/a      n/a        n/a          core_clk 30 levels,
                                            (stopped)                                                           3.9 ns
cts-b       tree: 300 um, 0.2 ns, roots     clock tree       +0.781   0.000    +0.100   n/a        n/a          806 hold buffers
            balanced
grt-a       adjustments 0.65/0.5/0.15/0.15  global route     n/a      n/a      n/a      302 edges  n/a
            (Metal2 to Metal5)              (stopped)
grt-b       0.65/0.35/0.15/0.1              global route     n/a      n/a      n/a      83 edges   n/a
grt-c       0.55/0.25/0.15/0.05             global route     n/a      n/a      n/a      10 edges   n/a
grt-d       0.45/0.25/0.15/0.05             global route     n/a      n/a      n/a      3 edges    n/a
route-1     up to 5 edges left to the       sign-off         +0.783   0.000    -0.013   4 edges    0 router,    669,994 um2, 56.6 %
            detailed router                                                                        1 deck
route-2     port buffers, ECO to the hold   ECO              +0.565   0.000    +0.113   1 edge     0 router     n/a
            margin (tree skews on purpose)
route-3     no skew on purpose              ECO              +0.510   0.000    +0.112   0 edges    0 router     n/a
signoff-2   route-3 settings, signal        sign-off         +0.512   0.000    +0.112   0 edges    0 router,    679,248 um2, 56.8 %
            routing off Metal1, AXI ports                                                          0 deck
            allowed
record-1    signoff-2's layout, recorded    sign-off         +0.512   0.000    +0.112   0 edges    0, 0         679,248 um2, 56.8 %
            (``--record``)
clean-1     copy of the tree at a06541d     sign-off (PASS)  +0.512   0.000    +0.112   0 edges    0, 0         679,248 um2, 56.8 %
            with this change, empty build
release-1   clone of f507e85 at RTL         sign-off (PASS)  +0.512   0.000    +0.112   0 edges    0, 0         679,248 um2, 56.8 %
            freeze, empty build
release-2   clone of a34ef33 beside the      release (PASS)   +0.512   0.000    +0.112   0 edges    0, 0         679,248 um2, 56.8 %
            locked files, empty build,
            ``make release``
record-2    release-2's build, ``make       sign-off (PASS)  +0.512   0.000    +0.112   0 edges    0, 0         679,248 um2, 56.8 %
            signoff RECORD=1``
release-3   clone of 338cedb (the records   release (PASS)   +0.512   0.000    +0.112   0 edges    0, 0         679,248 um2, 56.8 %
            of release-2) beside the locked
            files, empty build
decap-1     decap cells before the          sign-off         +0.512   0.000    +0.112   0 edges    0 router     n/a
            detailed route (stopped in DRC)
decap-2     decap-1 with the LEF's cut      sign-off (PASS)  +0.510   0.000    +0.112   0 edges    0, 0 (extra  679,622 um2, 56.9 %
            resistance in the flow's                                                               rules too)
            extraction, no ``--release``
release-4   clone of 10efc67 (release       release (PASS)   +0.510   0.000    +0.112   0 edges    0, 0         679,622 um2, 56.9 %
            1.1) beside the locked files,
            empty build
record-4    release-4's build, ``make       sign-off (PASS)  +0.510   0.000    +0.112   0 edges    0, 0 (extra  679,622 um2, 56.9 %
            signoff RECORD=1``                                                                     rules too)
eco-dev     rearm ECO script on the draft   ECO (routed)     +0.28    0.000    +0.092   n/a        0 router     n/a
            and final RTL, working build                     to +0.48          to
            (several, before the budgets)                                      +0.113
record-5    ECO configuration, working      sign-off (PASS)  +0.477   0.000    +0.112   n/a        0            679,816 um2, 56.9 %
            build of 398924c, ``--record``
rel-eco-1   the same with ``--release``     sign-off (PASS)  +0.477   0.000    +0.112   n/a        0            679,816 um2
views-5     hand-off views of the ECO's     views (PASS)     +0.477   n/a      +0.112   n/a        n/a          n/a
            layout, same build
release-5   clone of 46c8379, ``make        stopped at the   n/a      n/a      n/a      n/a        n/a          n/a
            release``                       sign-off rule
release-6   clone of 8e1164b beside the      release (PASS)   +0.477   0.000    +0.112   n/a        0            679,816 um2, 56.9 %
            locked files, empty build,
            ``make release``
release-7   clone of 4e6898a (make's        release (PASS)   +0.477   0.000    +0.112   n/a        0            679,816 um2, 56.9 %
            overridden-rule warnings gone)
release-8   clone of b17bba9 (release       release (PASS)   +0.477   0.000    +0.112   n/a        0            679,816 um2, 56.9 %
            1.2, bench with ends inside a
            window), empty build
record-6    release-8's build, ``make       sign-off (PASS)  +0.477   0.000    +0.112   n/a        0 (extra     679,816 um2, 56.9 %
            signoff RECORD=1``                                                                     rules too)
fold-1      release 2.0 RTL (rearm folded   ECO              +0.413   0.000    +0.113   n/a        0 router     n/a
            in), fixed outline, no spares
spares-1    groups after the first global   detailed route   +0.405   0.000    +0.076   n/a        0 router     48 groups; spare
            placement, radius 400 um                                                                            check failed (446.6)
spares-2    port pins counted as logic      placement        n/a      n/a      n/a      n/a        n/a          50 groups; check
                                                                                                                failed (419.7)
spares-3    spares and stitch after the     placement        n/a      n/a      n/a      n/a        n/a          60 groups; check
            timing-driven placement                                                                             failed (401.3)
spares-4    radius 400 um less a 10 um      placement        n/a      n/a      n/a      n/a        n/a          no free place for a
            margin                          (stopped)                                                           group in reach
spares-5    radius 450 um less 20 um        ECO; partial     +0.765   0.000    +0.114   1 edge     0 router     51 groups, 846 cells,
                                            sign-off                                                            56.00 % placed
spares-6    two groups in reach, larger     ECO              +0.669   0.000    +0.116   1 edge     0 router     59 groups, 1,250
            mix, flops on the domain's                                                                          cells, 56.10 % placed
            reset
record-7    spares-6 at ab33a11, ``make     sign-off (PASS)  +0.676   0.000    +0.110   1 edge     0 (extra     697,366 um2, 57.4 %
            signoff RECORD=1``                                                                     rules too)
release-9   clone of 98fdab1 (release       release (PASS)   +0.676   0.000    +0.110   1 edge     0            697,366 um2, 57.4 %
            2.0) beside the locked files,
            empty build
record-8    release-9's build, ``make       sign-off (PASS)  +0.676   0.000    +0.110   1 edge     0 (extra     697,366 um2, 57.4 %
            signoff RECORD=1``                                                                     rules too)
eco-t1      release 2.1 change, trial plan  change's route   n/a      n/a      n/a      n/a        stopped      DRT-0073, open spare
                                            (stopped)                                                           output under a wire
eco-t2      trial plan, nets over used      change's route   +0.531   0.000    +0.116   n/a        0 router     35 nets, fanout 9,
            pins rerouted                                                                                       slew 1.38 ns
eco-t3      plan-1 (a3b6dc5)                change's route;  +0.531   0.000    +0.116   n/a        0 router     38 nets, 12 pins over
                                            partial sign-off                                                    0.8 ns slew
eco-t4      plan-2 (b540555)                change's route   +0.531   0.000    +0.116   n/a        0 router     38 nets, no limit
                                                                                                                violation
record-9    eco-t4's layout, release 2.1's  sign-off (PASS)  +0.524   0.000    +0.110   n/a        0            37 nets rerouted, no
            configuration, ``--record``                                                                         cell changed
release-10  clone of 302b9a2                release, stopped +0.676   0.000    +0.110   1 edge     0            change's DEF differed
                                            during the                                                          from record-9's
                                            change's
                                            sign-off
release-11  clone of 9db883c (release       release (PASS)   +0.524   0.000    +0.110   1 edge     0            both configurations;
            2.1) beside the locked files,                                                                       DEFs equal record-8's
            empty build                                                                                         and record-9's
record-10   release-11's build, release     sign-off (PASS)  +0.524   0.000    +0.110   n/a        0            37 nets rerouted, no
            2.1's configuration,                                                                                cell changed
            ``--record``
layout-1    gated RTL of 6ed1362 on         GDS              +0.827   0.000    +0.112   1 edge     0 router     487,710 um2 synth.,
            release 2.1's flow                                                                                  14.53 mW (sign-off)
cts-t       layout-1's placement, clock     clock stage      +0.754   0.000    +0.100   n/a        n/a          600 um bound: 8 to 10
            stage alone, ten settings       and repair       (600 um)                                           levels, 504 hold ends
trial-1..4  600 um bound, hold repair,      GDS              +0.646   0.000    +0.100   0 to 2     0 router     hold cells 2,881 to
            macro gates, balance cell       (trial build)    to                         edges                   781
                                                             +0.766
layout-2    7c0e795 (a984c1f's RTL), the    GDS; sign-off    +0.780   0.000    +0.067   1 edge     0            12.28 mW, 781 hold
            working build                   (FAIL: record                                                       cells, 8 to 11 levels
                                            only)
record-11   layout-2's build, f7da03f,      sign-off (PASS)  +0.780   0.000    +0.067   1 edge     0            renewed signoff.csv;
            ``make signoff RECORD=1``                                                                           own checks passed
release-12  clone of 258561d (release       release (PASS)   +0.780   0.000    +0.067   1 edge     0            658,103 um2, 12.28 mW;
            3.0) beside the locked files,                                                                       DEF equals record-11's
            empty build
record-12   release-12's build, ``make      sign-off (PASS)  +0.780   0.000    +0.067   1 edge     0            signoff.csv equal to
            signoff RECORD=1``                                                                                  record-11's
base-1      base after the configuration    GDS              +0.780   0.000    +0.067   1 edge     0            DEF MD5 eb2f94f7,
            switch, working build                                                                               release 3.0's
trial-d1    derivative floorplan, stand-in  clock stage      n/a      n/a      n/a      n/a        n/a          no DOUT gate found
            RTL (not committed)             (stopped)                                                           through buffers
trial-d2    the same, clock stage following GDS              +0.867   0.000    +0.101   0 edges    0 router     flow figures only
            buffers from DOUT pins
layout-d1   derivative RTL as first         GDS              +0.845   0.000    +0.101   0 edges    0 router     493,056 um2 synth.,
            written, estimated outline                                                                          54.18 %
record-13   derivative, frozen RTL and      sign-off (PASS)  +0.857   0.000    +0.094   0 edges    0            12.38 mW, 2,669,389
            outline, ``make signoff                                                                             um2 die, 378 hold
            CONFIG=1p RECORD=1``                                                                                cells
release-13  clone of 952b808 (release       release (PASS,   +0.857   0.000    +0.094   0 edges    0            base DEF eb2f94f7,
            4.0) beside the locked files,   both)            (d)               (d)                              derivative DEF equals
            empty build, both                                                                                   record-13's
            configurations
record-14   release-13's build, ``make      sign-off (PASS)  +0.780   0.000    +0.067   1 edge     0            signoff.csv equal to
            signoff RECORD=1``, base                                                                            the committed one
record-15   the same with ``CONFIG=1p``     sign-off (PASS)  +0.857   0.000    +0.094   0 edges    0            signoff.csv equal to
                                                                                                                the committed one
power-1     release 4.0's layouts with      power, IR, goals n/a      n/a      n/a      n/a        n/a          18.60 mW base, 18.70
            ``macro_mw``, both              (partial)                                                           mW derivative
layout-41   the combiner fix, ``make gds``  GDS              +0.857   0.000    +0.101   3 edges    0 router     31,601 cells synth.
            (base)
layout-41d  the same with ``CONFIG=1p``     GDS              +1.203   0.000    +0.098   3 edges    0 router     31,797 cells synth.
record-16   layout-41, ``make signoff       sign-off (PASS)  +0.882   0.000    +0.030   3 edges    0            18.92 mW, 768 hold
            RECORD=1``                                                                                          cells
record-17   layout-41d, the same with       sign-off (PASS)  +1.152   0.000    +0.095   3 edges    0            18.47 mW, 11.50 mW
            ``CONFIG=1p``                                                                                       outside the macros
release-14  clone of 0cdbe42 (release       release (PASS,   +0.882   0.000    +0.030   3 edges    0            both DEFs equal
            4.1) beside the locked files,   both)            +1.152            +0.095                           record-16's and
            empty build, both                                (d)               (d)                              record-17's
            configurations
record-18   release-14's build, ``make      sign-off (PASS)  +0.882   0.000    +0.030   3 edges    0            signoff.csv equal to
            signoff RECORD=1``, base                                                                            the committed one
record-19   the same with ``CONFIG=1p``     sign-off (PASS)  +1.152   0.000    +0.095   3 edges    0            signoff.csv equal to
                                                                                                                the committed one
power-2     the six repairs, ``make gds``,  power, slack     +0.672   0.000    +0.073   n/a        n/a          19.063 mW base (goal
            both; sign-off power and slack  (partial)        +0.671            +0.093                           19.0), 18.760 mW
                                                             (d)               (d)                              derivative
gate-1      DFE sample pins behind a gate   power, slack     +0.712   0.000    +0.086   n/a        n/a          18.022 mW base,
            on ``dfe_valid``, both          (partial)        +0.818            +0.085                           17.931 mW derivative
                                                             (d)               (d)
clock-1     gate-1's layout, ``make         sign-off         n/a      n/a      n/a      n/a        n/a          port skew 0.569 ns
            signoff RECORD=1``, base        (stopped)                                                           (bar 0.5), trunk split
layout-42   macro taps kept off full nets,  GDS              +0.934   0.000    +0.095   1 edge     0 router     31,751 cells synth.
            ``make gds`` (base)
layout-42d  the same with ``CONFIG=1p``     GDS              +0.520   0.000    +0.100   1 edge     0 router     32,020 cells synth.
record-20   layout-42, ``make signoff       sign-off (PASS)  +0.930   0.000    +0.025   1 edge     0            17.95 mW, 875 hold
            RECORD=1``                                                                                          cells
record-21   layout-42d, the same with       sign-off (PASS)  +0.496   0.000    +0.089   1 edge     0            17.95 mW, 10.97 mW
            ``CONFIG=1p``                                                                                       outside the macros
release-15  clone of a848afe (release       release (PASS,   +0.930   0.000    +0.025   1 edge     0            both DEFs equal
            4.2) beside the locked files,   both)            +0.496            +0.089                           record-20's and
            empty build, both                                (d)               (d)                              record-21's
            configurations
ir-retry-1  record-20's layout, ``signoff   sign-off         n/a      n/a      n/a      n/a        n/a          IR loads macros with
            run --only power,ir``           (partial)                                                           ``macro_mw``; 0.871 mV
=========== =============================== ================ ======== ======== ======== ========== ============ =====================

Records: ``clock_tree.rst`` (cts-a, cts-b, route-2, route-3),
``global_route.rst`` (grt-a to grt-d, route-1), ``signoff_first.rst``
(route-1), ``signoff_second.rst`` (signoff-2, record-1 and clean-1) and
``signoff_release.rst`` (release-1), ``signoff_release2.rst`` (release-2,
record-2 and release-3, release 1.0) and ``signoff_release11.rst`` (decap-1,
decap-2, release-4 and record-4, release 1.1, with ``integration_figures.txt``
and ``decap_figures.txt`` from release-4), ``eco_rearm.rst`` (eco-dev,
record-5, rel-eco-1, views-5, release-5 to release-8 and record-6, release
1.2, with ``integration_figures.txt`` and ``decap_figures.txt`` from views-5,
which release-8 repeated exactly), and ``release20.rst`` (fold-1, spares-1 to
spares-6, record-7, release-9 and record-8, release 2.0, with ``integration_figures.txt`` and
``decap_figures.txt`` from record-7's layout, which release-9 repeated
exactly), and ``release21.rst`` (eco-t1 to eco-t4, record-9, release-10,
release-11 and record-10, release 2.1, with ``integration_figures.txt``
from release-11's views), and ``release30.rst`` (layout-1, the clock
stage trials, trial-1 to trial-4, layout-2, record-11, release-12 and
record-12, release 3.0, with ``integration_figures.txt`` and
``decap_figures.txt`` from layout-2, which release-12 repeated exactly). And
``release40.rst`` holds base-1, trial-d1, trial-d2, layout-d1, record-13,
ci-17, release-13, record-14, record-15 and timing-1 of release 4.0, with
``integration_figures_1p.txt``, ``decap_figures_1p.txt`` and
``pin_spans_1p.txt`` of the single-port derivative, whose own outline and
RTL its rows use; in release-13's row, (d) marks the derivative's figures,
and the base's there are record-11's.
``release41.rst`` holds power-1, cordic-1, layout-41, layout-41d, record-16,
record-17, release-14, ci-19, record-18, record-19 and ci-20 of release
4.1, with ``integration_figures.txt``, ``decap_figures.txt`` and
``pin_spans.txt`` of both configurations from record-16's and record-17's
layouts.
``release42.rst`` holds defects-1, power-2, gate-1, clock-1, layout-42,
layout-42d, record-20, record-21, release-15, ci-21, ci-22, ir-retry-1 and ci-23
of release 4.2, the release 4.1 comparisons of the integration figures, with
``integration_figures.txt``, ``decap_figures.txt`` and ``pin_spans.txt``
of both configurations from record-20's and record-21's layouts.
The change's routes (eco-) report the flow's own extraction of the changed
layout; overflow does not apply, since only the changed nets are routed.
