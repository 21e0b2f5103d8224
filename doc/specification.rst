Specification
=============

leopon-rxfe is the uplink acquisition front end of an 802.11ah access point.
It takes 10-bit I/Q samples from the digital front end (DFE) for four antennas
at 8 Msps, detects packets on the short training field (STF), runs the AGC,
estimates the carrier frequency offset from the STF and the long training
field (LTF), restores and stores a context for each associated station, and
streams derotated, guard-stripped samples to the FFT. Registers sit on
AXI4-Lite. The block is one flat level, ``leopon_rxfe``, closed on IHP SG13G2
at 118 MHz with nine SRAM macros.

This document defines the function exactly enough for a bit-accurate model,
and then the clocking and the floorplan. The ports and registers are in the
interface document.

Data flow
---------

.. code-block:: text

   dfe_i/q --> input registers --> lane: gain --> STF correlator --+--> combiner --> detection, AGC --> dfe_gain
                                        |     --> LTF correlator --+        |
                                        |                                   +--> CORDIC --> frequency word --> NCO
                                        +--> look-back buffer --> playback --> lane: derotator --> framer --> fft_data
   mac_aid/accept --> context engine <--> context cache (two banks)   restore --> dfe_gain, NCO, mac_*

Each antenna lane handles one or two antennas. ``LANES`` (2 to 4, default 4)
is the sizing parameter of the RTL: lane ``l`` serves antennas ``l`` and
``l + LANES`` where these exist. The function below does not depend on it.

Notation
--------

Sample indices count accepted ``dfe_valid`` strobes since the end of the last
core reset, starting at 0. ``x >>> k`` is an arithmetic shift right (floor
division by 2^k), ``sat_N(v)`` clamps ``v`` to the N-bit two's complement range,
``conj`` is the complex conjugate and a complex product ``(a + jb)(c - jd)`` is
``(ac + bd) + j(bc - ad)``. Phases and angles are 16-bit words in which 65536
is one turn. "Wrap" means modulo 2^16 as two's complement.

Input and digital gain
----------------------

On each strobe the input registers capture ``x_a[n] = dfe_i[10a+9:10a] + j
dfe_q[10a+9:10a]``, two's complement. The digital gain ``G_a`` is the unsigned
byte of register ``DGAIN`` (reset value 16, unity). The gained sample is

``y_a[n] = sat_12((x_a[n] * G_a) >>> 4)``, applied to I and Q separately.

The STF correlators work on the reduced sample ``s_a[n] = y_a[n] >>> 4``
(8 bits, exact).

STF correlator
--------------

Each antenna keeps a running autocorrelation with lag 64 and window 64, and a
running power over the last 64 samples:

| ``A_a[n] = s_a[n] conj(s_a[n-64])`` if ``n >= 64``, else 0
| ``B_a[n] = s_a[n-64] conj(s_a[n-128])`` if ``n >= 128``, else 0
| ``C_a[n] = C_a[n-1] + A_a[n] - B_a[n]``
| ``E_a[n] = |s_a[n-64]|^2`` if ``n >= 64``, else 0
| ``P_a[n] = P_a[n-1] + |s_a[n]|^2 - E_a[n]``

