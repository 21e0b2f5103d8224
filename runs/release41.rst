Release 4.1 runs
================

Release 4.1 counts the SRAMs' access energy in the power of both
configurations, checks the static drop with it, closes the CORDIC's queued
request and asserts the derivative's look-back write buffer. Closing the
queued request found a fault in the combiner, whose fix redid both layouts.
Runs use 8 threads unless a run says otherwise.

power-1
-------

The sign-off command's power, IR and goals checks on release 4.0's layouts
(base DEF eb2f94f7..., derivative 569d7c0f...) with ``[power] macro_mw`` from
the counted accesses (``signoff run --only power,ir,goals``, each with its
own ``--out``), and ``make sram-ir`` on the same layouts. The goals check
stopped on the figures that only a full run measures, as expected, and
judged the power goals.

The cause of the low SRAM reading shows in the power run's own instance
table against the counts (derivative, power/instances.tsv, total in W)::

    u_ltf_lag.g_macro[0].u_sram.u_macro  RM_IHPSG13_1P_512x32_c2_bm_bist  ...  0.0001289332431042567
    u_stf_lag.u_sram.u_macro             RM_IHPSG13_1P_256x32_c2_bm_bist  ...  0.0002916010853368789

and in the activity that ``make sram-ir`` prints beside OpenROAD's reading::

    activity u_stf_lag.u_sram.u_macro A_CLK rising 48.004 per us, MEN high 0.407, WEN high 0.136, REN high 0.271, timer 0.2830 mW, counted 1.3674 mW

The timer weighs the 33.4 pJ of a write by 0.407 x 0.136 x 0.729 and the
26.0 pJ of a read by 0.407 x 0.864 x 0.271, as if the enables were
independent, so a rising edge carries 4.5 pJ where the counted edges carry
28.5 pJ (specification, SRAM access power).

================================== ============== ============== ============== ==============
figure                             base, before   base, after    derivative,    derivative,
                                                                 before         after
================================== ============== ============== ============== ==============
power_mw                           12.28          18.60          12.38          18.70
macro_power_mw                     0.30           6.61           0.66           6.98
power outside the macros           11.98          11.98          11.73          11.73
context bank, each (mW)            0.0004         0.0119         0.0004         0.0119
look-back macro, each (mW)         0.018 to 0.020 0.839 to 0.841 0.024 to 0.026 0.845 to 0.847
LTF lag macro, each (mW)           0.055 to 0.057 0.876 to 0.878 0.129 to 0.135 0.950 to 0.956
STF lag macro (mW)                 0.106          1.474          0.292          1.659
sign-off IR, VDD                   1.13 mV        1.13 mV        1.355 mV       1.355 mV
own IR, VDD                        1.130 mV       1.130 mV       1.356 mV       1.356 mV
own IR, VSS                        0.814 mV       0.814 mV       0.614 mV       0.614 mV
worst drop at a macro pin, VDD     0.004 mV       0.056 mV       0.020 mV       0.134 mV
================================== ============== ============== ============== ==============

Each instance's figure after the change is the run's own reading plus its
master's ``macro_mw``, which is how the sign-off command adds it, so the
512 x 32 macros share one mean (0.8211 mW) while their counted access power
is 0.6051 mW for a look-back macro and 1.2533 mW for an LTF macro. The own
IR run adds each instance's own counted power to the timer's reading
instead, before (timer alone) and after. The sign-off IR figure does not
change, since that run takes the instances' power without ``macro_mw``.
(Correction to this record: the sign-off command's own IR script of
record-20 and record-21, signoff 1.6d, gives each macro its reading plus
its master's ``macro_mw``, 1.473 mW for the base's STF lag macro. The
unchanged figure comes from the worst points lying among the cells; the
inference above was drawn from the figure alone, not from that run's
script.)
The groups outside the macros do not change either: flops, clock buffers,
gates, hold cells, logic and the rest read as in release 4.0
(``runs/release40.rst``).

cordic-1
--------

