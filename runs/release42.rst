Release 4.2 runs
================

Release 4.2 repairs six faults of the RTL that both configurations share
and lays both out again. Each fault has a part of the new ``defects`` run,
which fails on release 4.1 and passes on the repair. The repairs raised the
base's workload power past its goal, which a clock gate on the DFE sample
pins recovered. Runs use 8 threads unless a run says otherwise.

defects-1
---------

``+test=defects`` on release 4.1 (00caf68) and on the repair, one part per
fault (testbench, Runs). On release 4.1 every part fails, a few lines each::

    a  ERROR guard-interval deadline: fft_abort 6 cycles after the 319th strobe that followed the last SIG word, before the 320th (last SIG word taken 0 cycles after a strobe)
    a  ERROR guard-interval deadline: no fft_abort within 8 cycles of the 320th strobe after the last SIG word (fft_gi_valid 1 cycles after that strobe)
    b  ERROR REARM_OFF set, end 10 cycles after mac_detect: the detection after the end of sample 418's packet is at sample 419, expected 428 (PLATEAU 10 counted from the first sample after the end)
    c  %Error: rxfe_lookback.sv:317: Assertion failed in rxfe_tb.dut.u_lookback.credit_bound: 'assert' failed.
    c  ERROR REARM_OFF set, PLATEAU 1, end 20 cycles after a strobe and 6 after the next: packet B detected 4 cycles after the end at sample 8891: 0 of 768 words equal to the model, 768 differ (every packet is played from its own first sample)
    d  ERROR restore hit of station 000001c4 with fft_end in cycle 1: mac_freq 00a2 in cycle 4, expected the restored word 0030 (00a2 was in force)
    e  ERROR noise at 1 LSB rms on I and Q of every antenna (1.04 measured): 2 detections at mac_detect in 5000 samples, none expected (THRESHOLD 32, a normalized correlation of 0.71)
    f  ERROR mac_aid_valid 1 cycles after the strobe of sample d: mac_timing 0 in the next restore of station 00000308, expected 356, the strobes from mac_aid_valid up to and including sample 3936

(part c's second line with the assertion's stop lifted). Part a also found
that release 4.1 let a mode one to four cycles after the 320th strobe save
the packet, since its timeout was decided five cycles after that strobe.
On the repair the run passes in 14 to 17 s, with seeds 1 to 3, in both
configurations and at ``LANES`` 2 and 4.

The causes, and the repairs:

============ ============================================= ===============================================
fault        cause in release 4.1                          repair
============ ============================================= ===============================================
deadline     the framer counted the lane's write strobe,   the framer counts ``dfe_valid`` from the pin
             five cycles after ``dfe_valid``, from the     register, from the second cycle after the take,
             cycle after the last SIG word's take          and the decoder's strobes up to that
                                                           ``dfe_valid``
quick end    the detection left the plateau count at       the detection clears the count
             ``PLATEAU`` or more, and only a sample
             evaluated while busy cleared it
stale        samples issued before an end were still in    the framer counts issued against arrived
samples      the lanes at the next detection and entered   samples and keeps those in flight at a
             its queue                                     detection out of the queue
restored     the NCO loaded the restored word only while   the restore loads the word as it loads the
word         the packet was running                        gains
noise        a floored -1 beside a power of 0 or 1         the correlation is scaled toward zero, in the
             passed any threshold                          specification, the model and the RTL
timing       an AID strobe in the cycle of the sample's    the sample takes its count before the strobe
offset       count cleared it before the sample took it    clears it
============ ============================================= ===============================================

The other units in which an end meets work in flight were read for the
same leak: the CORDIC discards at the end, the combiner takes ``ltf_done``
only after the packet's own window, the NCO's phase and the look-back's
pointers restart at the detection, and the LTF sums clear at the window's
first sample. The model shared none of the faults but the first one's
tolerance: the other runs accept a timeout at 319 to 321 slots, so only
part a holds it exactly. The model change for the noise formula made
``ctxcases``, ``rearm`` and ``rearm_off`` disagree with release 4.1's RTL at
detections near the threshold, and all three pass on the repair.

The gate proof's reference (release 2.1's RTL) takes the same six repairs
(``tests/gate_proof/reference.patch``), so the proof still compares the
clock gating alone: 12 of 12 units equivalent.