with ``C_a[-1] = P_a[-1] = 0`` at the end of a core reset. A lagged sample is
taken as zero until the sample it names has been written since the reset, for
added and subtracted terms alike, so after a reset in mid-traffic the sums hold
exactly the terms of samples received since that reset. ``C`` needs 23 bits
(two's complement) for each part and ``P`` 22 bits (unsigned). The lagged
samples come from the STF lag memory, whose rows are never trusted before they
are written.

Detection
---------

The combiner sums over antennas, ``Cs[n] = sum_a C_a[n]`` and
``Ps[n] = sum_a P_a[n]``, and forms

| ``cr = Re(Cs[n]) >>> 9``, ``ci = Im(Cs[n]) >>> 9``, ``pp = Ps[n] >> 9``
| ``above[n] = (n >= 128) and (64 (cr^2 + ci^2) > THRESHOLD * pp^2)``

where ``THRESHOLD`` is a 7-bit field of register ``DETECT`` (reset value 32, a
normalized correlation of 0.71). A plateau counter ``count[n]`` is
``min(count[n-1] + 1, 255)`` when ``above[n]`` and 0 otherwise.

The receiver is idle after reset and after every packet end or abort, and
busy from a detection until the packet ends or is aborted. An end or abort
happens in one cycle: that of ``fft_end`` when no window is being completed,
that in which the last word of a window completed after ``fft_end`` is
taken, or that of the ``fft_abort`` pulse. A sample whose strobe comes in or
after that cycle counts as after the end or abort, and one whose strobe comes
30 or more cycles before it counts as in the packet. For a strobe in between
the outcome is free. The rule holds for the detection, the wait below and
the AGC alike.

Detection is armed after reset. After an end or abort it waits until the
plateau has fallen: it is disarmed up to the first sample ``n`` after the end
or abort with ``above[n]`` false (``count[n] = 0``), and armed from that
sample on. A plateau that is still running at the end or abort therefore
never gives a detection, whatever its length, while a new plateau that
starts after one sample below the threshold does, after ``PLATEAU`` samples
as usual. The wait starts at every end or abort. When ``above`` is false at
the first sample after it, the wait ends at that sample. ``STATUS.REARM`` is
high while detection waits, and rises in the cycle in which ``STATUS.BUSY``
falls (both come from the same busy state). It falls within 30 cycles of the
strobe of the sample that ends the wait. The wait ends only on such a sample
or on a core reset. Clearing or setting ``DETECT_EN`` and writing ``PLATEAU``
leave it running, and a new ``THRESHOLD`` can end it through ``above``.

While the receiver is idle, detection is armed and ``DETECT_EN`` is set, a
detection occurs at the first sample ``d`` with ``count[d] >= PLATEAU``
(register field, reset value 48). The receiver is then busy, and no further
detection occurs until the packet ends or is aborted. ``mac_detect`` is high
for one cycle once the combiner has evaluated sample ``d``, before sample
``d + 2`` arrives.

At detection the combiner fixes

* the packet start ``p0 = max(d - OFFSET, 0)``, where ``OFFSET`` is a field of
  ``DETECT`` (reset value 192);
* the coarse correlation ``Cs[d]``, which goes to the CORDIC;
* the packet RSSI, ``min(Ps[d] >> 12, 255)``;
* the packet timing offset, the number of strobes from the last
  ``mac_aid_valid`` up to and including sample ``d`` (a strobe in the same
  cycle as ``mac_aid_valid`` counts), held at 1023, and 1023 when there was no
  ``mac_aid_valid`` since reset.

AGC
---

The AGC adjusts each antenna's AFE gain index ``g_a`` (``dfe_gain[6a+5:6a]``,
reset value 32) once per 64-sample block. At each sample ``n`` with
``n mod 64 = 63`` it computes ``w = min(P_a[n] >> 13, 255)`` and, if
``AGC_EN`` is set and the receiver is idle and no detection occurs at ``n``,
sets ``g_a`` to ``max(g_a - 1, 0)`` when ``w > AGC_HIGH``, or else to
``min(g_a + 1, 63)`` when ``w < AGC_LOW``. The AGC does not act from detection
until the packet ends or is aborted. A step made at sample ``n`` shows at
``dfe_gain`` before sample ``n + 2`` arrives. A context restore that hits loads
all four ``g_a`` from the context.

CORDIC
------

One iterative vectoring CORDIC turns a complex value ``(X, Y)`` (up to 36 bits
for each part) into its angle. It first normalizes: ``k`` is the smallest
shift for which ``X >>> k`` and ``Y >>> k`` both lie in ``[-16384, 16383]``,
and ``x = X >>> k``, ``y = Y >>> k``. If ``x < 0`` it sets ``x = -x``,
``y = -y`` and ``z = 32768``, else ``z = 0``. Then for ``i = 0`` to 13, using
the values from before the step:

| if ``y >= 0``: ``x += y >>> i``, ``y -= x >>> i``, ``z += T[i]``
| else: ``x -= y >>> i``, ``y += x >>> i``, ``z -= T[i]``

with ``T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1``
(``round(65536 atan(2^-i) / 2 pi)``). ``x`` and ``y`` need 18 bits. The angle
is ``z``, wrapped. The unit serves the coarse and the fine estimate of each
packet. It returns a result within 40 cycles of a request that finds it idle,
and a request that finds it busy waits its turn. An end or abort discards every
pending request and result, so that none reaches the next packet.

Frequency word
--------------

The frequency word ``F`` is the NCO's phase step per sample, and ``mac_freq``
is its register. Its value over a packet follows one rule.

1. Coarse word: ``wc = z_STF >>> 6``, from the angle of ``Cs[d]`` (lag 64).
2. Initial word ``ref``. On a miss, ``ref = wc``. On a hit, the restored word
   ``Fr`` is in ``F`` four cycles after ``mac_detect`` (see `Context
   restore`_). When ``wc`` is known, ``e = wrap(wc - Fr)`` is compared with
   ``FREQ_TOL`` (register, reset value 128): if ``|e| > FREQ_TOL`` then
   ``ref = wc``, else ``ref = Fr``. A station whose stored offset has drifted
   out of the fine estimate's range is so taken from the STF instead of being
   locked out by a wrong fine word. ``F`` takes ``ref`` before playback starts,
   within 56 cycles of ``mac_detect``.