The mutants of ``u_cordic.queued_fine`` (19 in the base's draw, 20 in the
derivative's) survived because nothing reached the CORDIC's queue. A search
for an input that does found one. With ``REARM_OFF`` set, a ``PLATEAU`` of 0
or 1 and a plateau that outlasts packet A, an ``fft_end`` within about five
cycles of the strobe of A's last LTF window sample lets packet B be detected
in that sample's slot, from the evaluation of the sample before it. The
lanes' ``ltf_done`` for A's window then arrives with B's coarse request, and
the combiner took it as B's fine request four cycles later, which met the
running coarse job and waited in the queue with ``queued_fine`` set. B's
final frequency word became A's estimate: with the offset moved from -2 kHz
to +4 kHz after A's window, the RTL gave 0xFFEF where 0x0020 was due, and the
mutant, which runs the waiting request as a coarse job that the NCO ignores,
gave 0x0020. Ends 0 to 4 cycles after the strobe reached the queue, ends 5
to 8 cycles after it did not.

The combiner now takes ``ltf_done`` only for a packet whose own window has
passed. The survivor bench's tests ``queued_fine`` and ``queued_discard``
(``make queued-request``) pass on the fixed RTL, and the planted fault
``tests/faults/stale_fine_request.patch`` (the old condition) makes the new
``request_spacing`` assertion stop ``queued_fine`` (``make
cordic-spacing-fault``). ``make cordic-proof`` proves by k-induction, in
14 to 16 s, that under the specification's spacing of 23 cycles the queue
and ``queued_fine`` stay empty; with a spacing of 22 it fails with a trace
from reset in which the queue loads at step 24 (``make
cordic-proof-fault``). ``make gate-lockstep`` passed 17 runs with 0
mismatches and names the discard load as unreachable by the proof, and
``make gate-proof`` passed 12 of 12 with release 2.1's reference taking the
same one-term fix. The synthesized netlists changed with the fix (base
31,601 cells against 31,589, derivative 31,797 against 31,873) and not with
the assertions.

layout-41
---------

``make gds`` for each configuration on the fixed RTL, side by side at 8
threads: 40 s each from synthesis to GDS, 0 router violations.

=============================== ================== ==================
flow report                     base               derivative
=============================== ================== ==================
slow setup after the ECO        +0.857 ns          +1.203 ns
fast hold after the ECO         +0.101 ns          +0.098 ns
final DEF MD5                   cdc3f49c...        a46112ad...
=============================== ================== ==================

record-16 and record-17
-----------------------

``make signoff RECORD=1`` for each configuration in the working build, side
by side at 8 threads, on the fixed combiner with ``macro_mw`` in both
sign-off configurations: SIGNOFF PASS (30 passed each), every own check
passed, including ``make sram-power-check`` (the committed tables equal the
fresh counts, every ``macro_mw`` within 0.03 %) and ``make gate-proof`` (12
of 12). They took 57.8 and 50.1 minutes. The mutation draw kept its
numbers: survivors 12, 19 and 29 in the base, 6, 12 and 20 in the
derivative, 27 of 30 and 20 of 20 each. Then ``make views
integration-figures decap-figures pin-spans clock-tree hold-causes sram-ir``
and ``make power-groups POWER_TOOL=openroad`` for each configuration.

=============================== ================== ================== ================== ==================
figure                          base, 4.0          base, 4.1          derivative, 4.0    derivative, 4.1
=============================== ================== ================== ================== ==================
synthesized cells               31,580             31,592             31,864             31,788
cell area (sign-off)            658,103 um2        656,777 um2        643,649 um2        635,503 um2
setup, slow, func / shift       +0.780 / +0.896 ns +0.882 / +1.815 ns +0.857 / +0.954 ns +1.152 / +1.159 ns
hold, fast                      +0.067 ns          +0.030 ns          +0.094 ns          +0.095 ns
power_mw (SRAM access counted)  18.60              18.92              18.70              18.47
outside the macros              11.98              12.30              11.73              11.50
OpenROAD: flops                 5.31               5.30               5.32               5.30
OpenROAD: clock tree buffers    3.16               3.50               2.96               2.79
OpenROAD: clock gates           0.28               0.28               0.29               0.29
OpenROAD: hold cells            0.16               0.24               0.21               0.18
OpenROAD: other logic           2.94               2.85               2.83               2.83
OpenROAD: SRAMs (own reading)   0.29               0.29               0.65               0.65
OpenROAD: decap, fill, spares   0.08               0.08               0.06               0.06
sign-off IR, VDD                1.13 mV            1.56 mV            1.355 mV           1.083 mV
own IR, VDD / VSS               1.130 / 0.814 mV   1.559 / 1.093 mV   1.356 / 0.614 mV   1.083 / 1.010 mV
core_clk levels to the flops    8 to 11            8 to 11 (9.68)     8 to 9             7 to 9 (7.97)
core_clk insertion, slow, mean  2.039 ns           1.937 ns           2.483 ns           1.989 ns
root skew window                -0.317 to +0.130   -0.170 to +0.127   -0.247 to +0.215   -0.179 to +0.158
hold cells                      781                768                378                147
spare groups                    62                 57                 41                 39
wire length                     2,425,031 um       2,468,333 um       2,228,249 um       2,176,690 um
=============================== ================== ================== ================== ==================

The 4.0 power rows are power-1's, on release 4.0's layouts; OpenROAD's
groups leave ``macro_mw`` out. Both trees changed with the new synthesis:
the base's clock buffers read 0.34 mW more, the derivative's 0.17 mW less,
and the derivative's flops sit one level nearer the root than before.
The base meets its power goal by 0.08 mW; the cause of its larger clock
power was not analysed. Its sign-off hold (+0.030 ns) lies further below the
flow's +0.101 ns than release 4.0's did.

release-14
----------

``make release THREADS=8`` in a fresh clone of 0cdbe42 beside the locked
files, with an empty build folder and an empty HOME, both configurations
side by side: exit 0 in 84.1 minutes (61.8 for release 4.0; the new static
drop check adds a gate-level workload run to each configuration, and a CI
run shared the machine for 22 of the minutes). SIGNOFF PASS with the
release bars on ``leopon_rxfe`` and ``leopon_rxfe_1p``, 31 passed each,
record 19 of 19 and 20 of 20, faults 5 of 5 and 6 of 6. The sign-off
verdicts (base, then derivative)::

    PASS  power        4 of 4 items passed, 1388 s
    PASS  ir           2 of 2 items passed, 1695 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS leopon_rxfe: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS leopon_rxfe_1p: 31 passed; not applicable: frozen, rebuilt, levels

Every own check
passed, among them ``make sram-power-check``, ``make cordic-proof`` (25 s),
``make gate-proof`` (12 of 12) and, for the derivative, the unit lock-step
benches, and then the views and view checks with their six bad views, the
integration and decap figures with their bad inputs, and the new checks::

    the SRAM power check failed on all three bad inputs, as it must
    pass ir counted VDD: 1.5590 mV, 0.130 % of 1.20 V (limit 3 %), macro pins 0.0560 mV
    pass ir counted VSS: 1.0930 mV, 0.091 % of 1.20 V (limit 3 %), macro pins 0.0600 mV
    FAIL ir counted VDD: 95.1280 mV, 7.927 % of 1.20 V (limit 3 %), macro pins 95.1280 mV
    the static drop check failed on both bad inputs, as it must

(the derivative's: 1.0830 and 1.0100 mV; the ``FAIL`` line is its bad input
with a thousand times the macro power). The final DEFs have record-16's and
record-17's MD5s (cdc3f49c103733c89507791b10e1c3c8 and
a46112adf8a6c1fb9610f8a2e494a34d), the integration and decap figures equal
the committed files, and no committed file changed in the clone.

ci-19
-----

``.ci/run`` in a fresh clone of 08b9d9a with an empty HOME, beside
release-14 on the same machine: exit 0 in 22.5 minutes, ``make ci`` then
``make ci CONFIG=1p``, now with the queued-request tests, the queue proof
and the SRAM power check with their bad inputs, and for the derivative the
run with the look-back's read address moved. Later commits change only
documents and records.

record-18 and record-19
-----------------------

``make signoff RECORD=1`` for each configuration in release-14's build after
the release, side by side at 8 threads with an empty HOME: SIGNOFF PASS (30
passed each) and every own check passed, in 45.7 (base) and 42.9 minutes.
The ``runs/signoff.csv`` that they wrote is byte-identical to the committed
one, which record-16 and record-17 wrote before the release, and no other
committed file changed.

ci-20
-----

``.ci/run`` in a fresh clone of f03386e with an empty HOME, beside record-18
and record-19 on the same machine: exit 0 in 24.1 minutes. Later commits
change only run records.