power-2
-------

The repaired layout read 19.063 mW (base) and 18.760 mW (derivative) in the
sign-off command's power check (``signoff run --only power,ir,slack``),
against release 4.1's 18.92 and 18.47, so the base missed its goal of
19.0 mW. release 4.1's layout rebuilt from its commit read 18.916 mW, so the
run repeats. Against it, by instance (the command's own table, mW):

=============================== ============ ============ ==========
group                           release 4.1  repair       change
=============================== ============ ============ ==========
flops                           5.342        5.420        +0.078
clock tree buffers              3.500        3.530        +0.030
hold and delay cells            0.231        0.135        -0.096
other logic                     2.865        3.002        +0.138
clock gates, SRAMs, fill        0.661        0.658        -0.003
=============================== ============ ============ ==========

The new registers are few (five flops), and the rest is a different
placement and tree: 13 more spare flops (the groups follow the placed logic),
input buffers in place of delay cells, more hold buffers. The largest group
still on the free clock was the 80 DFE sample pin registers, about 8 uW
each, which load once a sample. They now load through a clock gate on
``dfe_valid`` at its port (specification, Clock gating), and the framer's
in-flight counts sit behind a gate of their own:

=============================== ============ ============ ============ ============
figure                          base, repair base, gated  derivative,  derivative,
                                                          repair       gated
=============================== ============ ============ ============ ============
power_mw                        19.063       18.022       18.760       17.931
setup, slow                     +0.672 ns    +0.712 ns    +0.671 ns    +0.818 ns
hold, fast                      +0.073 ns    +0.086 ns    +0.093 ns    +0.085 ns
=============================== ============ ============ ============ ============

These gated layouts are gate-1. The gate proof holds for the DFE interface (12 of 12), since the pins are
read only in the cycle after ``dfe_valid``. The difference of release 4.1's
clock tree from release 4.0's, listed open in 4.1, lies in the trunk
buffers above the leaves: the same flow on release 4.0's commit reads
1.093 mW there (272 buffers) against release 4.1's 1.413 mW (247), whose
``sg13g2_buf_16`` drive larger loads (0.863 against 0.408 mW for about 110
of them). The gated layout's trunk reads 0.891 mW.

clock-1
-------

The first ``make signoff RECORD=1`` on the gated layout failed one item of
the sign-off command's clocks check, and was stopped::

    FAIL  clocks       15 of 16 items passed, 667 s
            fail port_skew/func/slow_1p08V_125C/core_clk: 0.56889 ns (at most 0.5), u_framer.read_pointer[0]$_DFFE_PP0P_/CLK at 1.982, mean 2.551; 29 of 336 port registers over

The flops' arrivals at the slow corner had split in two: 3,521 at 2.46 to
2.80 ns and 1,025 at 1.98 to 2.20 ns, with no group of the tree's own
levels or gates behind the split. Both groups hung on the level-1 trunk net
behind a ``clock_split`` buffer each. Six of the nine macro clock gates had
tapped that net (``cts: ... clocked 3 to 5 levels ahead of its DOUT
gate``), which gave it eleven loads, and the clock stage's split of wide
nets then put its loads behind two ``sg13g2_buf_4``, eight on one and three
on the other. The split was meant for a port with few registers and no
tree. The taps of release 4.1 had left that net within the limit.

A macro gate whose tap would take a net past the fanout limit now stays a
level lower. No net is split in either configuration, and the sign-off
command's clocks, slack and power checks on the new layouts read:

=============================== ============ ============
figure                          base         derivative
=============================== ============ ============
clocks check                    16 of 16     16 of 16
setup, slow                     +0.930 ns    +0.496 ns
hold, fast                      +0.025 ns    +0.089 ns
power_mw                        17.946       17.95
=============================== ============ ============

The macros now tap 2 to 4 levels ahead of their read data gates in the base,
and the lower taps leave the hold into some macros for the repair
(``cts: ... hold -0.015 ns`` before it).

layout-42 and layout-42d
------------------------

``make gds`` for each configuration with the repaired RTL, the DFE pin gate
and the clock stage's tap rule, side by side at 8 threads, 0 router
violations. A second build of each in another folder gave the same DEF
(base 76d05e8db6a3d23534772bcd999c8b13, derivative
4e9edc7e353668aee8f9dae64e4a6f63).

=============================== ================== ==================
flow report                     base               derivative
=============================== ================== ==================
synthesized cells (flops)       31,751 (4,620)     32,020 (4,666)
global route, edges over        1                  1
slow setup after the ECO        +0.934 ns          +0.520 ns
fast hold after the ECO         +0.095 ns          +0.100 ns
=============================== ================== ==================

record-20 and record-21
-----------------------

``make signoff RECORD=1`` for each configuration in the working build, side
by side at 8 threads: SIGNOFF PASS (30 passed each) and every own check
passed, ``make gate-proof`` (12 of 12) and ``make cordic-proof`` among them.
A first attempt of both stopped at the planted fault ``gate_enable_dropped``,
whose patch no longer applied to the NCO (``error gate_enable_dropped: patch
exited with 1``); the patch now drops the same term from the new gate
condition. The mutation draw changed with the RTL:

* base 26 of 30, survivors 12, 19 and 29 as before and 23, ``!overflow_abort``
  stuck at 1 in ``abort_timeout``; derivative 26 of 30, survivors 6, 12, 20
  and 25 (the same mutation);
* control 19 of 20 in each, survivor 91 (92 in the derivative),
  ``stale == '0`` stuck at 1 in the framer's push.

Mutant 23 (25) needs a timeout and an overflow abort in one cycle. The
timeout comes one cycle after a ``dfe_valid`` and the overflow six cycles
after one, and strobes are at least 14 cycles apart, so no input reaches it.
Control mutant 91 (92) needs a detection within a few cycles of an end,
which no run of the sign-off command's list makes and the ``defects`` run's
part c does: ``make survivor-stale`` passes on the RTL and catches the
mutant (0 of 768 words equal to the model), and reports it missed with a
patch that changes only a comment.

Then, on the same layouts built again in another folder, ``make views
views-fault integration-figures integration-figures-fault decap-figures
decap-figures-fault pin-spans sram-power-check-fault sram-ir sram-ir-fault
clock-tree hold-causes`` and ``make power-groups POWER_TOOL=openroad`` for
each configuration, all passing (the derivative's power groups on a second
try, after a clock gate table left empty by a stopped run). OpenROAD's
groups leave ``macro_mw`` out; the flops group fell by 0.6 mW with the DFE
pin gate.

=============================== ================== ================== ================== ==================
figure                          base, 4.1          base, 4.2          derivative, 4.1    derivative, 4.2
=============================== ================== ================== ================== ==================
synthesized cells               31,592             31,751             31,788             32,020
cell area (sign-off)            656,777 um2        657,074 um2        635,503 um2        638,061 um2
setup, slow, func / shift       +0.882 / +1.815 ns +0.930 / +1.911 ns +1.152 / +1.159 ns +0.496 / +1.474 ns
hold, fast                      +0.030 ns          +0.025 ns          +0.095 ns          +0.089 ns
power_mw (SRAM access counted)  18.92              17.95              18.47              17.95
outside the macros              12.30              11.34              11.50              10.97
sign-off clock power (mW)       n/a                3.43               n/a                3.19
OpenROAD: flops                 5.30               4.69               5.30               4.68
OpenROAD: clock tree buffers    3.50               3.15               2.79               2.90
OpenROAD: clock gates           0.28               0.29               0.29               0.30
OpenROAD: hold cells            0.24               0.24               0.18               0.22
OpenROAD: other logic           2.85               2.85               2.83               2.78
OpenROAD: SRAMs (own reading)   0.29               0.29               0.65               0.65
OpenROAD: decap, fill, spares   0.08               0.08               0.06               0.06
sign-off IR, VDD                1.56 mV            0.87 mV            1.083 mV           1.134 mV
own IR, VDD / VSS               1.559 / 1.093 mV   0.871 / 0.607 mV   1.083 / 1.010 mV   1.134 / 0.615 mV
core_clk levels to the flops    8 to 11            7 to 9 (8.47)      7 to 9             8 to 9 (8.67)
core_clk insertion, slow, mean  1.937 ns           2.094 ns           1.989 ns           2.321 ns
root skew window                -0.170 to +0.127   -0.174 to +0.138   -0.179 to +0.158   -0.232 to +0.172
port-register skew (sign-off)   n/a                0.203 ns           n/a                0.186 ns
hold cells                      768                875                147                224
spare groups                    57                 56                 39                 40
wire length                     2,468,333 um       2,459,053 um       2,176,690 um       2,209,217 um
=============================== ================== ================== ================== ==================

The 4.1 columns are record-16's and record-17's. The derivative's setup
fell by 0.66 ns and the base's hold at the fast corner stays below the
flow's reading (+0.025 against +0.095 ns); neither was analysed on these
layouts.

Integration figures against release 4.1
---------------------------------------

The integration notes give release 4.2's figures alone. Against release
4.1's (``make integration-figures`` and ``make pin-spans`` on record-16's
and record-17's layouts), from the same targets on record-20's and
record-21's layouts: the flops of both clocks are clocked later at every
corner, so a chip tree balanced to release 4.1's views must be balanced
again to release 4.2's. Mean flop latency, in ns:

====== ========== ============== ============== ============== ==============
corner clock      base, 4.1      base, 4.2      derivative,    derivative,
                                                4.1            4.2
====== ========== ============== ============== ============== ==============
slow   core_clk   1.938          2.093          1.989          2.320
slow   axi_clk    1.904          2.034          2.054          2.212
typ    core_clk   1.266          1.321          1.259          1.442
typ    axi_clk    1.199          1.267          1.289          1.375
fast   core_clk   0.877          0.879          0.844          0.939
fast   axi_clk    0.800          0.829          0.860          0.905
====== ========== ============== ============== ============== ==============

The root skew window grew from -0.170 to +0.127 ns to -0.174 to +0.138 ns
in the base and from -0.179 to +0.158 ns to -0.232 to +0.172 ns in the
derivative; each release 4.1 window lies inside release 4.2's. The base
had 112 clock gates in release 4.1; release 4.2 adds the DFE sample pins'
gate and the framer's in-flight counts' gate. No port was added or removed
and no macro moved, and every pin kept its edge and layer; the pin placer
set the positions along the edges again from the new placement, in um
along the edge from the die's lower left corner:

====== ================================================= =================== =================== =================== ===================
edge   ports                                             base, 4.1           base, 4.2           derivative, 4.1     derivative, 4.2
====== ================================================= =================== =================== =================== ===================
west   ``dfe_i``, ``dfe_q``, ``dfe_gain`` of antenna 0   366.66 to 387.66    366.66 to 387.66    312.90 to 333.90    312.90 to 333.90
west   antenna 1                                         755.58 to 776.58    755.58 to 776.58    647.22 to 669.06    590.10 to 669.06
west   ``dfe_valid``                                     777.42              796.74              649.74              688.38
west   antenna 2                                         810.18 to 1120.98   803.46 to 1121.82   706.02 to 1003.38   720.30 to 1003.38
west   antenna 3                                         1165.50 to 1186.50  1165.50 to 1186.50  1004.22 to 1054.62  1004.22 to 1057.14
east   ``fft_data``                                      751.38 to 991.62    788.34 to 975.66    537.18 to 854.70    595.98 to 868.14
east   the other ``fft_*`` ports                         1068.06 to 1144.50  1188.18 to 1233.54  894.18 to 950.46    935.34 to 973.98
north  ``mac_*`` (over column A)                         502.56 to 969.12    504.48 to 1085.28   483.36 to 1067.04   455.52 to 1067.04
north  ``axi_*`` (over column B)                         1412.64 to 2097.12  1412.64 to 2097.12  1372.32 to 1788.00  1372.32 to 1788.00
south  ``core_clk``                                      965.28              1203.36             905.76              1092.96
south  ``axi_clk``                                       1385.76             1388.64             1294.56             1296.48
south  resets, ``test_mode``, ``scan_en``, ``scan_out``  1162.08 to 1260.00  1180.32 to 1284.96  984.48 to 1324.32   981.60 to 1229.28
south  ``scan_in``                                       2.40 to 2314.08     2.40 to 2314.08     2.40 to 1990.56     2.40 to 1990.56
====== ================================================= =================== =================== =================== ===================

In the base the ``core_clk`` pin moved 238.08 um east; apart from it, the
largest moves are on the north edge, where ``mac_freq`` spans 927.84 to
1050.72 um (661.92 to 928.80 um in release 4.1) and ``mac_detect`` lies
116.16 um further east, and on the east edge, where the other ``fft_*``
pins lie 64 to 128 um further north. In the derivative the ``core_clk``
pin moved 187.20 um east and ``scan_en`` 304.32 um west; ``dfe_valid``
moved 38.64 um north, out of antenna 1's span, and antenna 1's ``dfe_i``
and ``dfe_q`` pins start up to 62.16 um further south. The spare groups
numbered 59 in releases 2.0 and 2.1, 62 in releases 3.0 and 4.0, 57 in
release 4.1 and 56 in release 4.2 (base). The workload power with the
SRAM accesses counted was 18.92 mW (base) and 18.47 mW (derivative) in
release 4.1; release 3.0's 12.28 mW and release 2.1's 23.77 mW did not
count them.

release-15
----------

``make release THREADS=8`` in a fresh clone of a848afe beside the locked
files, with an empty build folder and an empty HOME, both configurations
side by side: exit 0 in 108 minutes, with ci-21 sharing the machine for 45
of them. SIGNOFF PASS with the release bars on ``leopon_rxfe`` and
``leopon_rxfe_1p``, 31 passed each::

    PASS  faults       5 of 5 items passed, 853 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS leopon_rxfe: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  faults       6 of 6 items passed, 832 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS leopon_rxfe_1p: 31 passed; not applicable: frozen, rebuilt, levels

Every own check passed, among them ``make cordic-proof`` (19 and 21 s),
``make gate-proof`` (12 of 12) and, for the derivative, the unit lock-step
benches, and then the views and view checks with their six bad views, the
integration and decap figures with their bad inputs, the SRAM power check
with its three, and the static drop with the counted SRAM power::

    pass ir counted VDD: 0.8710 mV, 0.073 % of 1.20 V (limit 3 %), macro pins 0.0560 mV
    pass ir counted VSS: 0.6070 mV, 0.051 % of 1.20 V (limit 3 %), macro pins 0.0600 mV

(the derivative's: 1.1340 and 0.6150 mV). The final DEFs have record-20's
and record-21's MD5s (76d05e8db6a3d23534772bcd999c8b13 and
4e9edc7e353668aee8f9dae64e4a6f63), the integration and decap figures of
both configurations equal the committed files, and no committed file
changed in the clone. The derivative's figure files were committed after
a848afe, from the same layout.

ci-21
-----

``.ci/run`` in a fresh clone of 5af3f3b with an empty HOME, beside
release-15: exit 0 in 45 minutes, ``make ci`` then ``make ci CONFIG=1p``,
now with ``make bench`` (the ``defects`` run) and ``make survivor-stale``.

ci-22
-----

``.ci/run`` in a fresh clone of 9d2f125 with an empty HOME, alone on the
machine: exit 0 in 39 minutes. The later commits change only README wording
and this record.

ir-retry-1
----------

``signoff run signoff/leopon_rxfe.toml --only power,ir`` with its own
``--out``, on the base layout of record-20 (DEF
76d05e8db6a3d23534772bcd999c8b13, signoff 1.6d), to try the ``tool:`` item
on the sign-off IR run again: SIGNOFF PARTIAL with both checks passed,
17.95 mW and 0.871 mV (``VDD``) / 0.606 mV (``VSS``), as in record-20::

    PASS  power        4 of 4 items passed, 278 s
    PASS  ir           2 of 2 items passed, 606 s

The IR run's own script in its log folder (``ir/VDD.tcl`` and
``ir/VSS.tcl``) sets each macro's power to its power-run reading plus its
master's ``macro_mw``: 1.473 mW for the STF lag macro, 0.839 to 0.841 mW
for the look-back macros, 0.875 and 0.878 mW for the LTF lag macros and
0.012 mW for each context bank (6.611 mW in all, the power run's
``macro_power_mw``); record-20's and record-21's scripts read the same
(derivative STF lag 1.655 mW). So the sign-off IR figure does carry the
counted access power, at each master's mean, and the item that said it
left ``macro_mw`` out is closed. ``make sram-ir`` stays as the project's
check with each instance's own count.

ci-23
-----

``.ci/run`` in a fresh clone of b8249fb with an empty HOME, beside
ir-retry-1 for its first 20 minutes: exit 0 in 44 minutes. The commits
after it change only documents and run records.