3. Fine word: the LTF correlator of each antenna sums
   ``L_a = sum y_a[n] conj(y_a[n-256])`` over the 256 samples
   ``p0 + 1024 <= n <= p0 + 1279`` (the second half of LTF1 against the first),
   in full precision (34 bits each part). The CORDIC takes
   ``sum_a L_a`` and gives ``wf = z_LTF >>> 8``, which is ambiguous modulo
   256 (15.6 kHz). The final word is ``ref + sext_8(wrap(wf - ref))``, where
   ``sext_8`` takes the low 8 bits as a signed number.
4. ``F`` takes the final word when playback reaches the first sample of SIG
   (``k = 1280``, below), which is a symbol boundary. If the final word is not
   ready then, playback waits for it. ``F`` never changes inside an FFT window.

With a sample rate of 8 Msps one step of ``F`` is 122.07 Hz. The coarse word
reaches plus or minus 62.5 kHz.

NCO and derotation
------------------

One NCO serves all antennas. At packet start its phase ``phi_0 = 0``, and
``phi_(k+1) = wrap(phi_k + F_k)``, where ``F_k`` is the word in force for
playback sample ``k`` (``ref`` for ``k < 1280``, the final word from
``k = 1280``). Sine and cosine come from a quarter-wave table, folded as in
Lakka, Koutroulis and Dollas, An FPGA-based SPWM Generator for High-Frequency
DC/AC Inverters, section II (the four symmetric sections of the sine wave):

| ``S[i] = round(2047 sin(2 pi (i + 0.5) / 1024))``, ``i = 0..255``
| ``q = phi[15:14]``, ``a = phi[13:6]``
| ``sin(phi) = S[a], S[255 - a], -S[a], -S[255 - a]`` for ``q = 0, 1, 2, 3``
| ``cos(phi) = sin(wrap(phi + 16384))``

The derotated sample of antenna ``a`` at playback sample ``k`` is, with
``c = cos(phi_k)`` and ``s = sin(phi_k)``:

| ``I = sat_12((y_I c + y_Q s) >>> 11)``
| ``Q = sat_12((y_Q c - y_I s) >>> 11)``

Look-back and playback
----------------------

Every gained sample ``y_a[n]`` is written to antenna ``a``'s look-back buffer
at address ``n mod 512`` (bits 23:12 I, 11:0 Q, 31:24 zero). After a detection
the playback reads samples ``p = p0, p0 + 1, ...`` of all four antennas
together, and ``k = p - p0`` is the playback position. The lag is the number
of written samples not yet read, ``n_w - p``, where ``n_w`` is the next index
to be written.

Playback starts once ``F`` holds ``ref``. The lag at that moment is the
nominal lag. Playback reads one sample per input slot while the lag equals the
nominal lag, and up to two per slot while it is larger, so a stall is won
back. It never reads an unwritten sample. The framer stalls it while
``fft_ready`` is low. From the end of SIG until the guard-interval mode
arrives, it reads at most one sample per slot (see `Framer`_).

When a write makes the lag 511, the packet is aborted (overflow). This keeps
every read clear of the write address. A single stall of up to
``510 - nominal lag`` slots is absorbed, about 315 slots with the reset value
of ``OFFSET``.

Framer
------

The framer removes guard intervals by playback position:

============================ ================================================
positions ``k``              treatment
============================ ================================================
0 to 767                     dropped (STF, 640, and the LTF1 guard, 128)
768 to 1023                  symbol 0, window (LTF1 first half)
1024 to 1279                 symbol 1, window (LTF1 second half, no guard)
from 1280                    symbols 2, 3 (SIG), 4, 5, ...: guard dropped, then
                             a 256-sample window
============================ ================================================

Symbols 2 to 4 (SIG and the first data symbol) always have the long guard of
64 samples. From symbol 5 on, a symbol has the short guard of 32 samples when a
short mode has taken effect for it, else the long guard. An ``fft_gi_valid``
strobe takes effect from symbol ``max(fft_gi_symbol, c + 1)``, where ``c`` is
the symbol of the last ``fft_data`` word that has left. Between two windows
``c`` may also be the next symbol, whose guard length is fixed at its 32nd
sample once the previous window has left. A strobe that arrives before an
earlier one has taken effect replaces it. The strobe must arrive within 320
input slots after the last SIG sample leaves the framer (``fft_valid`` and
``fft_ready`` high): the packet is aborted at the 320th input strobe after that
cycle, unless ``fft_gi_valid`` or ``fft_end`` is high in that cycle or earlier.
Until the strobe arrives, playback reads at most one sample per slot, so that
catch-up cannot pass symbol 5 early, and it does not read the sample after SIG
(``k = 1920``) before the last SIG sample has left the framer.

Every window sample leaves as one ``fft_data`` word with ``fft_sos`` on the
first of a window and ``fft_sop`` also on symbol 0's first. The stream follows
valid/ready: a word stays until ``fft_ready``.

A packet ends on ``fft_end``. A window whose first sample leaves in or before
the cycle of ``fft_end`` is completed; otherwise no word leaves after that
cycle. An overflow wins over ``fft_end``, even while a window is being
completed, and ``fft_end`` wins over the timeout. The decoder must send
``fft_end`` for a failed SIG too. If neither a guard-interval strobe nor
``fft_end`` arrives by the deadline, the packet is aborted (timeout).

An abort (overflow or timeout) stops the stream at once, pulses ``fft_abort``
for one cycle and counts the event. After an end or an abort the playback
stops, the AGC resumes and the receiver is idle again, with detection waiting
for the plateau to fall (Detection).

Context engine
--------------

The context cache holds 1,024 station contexts in two single-port 512x64
banks, interleaved on ``AID[0]`` (bank ``AID[0]``, row ``AID[9:1]``). A word
holds:

====== ===== ==================================================
bits   width field
====== ===== ==================================================
63:61  3     tag, ``AID[12:10]``
60     1     valid
59:36  24    gain indices, antenna ``a`` at ``[36+6a +: 6]``
35:20  16    frequency word
19:10  10    timing offset
9:2    8     RSSI
1:0    2     zero
====== ===== ==================================================

The cache is direct-mapped, so two stations with equal ``AID[9:0]`` evict
each other. They miss and never read each other's data.

``mac_aid_valid`` loads ``mac_aid`` into the slot AID register and restarts
the timing-offset count. The packet context is the set of values that a
write-back stores: the gains on ``dfe_gain`` in cycle 4 of the latest restore,
the timing offset and RSSI of the latest detection, and ``mac_freq`` in the
accept cycle. The first three are zero until the first restore after reset.

Context restore
^^^^^^^^^^^^^^^

Cycle 0 is the cycle in which ``mac_detect`` is high.

===== =========================================================================
cycle step
===== =========================================================================
0     bank ``AID[0]`` is read at row ``AID[9:1]``; AID, and the write-back
      buffer's match and data, are captured for this restore
1     the macro reads
2     read data registered at the macro outputs
3     bank select and tag compare registered
4     on a hit, gains in ``dfe_gain`` and word in ``mac_freq``; ``mac_ctx_valid``
      high with ``mac_hit``, ``mac_timing`` and ``mac_rssi``
===== =========================================================================

The restore latency is 4 cycles against the specification's 7. A change of
``mac_aid`` after cycle 0 does not affect the restore in progress. The cache
behaves as if every accepted write-back were written in its accept cycle: a
restore hits when the latest write-back accepted before its cycle 0, since the
last clear, into its row carries the same AID, and it returns that context. In
the macro a row hits when its valid bit is set and its tag equals
``AID[12:10]``. A write-back still in the buffer is forwarded when its AID
matches, and a buffered write-back of another AID into the same row makes the
restore miss. ``mac_hit``, ``mac_timing`` and ``mac_rssi`` hold until the next
restore.

Write-back
^^^^^^^^^^

``mac_accept`` writes the packet context under ``mac_accept_aid`` through a
one-entry buffer. The buffer writes in every cycle in which no restore reads
its bank, normally the cycle after the accept. An accept is dropped, and
counted in ``CNT_DROP`` one cycle later, during a clear sweep or while the
buffer holds a context that is not written in that cycle. An accept in the
buffer's write cycle is taken.

Ordering: a restore returns every write-back whose ``mac_accept`` came in a
cycle before its cycle 0, from the buffer or from the macro. An accept in
cycle 0 or later is not returned by that restore.

Clear sweep
^^^^^^^^^^^

After every core reset, and on the ``FLUSH`` command, both banks are written
with zero words. The sweep starts in the flush cycle (the core cycle that
starts at the ``axi_clk`` edge accepting the write) and clears rows 0 to 511 in
the next 512 cycles, while ``STATUS.SWEEP`` is high. A detection in the flush
cycle or during the sweep misses without reading, and an accept then is
dropped. A restore whose cycle 0 precedes the flush cycle returns what it read.
The buffer is not cleared by a flush, because it always drains in the flush
cycle. The sweep after a core reset starts in the first cycle after the
reset, so an accept in that cycle is dropped, and it ends long before the first
detection is possible (128 samples). A flush while a sweep runs restarts it at row 0.

Registers
---------

The register file is on ``axi_clk``. Its fields are read by the core domain
as synchronous signals, and the counters are read from the core domain in the
same way. The ``FLUSH`` command crosses as a one-cycle ``axi_clk`` pulse that
the core domain edge-detects. See the interface document for the map.

Resets
------

Each reset port is sampled by a synchronizer on its own clock, so each
domain's reset is asserted and released on its clock edge. The raw port
reaches only the first stage. Both clocks must run while either reset is low.

=================== ============================================================
event               effect
=================== ============================================================
core reset alone    every core register returns to its reset value: sample
                    index, sums, AGC gains, NCO, playback and framer, the
                    write-back buffer and counters. A clear sweep follows.
                    ``dfe_valid``, ``mac_aid_valid``, ``mac_accept``,
                    ``fft_gi_valid`` and ``fft_end`` are ignored and
                    ``fft_valid`` is low. The register file keeps its values.
axi reset alone     the register file returns to reset values, which the core
                    uses from then on. The core domain keeps running.
                    ``axi_bvalid`` and ``axi_rvalid`` are cleared.
either reset        every ``axi_*ready`` is low. During a core reset alone
                    only the response to a transfer accepted before the
                    close is given.
=================== ============================================================

The core reset synchronizer has five stages. The second gives an early copy
of the reset, and the fifth is the domain's reset, three core_clk cycles later.
The register file samples both on ``axi_clk`` and keeps its AXI port open only
while both are high. It so closes at the first ``axi_clk`` edge after the early
copy asserts, which is before the core domain enters reset, and reopens at the
first ``axi_clk`` edge after the core domain has left reset. The axi reset
synchronizer has two stages. A transfer accepted before the close completes
normally: a written field keeps its value, a ``FLUSH`` whose pulse meets the
core reset is absorbed by the sweep that the reset starts, and a read returns
the value at its acceptance.

Minimum reset lengths, long enough for every stage, pipeline and handshake
they must clear:

=========== =====================================================
port        minimum low time
=========== =====================================================
core_rst_n  3 core_clk periods (25.4 ns)
axi_rst_n   3 axi_clk periods (50.8 ns)
=========== =====================================================

In scan test (``test_mode`` high) each domain's reset comes straight from its
port.

Clocking
--------

================ ============ ========== ==========================================
clock            port         period     registers
================ ============ ========== ==========================================
``core_clk``     ``core_clk`` 8.474 ns   datapath, memories, DFE, FFT and MAC ports
``axi_clk``      ``axi_clk``  16.948 ns  register file and AXI port
================ ============ ========== ==========================================

``axi_clk`` is ``core_clk`` divided by two outside the block, with aligned
rising edges, so both clocks are defined from time 0 and every path between
them is timed as a synchronous path with no synchronizer. The clock trees of
both are balanced against each other. Setup uncertainty is 0.25 ns and hold
uncertainty 0.05 ns, with 5 % on-chip variation early and late. In scan shift
both ports carry the 40 ns test clock.

Every port is registered at the pin. Port budgets count from the mean clock
arrival at the registers, so the port registers are kept near it.

=============== ======= ========= ==========================================
interface       edge    budget    share of the period
=============== ======= ========= ==========================================
DFE             west    5.5 ns    65 %, leaving under 3 ns to the first flop
FFT stream      east    3.8 ns    45 %
MAC             north   3.4 ns    40 %
AXI4-Lite       north   8.0 ns    47 % of ``axi_clk``
scan and test   south   50 %      in both modes
=============== ======= ========= ==========================================

Clock gates (``rxfe_clock_gate``, a latch-based gate with ``scan_en`` on its
test enable) hold wide register groups that load rarely, such as the LTF sums,
the CORDIC state and the register file. Each SRAM read port is registered by
flops at its outputs. The 512-word macros give data 6.4 to 6.7 ns after the
clock at the slow corner, which leaves about 0.85 ns after derate, uncertainty
and a scan flop's setup. The macro inputs need up to 1.4 ns of hold at the
slow corner, so every live macro input gets hold buffers (see Flow margins).

Clock trees
^^^^^^^^^^^

The library allows a fanout of 8 on every net, clock nets included, so a leaf
buffer drives at most 8 clock pins. Eight scan flop clock pins (2.75 fF each
at the slow corner) and the median leaf wire of the routed tree (12.6 fF,
about 90 um) load a ``sg13g2_buf_4`` with 35 fF, which it drives with an
80 ps slew at the slow corner. The tree's slew aim of 0.2 ns therefore binds
only on the trunk, where a ``sg13g2_buf_4`` reaches it at 116 fF (about
650 um of clock wire) and a ``sg13g2_buf_8`` at 237 fF.

Buffers stand at most 300 um apart. At the platform's clock wire figures
(2.49 ohm and 0.145 fF per um) such a segment into a ``sg13g2_buf_8`` input
adds 22 ps of Elmore delay and about 31 ps of slew, and the stage takes about
0.17 ns at the slow corner. With 100 um between buffers and the library's
84 ps slew aim, ``core_clk`` needed 28 to 30 levels and 3.9 ns (run cts-a).

``core_clk`` has 4,501 sinks (4,485 flops and 16 SRAM clock pins), which
need 5 levels of fanout 8, and its farthest flop lies 2,400 um (Manhattan)
from the port, which needs 8 segments. A tree of 9 to 13 levels at 0.17 to
0.23 ns each, 1.6 to 2.6 ns at the slow corner, was expected, with more
levels behind the clock gates. The routed tree of release 1.1 has 17 to 19
levels of 0.14 ns on average, since most segments are far shorter than
300 um (135 um of wire per buffer on average), and 997 buffers. Its latency
to the flops is 2.699 ns on average at the slow corner (2.606 to 2.804 ns).
``axi_clk`` has 129 flops, which need 3 levels and 6 segments. Its tree has
11 levels, and the clock stage adds 7 buffers at its root until its mean
register arrival is within 50 ps of ``core_clk``'s (13 ps in release 1.1).

The tree builder may spend no skew on purpose, so that the port registers
stay near the mean arrival that the port budgets count from, and the skew it
aims at is 0.15 ns. Sign-off reads 0.197 ns of clock skew and 0.090 ns of
skew among the port registers in release 1.1.

Floorplan
---------

The block is one flat level with a rectangular outline of 1.5 to 1, long side
east-west. The core is sized at 54 % utilization, counted as standard-cell
area with scan flops plus macro area over core area, before clock tree and
repair:

``core area = (cell area + flops x 14.51 um2 + macro area) / 0.54``

where 14.51 um2 is the growth of a flop in the scan swap (``sg13g2_dfrbpq_1``
to ``sg13g2_sdfrbpq_1``). At ``LANES`` = 3 the synthesis of the frozen RTL
gives 514,095 um2 of cells and 4,614 flops, and the nine macros take
1,300,372 um2, so the core is 3,484,104 um2, or 2286.24 by 1523.34 um on the
site grid. A margin of 15 um on every side holds the grid's edge, so the die is
2316.96 by 1553.58 um (3,599,583 um2). This outline was fixed at RTL freeze
and is one of the specification's limits: the die area lies between 3,599,000
and 3,599,583 um2.

The macros stand in two columns, flush with the south edge:

======== ================================ ========== ==============================
column   macros, south to north           width      beside
======== ================================ ========== ==============================
A        STF lag, LTF lag 0 and 1,        785 um     west band (input registers,
         context banks 0 and 1                       gain and STF of the lanes)
B        look-back 0 to 3                 685 um     east band (framer)
======== ================================ ========== ==============================

Macros that face each other share a channel for their pins, which all lie on
one edge, and back-to-back macros are 20 um apart. Each channel's height is
derived from the synthesized area of the cells bound to it (read-data flops,
macro input registers, hold buffers and the arithmetic placed there) at 60 %
local density, and is at least 100 um. The centre band between the columns
holds the combiner, the CORDIC and the NCO. Pins follow the data flow: DFE on
the west edge, antennas 0 to 3 from south to north with each antenna's inputs
beside its gain outputs; FFT on the east; MAC over column A and AXI over
column B on the north; clocks, resets, scan and ``test_mode`` on the south.

The density applies over the column's width. The LTF channel takes half of the LTF lag unit and a quarter of the lanes, because
each lane shares one complex multiplier between its LTF sums and its
derotator. Each derotator channel takes half of the look-back unit and an
eighth of the lanes. On the frozen RTL this gives:

=============== ============ ============================== ==========
channel         column       cell area bound (um2)          height (um)
=============== ============ ============================== ==========
STF and LTF 0   A            24,881                         100
LTF 1           A            80,184                         171
context         A            34,733                         100
derotators 0, 1 B            54,488                         133
derotators 2, 3 B            54,488                         133
=============== ============ ============================== ==========

Column A then ends 173 um and column B 358 um below the north core edge,
which leaves room for the AXI slave and registers over column B and the
context engine's output registers over column A.

Signals may use Metal1 to Metal5. The router is given Metal2 to Metal5, and
Metal1 carries the rails, the cells' pins and the decap cells only, because a
long Metal1 wire beside an SRAM broke rule M1.e. The SRAMs block Metal1 to
Metal3 entirely and 93 % of Metal4, so only Metal5 crosses them. TopMetal2 is
left to the chip.

Power
-----

The block has one supply, ``VDD`` at 1.2 V, and ground ``VSS``. In the
testbench's workload run sign-off read 23.28 mW at the typical corner in
release 1.0, the SRAMs' 0.94 mW included. That is 19.4 mA, and 137 pF
switched per cycle (23.28 mW over 1.2 V squared and 118 MHz), so 164 pC per
cycle. The decap cells of release 1.1 add their leakage (see Decoupling).

Grid
^^^^

=============== ========= ========== ==============================================
layer           width     pitch      use
=============== ========= ========== ==============================================
Metal1          0.44 um   3.78 um    rails on every row edge, VDD and VSS alternating
Metal5          2.0 um    20 um      over each SRAM, crossing its Metal4 supply pins
                                     (VSS 5 um, VDD 15 um above the macro's edge)
TopMetal1       2.2 um    75.6 um    north-south, VDD and VSS 37.8 um apart; the
                                     block's supply pins
=============== ========= ========== ==============================================

Each crossing of a rail and a TopMetal1 stripe has a via stack of five cuts
on each of Via1 to Via4 (the most that fit in the 0.44 um by 2.2 um overlap)
and two TopVia1 cuts, 18 ohm in all at the technology LEF's 20 ohm a cut and
4 ohm a TopVia1 cut.

Spread over the 2.18 mm2 of standard-cell area, the workload current gives a
VDD rail 67 nA per um (each rail serves two rows). Between two stripes of one
net 75.6 um apart the rail then drops 15 uV (i r L^2 / 8 at 0.31 ohm per um)
and each via stack 0.09 mV, for 5.1 uA. The IR limit of 36 mV would allow a
stripe pitch of 3.5 mm at this average, or 970 um where the current is ten
times the average. The via current limit binds first: the technology LEF
allows 0.4 mA per um2 of cut on Via1 to Via4, which is 14.4 uA per 0.19 um
cut and 72 uA per stack. At ten times the average current a stack at 75.6 um
pitch carries 51 uA (71 % of that), and the pitch may be at most 107 um. A
pitch of 75.6 um (20 rows) stays inside it and crosses each SRAM with 9 or 10
stripes of each net. A TopMetal1 stripe holds two TopVia1 cuts across its
width from 2.10 um on, and one at the layer's minimum of 1.64 um, so the
stripes are 2.2 um wide.

A 2.0 um Metal5 stripe every 20 um lies wholly on any Metal4 pin of 22 um or
more, whatever the offset. The shortest ``VDD!`` pin of the three SRAM
masters is 38.8 um, so every one of them is crossed by two or three ``VDD``
stripes in either orientation.

Release 1.1 reads a worst static drop of 2.38 mV on ``VDD`` (0.20 %) and
0.64 mV on ``VSS``, against the 3 % (36 mV) limit per rail. Both worst points
are clock buffers at the open end of a rail that starts at a macro's halo and
is fed from one side only, 58 um (``VDD``) and 72 um (``VSS``) from its first
via stack. The TopMetal1 stripes count as ideal sources in that figure. Each
stripe has 14.6 ohm from end to end and carries 0.65 mA, so a chip that feeds
each stripe at both ends adds about 1.2 mV.

Decoupling
^^^^^^^^^^

The cells are timed at 1.08 V at the slow corner, 10 % below nominal, so
static drop and supply noise together must stay within 120 mV. The static
limit takes 3 % on each rail, 6 % for the two, which leaves 4 % (48 mV) for
the droop of one cycle. If the on-die capacitance alone supplied a whole
cycle's charge of 164 pC, it would need

``C = 164 pC / 48 mV = 3.4 nF``

which is an upper bound, because the grid and the chip's supply deliver part
of the charge within the cycle, and the cells' own capacitance and the SRAMs'
are not counted.

The kit gives no capacitance for its decap cells. An AC analysis of the
kit's netlists of ``sg13g2_decap_8`` and ``sg13g2_decap_4`` at each Liberty
corner's supply and temperature (``make decap-figures``) gives the figures
below. The gate oxide alone (2.24 nm for the NMOS, 1.97 nm for the PMOS, of
1 um long devices 2.84 um wide in all) would give 48 fF for the larger cell,
and the simulated figure is lower because of poly depletion and the channel
charge's depth.

=============== ======= =========== =========== ===========
cell            sites   slow        typical     fast
=============== ======= =========== =========== ===========
sg13g2_decap_8  7       33.8 fF     35.5 fF     36.9 fF
sg13g2_decap_4  4       17.1 fF     17.9 fF     18.6 fF
=============== ======= =========== =========== ===========

Even the whole free area of the core holds only about the bound, so every
gap that a decap cell fits takes one, the larger first, before detailed
routing. No room is kept back for ECOs: the flow's ECO stage removes the
decap and fill cells before its repair and places them again afterwards, and
a later change may take decap sites the same way. Gaps of one to three sites
fit no decap cell and take ``sg13g2_fill_2`` and ``sg13g2_fill_1``.

In release 1.1 the core holds 96,120 ``sg13g2_decap_8`` and 8,272
``sg13g2_decap_4`` (1.28 mm2), with 55,100 um2 of plain fill left over, and
3.39 nF at the slow corner, 3.56 nF at typical and 3.70 nF at fast. Their
leakage is 19.8 uW at the slow corner, 79.3 uW at typical and 294.5 uW at
fast (the kit's Liberty; the simulations agree within 2 %). Sign-off's power
figure at typical includes it: 23.37 mW, of which the decap's leakage is
0.34 %.

Test
----

Full scan with eight chains, seven on ``core_clk`` and one on ``axi_clk``, so
no chain needs a lockup latch. Flops are swapped for scan flops after the
floorplan and stitched by location after a first global placement. The reset
synchronizer flops stay out of the chains. ``scan_en`` drives every clock
gate's test enable. In ``test_mode`` each domain's reset comes from its port.

Flow margins
------------

The figures measured beside each margin come from the flow's stage logs and
the sign-off command in release 1.1.

Placement
^^^^^^^^^

The placer packs cells to a local density of 60 %, while the scan-swapped
cells fill only 29 % of the core's free area. The rest is left for the clock
tree, repair and decap, and short wires keep repair small. From the scan swap
to the routed layout the cell area grows by 16.9 % (98,500 um2: port buffers
and placement repair 9.4 %, the trees 3.3 %, repair and hold buffers the
rest), which takes the utilization from 54.02 % to 56.85 %. The floorplan
allows 3 points. The densest macro channel, the context channel, ends at
66 % of its placeable area.

Repair keeps slews and loads 20 % inside the Liberty limits, and every slew
under 0.8 ns, so that the differences between the flow's parasitics and
sign-off's extraction do not break the limits that sign-off holds at the
Liberty values.

Every switching port gets an ``sg13g2_buf_1`` of its own at the pin (193
inputs, 206 outputs) before repair, so that no port meets logic directly.
The smallest buffer gives the inputs 2.1 fF. Repair later turned a third of
these cells into larger buffers or, on inputs, into hold delay cells.

Global routing
^^^^^^^^^^^^^^

A global-route cell is 7.2 um square, which holds 15 tracks on Metal2 and
Metal4 (0.48 um pitch) and 17 on Metal3 and Metal5 (0.42 um). The
adjustments take a share of each layer's capacity away from the global
router and leave it to the detailed router:

========= =========== ========================= ==============================================
layer     adjustment  tracks left per cell      reason
========= =========== ========================= ==============================================
Metal2    0.45        8 of 15                   all pin access lands on Metal2 (151,000 Via1
                                                landings), and the SRAM pin rows put up to
                                                11 Metal2 pins into one cell
Metal3    0.25        12 or 13 of 17            at 0.5 the east mouth of the STF and LTF 0
                                                channel overflowed, where the lane buses
                                                leave column A
Metal4    0.15        12 of 15
Metal5    0.05        16 of 17                  the only layer across the SRAMs, for the
                                                lane buses over column A
========= =========== ========================= ==============================================

Runs grt-a to grt-d took the adjustments from 0.65, 0.5, 0.15 and 0.15 (302
edges over capacity) to these (3 edges). In release 1.1 the global route
ends with no edge over capacity, and uses 19.3 %, 16.7 %, 18.2 % and 11.2 %
of the adjusted capacity of Metal2 to Metal5. The detailed route starts only
when at most 5 edges are over capacity.

Setup and hold
^^^^^^^^^^^^^^

Repair after global routing aims at 0.1 ns of setup slack, and detailed
routing starts only when the slow corner's setup slack on global routes is
at least -0.15 ns. In release 1.1 setup is +0.468 ns on global routes,
+0.539 ns in the flow's extraction of the routed layout and +0.510 ns at
sign-off.

Hold is repaired to a margin of 0.1 ns at both corners after the tree, after
global routing and again on the routed database. The fast corner binds,
since the cells are 2.28 times faster there than at the slow corner, so a
delay sized for one corner is far off at the other. The SRAM data inputs
need 0.95 ns of hold at the slow corner and 0.35 ns at the fast one. The
margin covers what the flow's parasitics miss: on the routed layout the
fast corner's worst hold slack fell from +0.101 ns on global routes to
+0.036 ns, and sign-off's fast corner takes the capacitance times 0.88 on top.
The routed repair brings it back to +0.113 ns in the flow, and sign-off reads
+0.112 ns at the fast corner and +0.331 ns at the slow one.

Views
^^^^^

Each corner's SPEF view takes the nominal extraction's capacitance times
1.12 (slow), 1.0 (typical) or 0.88 (fast), the factors with which sign-off
times its corners over the kit's nominal rules. Flat timing of the views
then gives sign-off's worst slacks, as the integration notes list.

Decap
^^^^^

The decap amount is derived under Power (Decoupling): every gap of four or
more sites.

Rearm ECO
---------

Release 1.2 adds the wait after an end or abort (Detection) and
``STATUS.REARM`` as a functional ECO on the routed release 1.1 layout. The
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
or abort (Detection), so a strobe in or after that cycle always counts as
after it and a strobe 30 cycles before it always as in the packet.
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

The plan also displaces 51 decap and fill cells of release 1.1, which the
frozen-layout check lists under its exceptions with the new clock sink and
the removed gates. Setup on every path must stay above the release 1.1
worst slack less the flow's 0.1 ns repair margin (+0.41 ns at sign-off), and
hold at or above 0 at both corners, in both modes.
