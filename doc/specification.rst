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

Each antenna lane handles one or two antennas. ``LANES`` (2 to 4, default 3)
is the sizing parameter of the RTL: lane ``l`` serves antennas ``l`` and
``l + LANES`` where these exist. The function below does not depend on it.

Notation
--------

Sample indices count accepted ``dfe_valid`` strobes since the end of the last
core reset, starting at 0. ``x >>> k`` is an arithmetic shift right (floor
division by 2^k), ``trunc(v)`` rounds toward zero, ``sat_N(v)`` clamps ``v`` to the N-bit two's complement range,
``conj`` is the complex conjugate and a complex product ``(a + jb)(c - jd)`` is
``(ac + bd) + j(bc - ad)``. Phases and angles are 16-bit words in which 65536
is one turn. "Wrap" means modulo 2^16 as two's complement.

Input and digital gain
----------------------

On each strobe the input registers capture ``x_a[n] = dfe_i[10a+9:10a] + j
dfe_q[10a+9:10a]``, two's complement. The digital gain ``G_a`` is the unsigned
byte of register ``DGAIN`` (reset value 16, unity). A ``DGAIN`` write may
take effect one sample later on some antennas than on others. The gained
sample is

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

| ``cr = trunc(Re(Cs[n]) / 512)``, ``ci = trunc(Im(Cs[n]) / 512)``, ``pp = Ps[n] >> 9``
| ``above[n] = (n >= 128) and (64 (cr^2 + ci^2) > THRESHOLD * pp^2)``

where ``THRESHOLD`` is a 7-bit field of register ``DETECT`` (reset value 32, a
normalized correlation of 0.71). The correlation is scaled toward zero so
that a small negative part gives 0, as a small positive one does, and the
comparison keeps the normalized threshold at low levels. Uncorrelated
noise, whose normalized correlation is near 0, stays below the threshold at
every level. A plateau counter ``count[n]`` is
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

The combiner evaluates a sample in ten steps after the lanes deliver its
sums, and compares the metric with the threshold in step 8, about 22 cycles
after the sample's strobe and always fewer than 30. The wait is the register
``rearm``, reset to 0. It is set in every cycle in which the receiver is
busy, and cleared in step 8 of a sample whose comparison is false while the
receiver is idle. The ``above`` register takes the comparison in step 8 only
while the receiver is idle and ``rearm`` is clear, and 0 otherwise, so the
plateau count stays 0 through a packet and the wait. The detection clears
the count, which stays 0 even when the packet ends before the next sample
is evaluated. The busy state falls in the second cycle after an end and in
the cycle after the ``fft_abort`` pulse, so a strobe in or after the end or
abort cycle always counts as after it and a strobe 30 cycles before it
always as in the packet.
``STATUS.REARM`` is ``rearm`` while the receiver is idle, read from the same
busy state as ``STATUS.BUSY``. The count differs from ``count[n]`` above only
while detection is blocked, and both are 0 at the sample that ends the wait.

Software can turn the wait off with ``CTRL.REARM_OFF`` (release 2.1, reset
value 0). While the core sees the field set, an end or abort starts no wait,
so detection is armed again at once as in release 1.1. The combiner holds
its count at 0 while the receiver is busy, so a plateau that is still
running at the end then detects again at the ``PLATEAU``-th sample after the
end or abort, and ``STATUS.REARM`` stays 0. In the combiner, ``rearm`` is cleared in every
cycle in which the core sees the field set, ahead of the set by the busy
state, and takes its release 2.0 value otherwise.

The field changes at the end of its write handshake (the ``axi_clk`` cycle
in which ``axi_awready`` is high), and the core uses the new value from the
third ``core_clk`` cycle counted from the first cycle of the handshake. The
bounds below count from that first cycle, and those that meet an end or abort
leave a cycle of margin.

* A write of 1 during a wait ends it. ``STATUS.REARM`` is 0 from the fourth
  cycle of the handshake on. A sample whose strobe comes in or after the
  handshake's first cycle counts as armed, and one whose strobe comes 30 or
  more cycles before it counts in the wait.
* A write of 1 or 0 whose handshake begins 4 or more cycles before an end or
  abort governs that end. One that begins later, up to the cycle of the end
  or abort itself, may govern it or not. With a 1 that comes too late, the
  wait lasts at most until the fourth cycle of the handshake.
* A write of 0 during a packet restores the wait for the end or abort of
  that packet, by the rule above, so a plateau that outlasts the packet does
  not detect again. A write of 0 while the receiver is idle and no wait runs
  starts no wait. A plateau that is running then detects as it would with
  the field at 1, and the next end or abort starts a wait.
* The AXI reset alone clears the field with the rest of the register file,
  and the core uses the 0 within three cycles of the ``axi_clk`` edge at
  which the register file enters reset. A wait that runs goes on, and the
  next end or abort starts a wait. The core reset alone ends a wait, as
  always, and leaves the field as it was.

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
  ``mac_aid_valid`` since reset. A ``mac_aid_valid`` after the strobe of
  sample ``d`` does not change its timing offset.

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
packet.

The unit shifts once a cycle, by 4 while either part needs more than 18 bits
and by 1 after that, and takes one more cycle to enter the iterations. A part
of 34 bits is the slowest to normalize, with four shifts by 4 and three by 1,
so normalizing takes at most eight cycles. With the cycle that starts the job
and the 14 iterations, a job takes at most 23 cycles, and its result appears
in the 23rd cycle after the request. Two requests with no end or abort between
them must be at least 23 cycles apart, so that every request finds the unit
idle. The combiner keeps to this rule, because the coarse request comes with
the detection and the fine request only after the packet's own LTF window, at
least 769 samples later. The unit would hold a request that finds it busy in a
one-entry queue and start it after the running job, but under the rule the
queue stays empty. An end or abort discards every pending request and result,
so that none reaches the next packet.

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
   256 steps (31.25 kHz, plus or minus 15.6 kHz). The final word is
   ``ref + sext_8(wrap(wf - ref))``, where ``sext_8`` takes the low 8 bits as
   a signed number.
4. ``F`` takes the final word when playback reaches the first sample of SIG
   (``k = 1280``, below), which is a symbol boundary. If the final word is not
   ready then, playback waits for it. ``F`` never changes inside an FFT window.

``F`` holds its value between packets. With a sample rate of 8 Msps one step
of ``F`` is 122.07 Hz. The coarse word reaches plus or minus 62.5 kHz.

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
back. It never reads an unwritten sample. Playback stops while a window word
waits at ``fft_data`` with ``fft_ready`` low and four samples after it have
been read and wait behind it. Dropped positions pass while ``fft_ready`` is
low, and wait only behind a waiting sample. The 32nd guard sample of a symbol
from 5 on waits until the previous window has left. From the end of SIG until
the guard-interval mode arrives, playback reads at most one sample per slot
(see `Framer`_).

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
the symbol of the last ``fft_data`` word that has left. After symbol 511, the
largest ``fft_gi_symbol``, a strobe takes effect from symbol ``c + 1``.
Between two windows ``c`` may also be the next symbol, whose guard length is
fixed at its 32nd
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
for one cycle and counts the event. ``fft_abort`` is high at most 8 cycles
after the input strobe that causes the abort. After an end or an abort the
playback stops, the AGC resumes and the receiver is idle again, with detection
waiting for the plateau to fall (Detection). Samples that playback read for
the ended packet never enter the next packet's stream, even when they are
still being derotated at its detection.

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
write-back stores: the gains on ``dfe_gain``, the timing offset and the RSSI
as they stand in the latest restore cycle 4 before the accept cycle, and
``mac_freq`` in the accept cycle. The first three are zero when there has
been no such cycle since reset.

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
core_rst_n  4 core_clk periods (33.9 ns)
axi_rst_n   3 axi_clk periods (50.9 ns)
=========== =====================================================

A core reset of four periods is sampled low on at least three edges at any
phase, so the early copy stays low until the core domain is in reset.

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
test enable) hold every register group that loads in fewer than about half
of the cycles, and the SRAMs of the look-back, the lags and the context
engine (Power, Clock gating). Each macro's clock pins have a gate of their
own, on the enable of the gate of its read data registers, so that the
layout can clock the macro ahead of the registers that drive its inputs.
Each SRAM read port is registered by flops at its outputs. The 512-word
macros give data 6.4 to 6.7 ns after the clock at the slow corner, which
leaves about 0.85 ns after derate, uncertainty and a scan flop's setup when
the macro and its read data registers share a clock arrival. The macros'
Liberty asks for up to 1.20 ns of hold on ``A_DIN`` and 1.38 ns on
``A_ADDR`` at the slow corner and up to 0.48 and 0.64 ns at the fast corner,
rising with the slews. At the slews of the layout the timer reads 0.31 to
0.42 ns at the fast corner, so a macro clocked with its input registers
needs hold cells on every live input, and one clocked about 0.3 ns earlier
at the fast corner needs almost none (Power, Clock tree plan).

Clock trees
^^^^^^^^^^^

The library allows a fanout of 8 on every net, clock nets included, so a leaf
buffer drives at most 8 clock pins. Eight scan flop clock pins (2.75 fF each
at the slow corner) and the median leaf wire of the routed tree (12.6 fF,
about 90 um) load a ``sg13g2_buf_4`` with 35 fF, which it drives with an
80 ps slew at the slow corner. The tree's slew aim of 0.2 ns therefore binds
only on the trunk, where a ``sg13g2_buf_4`` reaches it at 116 fF (about
650 um of clock wire) and a ``sg13g2_buf_8`` at 237 fF.

Trunk cells stand at most 600 um apart. At the platform's clock wire figures
(2.49 ohm and 0.145 fF per um) such a segment carries 87 fF and adds about
70 ps of Elmore delay into a ``sg13g2_buf_8`` input. The tree builder uses
the distance as a bound, not a spacing: with 300 um it joined far cells in
pairs and built 17 to 20 levels (layout-1), and with 100 um and the
library's 84 ps slew aim ``core_clk`` needed 28 to 30 levels and 3.9 ns
(run cts-a).

``core_clk`` has 4,501 sinks (4,485 flops and 16 SRAM clock pins), which
need 5 levels of fanout 8, and its farthest flop lies 2,400 um (Manhattan)
from the port, which needs 8 segments. A tree of 9 to 13 levels at 0.17 to
0.23 ns each, 1.6 to 2.6 ns at the slow corner, was expected, with more
levels behind the clock gates. Release 3.0's tree meets that (Power, Clock
tree plan). The routed tree of release 1.1 had 17 to 19
levels of 0.14 ns on average, since most segments are far shorter than
300 um (135 um of wire per buffer on average), and 997 buffers. Its latency
to the flops was 2.699 ns on average at the slow corner (2.606 to 2.804 ns).
``axi_clk`` has 143 flops, which need 3 levels and 6 segments. The clock
stage delays its root until its mean register arrival is within 50 ps of
``core_clk``'s, with the slowest cell of a list (``sg13g2_dlygate4sd3_1`` to
``sg13g2_buf_8``) that does not overshoot, one delay cell in release 3.0
where release 1.1 took 7 buffers and release 2.1 nine.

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
and 3,599,583 um2. The flow takes the fixed core size from its settings. The
RTL of release 2.0, with the wait after an end or abort (Detection), gives
514,987 um2 of cells and 4,615 flops, which would ask for one more site of
width. On the fixed outline it fills 54.05 % after the scan swap. The gated RTL of release 3.0 (Power,
Clock gating) gives 487,710 um2 and 4,616 flops and fills 53.27 %, so the
floorplan check holds the utilization after the scan swap at 54.5 % or
less rather than at 54 % within half a point.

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

Workload power
^^^^^^^^^^^^^^

Sign-off's power run of release 2.1 (release-11, typical corner, the
testbench's workload) reads 23.78 mW, and 79 % of it is clock:

================================================ ======== ==========
group                                            cells    power
================================================ ======== ==========
flops                                            4,685    12.57 mW
clock tree buffers                               1,117    6.61 mW
other logic (repair, port and hold buffers)      39,601   3.31 mW
SRAMs                                            9        0.93 mW
delay cells, clock gates, decap, fill, spares             0.35 mW
================================================ ======== ==========

A DFE sample arrives every 14.75 ``core_clk`` cycles in the workload
(``dfe_valid`` is high in 6.78 % of the cycles), and most registers load
once a sample or less. A ``sg13g2_sdfrbpq_1`` that sees every clock edge
takes 3.8 uW (median) to 4.6 uW at typical, that is 32 to 39 fJ a cycle,
nearly all of it internal energy of the clock pin, while one behind a
closed gate takes under 0.3 uW. In release 2.1, 2,472 flops take 2 uW or
more (11.27 mW together): the combiner (405), the three lanes (918), the
DFE interface (230), the look-back (181), the context engine (168), the
NCO (156), the LTF and STF lags (166), the CORDIC (88), the framer (77)
and the 69 spare flops. The 36 clock gates of release 2.1 hold 1,045
flops that take under 0.3 uW each.

A leaf buffer (``sg13g2_buf_4``, 6.5 uW on average) drives up to eight
clock pins, so each flop also costs about 7 fJ a cycle in the leaf level,
and that cost stops too when the flops behind it are gated.

Clock gating
^^^^^^^^^^^^

Every register group that loads in fewer than about half of the
workload's cycles is clocked through a ``rxfe_clock_gate`` whose enable is
the group's load condition. Where the enable is exactly the load
condition, the register loads unconditionally on the gated clock and its
hold multiplexer goes. The enable comes from registers through shallow
logic, because the gate's clock arrives earlier than its flops' clock by
the subtree below it. The gate of the DFE sample pins is the one exception:
its enable is ``dfe_valid`` at the port, whose budget leaves it about 3 ns. The gate's test enable is ``scan_en``, so shift
clocks every flop, and the gate is open while its domain's reset is
asserted.

A gate costs about 21 fJ a cycle (``sg13g2_slgcp_1``, 1.8 to 3.0 uW in
release 2.1) and one clock pin of the tree above it (7 fJ). A flop
behind it that loads in a share ``s`` of the cycles saves about
``39 fJ x (1 - s)``, so at ``s`` = 0.5 two flops pay for a gate and at one
load a sample one flop does. In area the gate and its reset term (about
38 um2) replace hold multiplexers of 18 um2 each, so a group narrower
than four flops is left on the free clock. The spare flops stay on the
free clock (73 flops in the base, about 0.33 mW), because a spare must be usable by a
change in the metal layers alone without a gate of its own.

The gates and their open share in the workload run (seed 1, 441,278
cycles) are below. Where the enable is wider than the load
condition, the inner condition stays. The look-back, the lags and the
context engine have two gates on one enable for each macro, one for the
macro's clock pins and one for its read data registers, which are loaded in
the cycle after a read, so every read cycle and the cycle after it are
open.

=================== ======================================= ======= ========
unit and gate       enable                                  flops   open
=================== ======================================= ======= ========
DFE interface       ``dfe_valid`` at the port               80      6.78 %
                    registered ``dfe_valid``                124     6.78 %
                    gain steps or a restore                 24      0.01 %
combiner            a counted sample, the STF sums          125     6.78 %
                    multiply steps 1 to 6                   64      33.9 %
                    correlation and bound steps             64      13.6 %
                    a decision, packet and CORDIC request   140     0.5 to 6.8 %
NCO                 phase step, table and sine/cosine       52      6.3 to 12.6 %
                    per-packet words and frequency          89      0.002 to 0.006 %
CORDIC              queue and result                        83      0 to 0.01 %
look-back           buffer banks (with the macros)          96      19.3 %
                    counters, pointers, read address        77      6.3 to 31.9 %
LTF lag             two banks (with the macros)             96      20.3 %
STF lag             one bank (with the macro)               64      27.1 %
context engine      two banks (with the macros), sweep      134     0.12 %
framer              queue head, deadline, pending GI,       46      0 to 6.3 %
                    samples in flight
lanes               gain, STF passes and sums, rotation,    1,719   0.6 to 40.7 %
                    LTF and late terms, per antenna
=================== ======================================= ======= ========

Left on the free clock are the port registers that load every cycle
(``pin_valid`` and the GI pins), the 4-bit step counter
of the combiner (68 % of cycles), the packet-control flops of the NCO
(high in 92 % of the workload's cycles), single strobe and state flops, and
the spare flops. The register file on ``axi_clk`` is gated as before.

Clock tree plan
^^^^^^^^^^^^^^^

Release 2.1's ``core_clk`` tree (release-11, ``make clock-tree``) reaches
its flops through 16 to 19 levels with 2.676 ns of insertion on average at
the slow corner (2.562 to 2.801 ns). Its trunk from the port in the middle
of the south edge takes 4 levels of about 300 um. Levels 5 to 15 drive only
one or two loads each over 45 to 146 um of wire, so they are pairwise
splits and padding for the skew limit, not distance or fanout. The leaves
take two levels, and the gates of release 2.1 tap the tree at levels 10 to
14 and add a subtree of 3 to 5 levels of their own, so every flop at 17 to
19 levels is behind a gate. ``axi_clk`` has 9 balance buffers at its root.

The floorplan asks for less. The farthest flop is 2,400 um from the port,
and 4,545 sinks need 5 levels of fanout 8 (Clock trees). The plan was a
trunk of 2 to 3 levels, a branching of fanout 4 to 8 in 3 to 4 levels, one
leaf level and one gate level, 9 to 11 levels and 1.6 to 2.0 ns at the slow
corner. The review of the plan (Design review, Power plan, P4) showed that a
trunk segment stays near 500 um whatever its driver, and that a gate with
one leaf level cannot reach groups spread over the core. The tree is
therefore left to the builder, with trunk cells up to 600 um apart and each
gate over a subtree of its own. A trial of the clock stage alone on
layout-1's placement read 8 to 10 levels with that bound and the other
settings unchanged, against 17 to 20 at 300 um, and the full layout
confirmed it (run records, release 3.0).

Release 3.0's tree (layout-2, ``make clock-tree``) reaches the ``core_clk``
flops through 8 to 11 levels, 9.6 on average, with 1.77 to 2.26 ns of
insertion at the slow corner (2.04 ns on average), and has 989 buffers
against 1,441 in layout-1 and 1,068 in release 2.1. 196 flops (4 %) sit at
8 levels, one below the derived range. The 110 clock gates tap the tree at levels 1 to 8. ``axi_clk``'s 143
flops sit at 7 and 8 levels, 1.86 to 1.96 ns, behind one balance delay
cell.

Each macro's clock gate is taken off the tree before it is built, then
joined to the tree at the first net, from that of the macro's read data
gate towards the root, at which the macro inputs hold by 0.15 ns before
repair at the fast corner and keep 1.0 ns of setup at the slow one. The
search stops below a net that already has as many loads as the fanout
limit allows, because the split of such a net puts each of its branches
behind a buffer of its own, and on a trunk net that parts the flops by
about 0.5 ns. In
layout-2 the nine macros tap 1 to 5 levels ahead of their read data gates,
and their clock pins arrive 0.85 to 1.61 ns after the port at the slow
corner (1.13 ns on average), against 2.04 ns for the flops. The read path
from a macro to its data registers gains that lead, and the setup into the
macros keeps 2.68 ns or more before repair.

The port budgets count from the mean arrival at the registers (Clocking),
so a shorter insertion leaves them unchanged inside the block. At the
chip the block's ports move with it: release 3.0's registers are clocked
about 0.64 ns earlier than release 2.1's at the slow corner, and outputs
launch and inputs are captured that much earlier. The timing views and the
integration notes give the new insertion, against which the chip's clock
is balanced (Design review, Power plan, P3). The hold at input ports comes
from the 5 % early derate on the whole insertion against that mean and
falls with it.

Hold cells
^^^^^^^^^^

Release 2.1 has 2,849 hold cells (2,338 buffers, 511 delay cells; ``make
hold-causes`` on release-11 at the fast corner):

============================= ======= ============ ======================
cause                         cells   endpoints    slack without the cells
============================= ======= ============ ======================
SRAM inputs                   779     344          -0.175 ns (median)
scan paths (Q to scan input)  1,101   631          +0.096 ns
register to register          546     306          +0.095 ns
output ports                  258     157          +0.092 ns
input ports                   165     76           +0.065 ns
============================= ======= ============ ======================

Only the SRAM inputs fail without their cells: the macros need 0.385 ns of
hold on ``A_DIN`` and 0.343 ns on ``A_ADDR`` at the fast corner, and their
clock pins sit on the register tree. The other 2,070 cells stand on paths
that hold without them, 1,251 of them within the flow's hold margin of
0.1 ns and the rest above it. On scan and register paths the capture clock
is 0.14 to 0.15 ns later than the launch clock at the fast corner, because
neighbours part early in the deep tree (a free flop against a gated one
typically), and the 5 % derate falls on about 1 ns of separate path. Of
the cells, 1,644 came from the repair on the routed database, which reported
34 failing endpoints before it ran.

Each class is cut at its cause in release 3.0. The macro clocks tap the
tree ahead of their input registers (Clock tree plan), 0.38 ns at the fast
corner. Hold repair mends only the ends that miss the 0.1 ns margin and
leaves those that meet it: on layout-1's routed database the earlier repair
added 1,660 cells for 79 such ends. The shallower tree parts neighbours
later and shortens the insertion that the input ports' derate falls on.
Layout-2 has 781 hold cells (518 buffers, 263 delay cells; ``make
hold-causes``), against 2,849 in release 2.1 and a target of at most 1,424:

============================= ======= ============ ======================
cause                         cells   endpoints    slack without the cells
============================= ======= ============ ======================
SRAM inputs                   19      16           +0.102 ns (median)
scan paths (Q to scan input)  470     440          +0.073 ns
register to register          180     168          +0.081 ns
output ports                  58      53           +0.028 ns
input ports                   54      53           +0.076 ns
============================= ======= ============ ======================

The scan and register classes remain the largest. Their capture clock is
still 0.15 ns later than the launch clock at the fast corner on those
paths, so chain order along the clock leaves, not only along the rows,
would cut them further. Hold at the fast corner stays at 0.1 ns or more in
the flow, in both modes.

Expected power
^^^^^^^^^^^^^^

The shares above and release 2.1's figures per flop give the expected power
at the workload, before any layout run of release 3.0:

================================================ ========== ===========
group                                            2.1        3.0 expected
================================================ ========== ===========
flops                                            12.57 mW   4.9 mW
clock tree buffers                               6.61 mW    5.3 mW
clock gates (about 100)                          0.08 mW    0.26 mW
other logic                                      3.31 mW    3.3 mW
SRAMs                                            0.93 mW    0.9 mW
delay cells, decap, fill, spares                 0.27 mW    0.27 mW
total                                            23.78 mW   about 15 mW
================================================ ========== ===========

The flops lose about 7.7 mW (lanes 3.3, combiner, DFE interface, NCO and
CORDIC 2.5, look-back, lags, context engine and framer 1.9), and the leaf
buffers below the gates about 1.3 mW. The tree plan lowers the clock
buffers further, which this table does not count, and the SRAMs' own clock
power behind the gates is not counted either. The goal is 19.0 mW or
less.

Layout-2 reads 12.28 mW in sign-off's power run. ``make power-groups``
with OpenROAD's power analysis on the same activity reads 12.22 mW: flops
5.31 mW (4,371 of 4,691 behind a gate), clock tree buffers 3.16 mW, clock
gates 0.28 mW, hold buffers and delay cells 0.16 mW, other logic 2.94 mW,
SRAMs 0.29 mW and decap, fill, ties and spare gates 0.08 mW. The flops
came out as expected, the clock buffers 2.1 mW under it with the shallower
tree, and the SRAMs 0.6 mW under it behind their gates.

SRAM access power
^^^^^^^^^^^^^^^^^

The kit's Liberty prices an SRAM access on the rising edge of the port's
clock pin, with one ``internal_power`` group for each state of the port's
three enables. At the typical corner the states with energy are:

================================== ============ ============ ============ ====
state (``MEN WEN REN``)            512 x 64     512 x 32     256 x 32     unit
================================== ============ ============ ============ ====
write (1 1 0)                      80.016       42.3165      33.4496      pJ
read (1 0 1)                       68.8967      36.0099      26.0060      pJ
write and read (1 1 1)             91.423       47.6101      37.728       pJ
strobes without ``MEN`` (0 x x)    0.35 to 2.13 0.32 to 1.22 0.30 to 1.14 pJ
``MEN`` alone, idle (1 0 0, 0 0 0) 0            0            0            pJ
================================== ============ ============ ============ ====

The single-port and two-port masters of one shape have the same energies
for each port. The power run weighs each group by the clock pin's rate of
rising edges and by the product of the enables' static probabilities, as
if the three were independent. A macro clock behind its gate rises almost
only in access cycles, where ``MEN`` is high and one strobe is high, so
the product is far below one. The workload's activity (``make sram-ir``,
seed 1, 3,739,529.593 ns at 8.474 ns a cycle) shows the effect for each kind
of macro, with OpenROAD's reading of each instance from that activity beside
the power of its counted accesses:

========================= ====== ======== ===== ===== ===== ========= =========
macro                     clock  rising   MEN   WEN   REN   timer     counted
                                 per us   high  high  high  (mW)      (mW)
========================= ====== ======== ===== ===== ===== ========= =========
base look-back            A_CLK  22.808   0.068 0.068 0     0.017 to  0.605
                          B_CLK  22.808   0.063 0     0.063 0.019
base LTF lag              A, B   24.005   0.136 0.068 0.068 0.054 to  1.253
                                                            0.056
base STF lag              A, B   32.005   0.203 0.068 0.136 0.103     1.367
derivative look-back      A_CLK  22.808   0.131 0.068 0.063 0.024 to  0.605
                                                            0.026
derivative LTF lag        A_CLK  32.004   0.271 0.136 0.136 0.128 to  1.253
                                                            0.134
derivative STF lag        A_CLK  48.004   0.407 0.136 0.271 0.283     1.367
context bank (both)       A_CLK  0.149    0.001 0.001 0     0.0004    0.0115
========================= ====== ======== ===== ===== ===== ========= =========

For the derivative's STF lag the run takes a write with the probability
0.407 x 0.136 x (1 - 0.271) = 0.040 and a read with 0.407 x (1 - 0.136) x
0.271 = 0.095, which gives 4.5 pJ for a rising edge, while the counted
edges carry 28.5 pJ on average. OpenROAD therefore reads 0.283 mW for that
macro with its address and data pins (sign-off's run 0.292 mW), against
1.367 mW from the accesses.
A two-port macro splits its accesses over two clocks and each port's
``MEN`` is high less often, so the products are smaller still, which is why
the base's macros read 0.30 mW against the derivative's 0.66 mW for the same
accesses. Gating the macro clocks in release 3.0 lowered the reading from
0.93 mW to 0.29 mW with unchanged accesses for the same reason.

The access power is therefore counted in the project's own RTL run of the
same workload (``make sram-accesses``). A counter bound to each macro model
counts the rising edges of each clock pin by the state of the enables that
the model samples, and ``signoff/sram_accesses.tsv`` and
``signoff/sram_accesses_1p.tsv`` are the generated tables. An instance's
power is the sum over states of edges times energy, over the workload's
length:

============================ ================ ======= ======== ======== =========
instance                     configuration    writes  reads    idle     power
                                                               edges
============================ ================ ======= ======== ======== =========
context bank 0 and 1         both             533     5        21       0.0115 mW
look-back 0 to 3             base             29,916  27,680   112,988  0.6051 mW
look-back 0 to 3             derivative       29,916  27,680   27,696   0.6051 mW
LTF lag 0 and 1              base             59,834  59,834   59,868   1.2533 mW
LTF lag 0 and 1              derivative       59,833  59,832   17       1.2532 mW
STF lag                      base             59,834  119,668  59,868   1.3674 mW
STF lag                      derivative       59,833  119,666  17       1.3674 mW
============================ ================ ======= ======== ======== =========

No edge came with a strobe but without ``MEN``, or with both strobes. The
derivative's lag units skip the first slot after a reset, hence one or two
accesses fewer. Each configuration gives every master the mean of its
instances as ``[power] macro_mw``: 0.0115 mW for ``1P_512x64``, 0.8211 mW for
the 512 x 32 master (four look-back macros at 0.6051 mW and two LTF macros at
1.2533 mW) and 1.3674 mW for the 256 x 32 master, 6.317 mW for the nine
macros. The sign-off power run adds these to each instance on top of its own
reading, so its figure errs high by that reading (0.30 mW in the base, 0.66 mW
in the derivative). ``make sram-power-check`` reruns the count and fails when
the table or a ``macro_mw`` is more than 1 % off.

With the access power counted, release 4.2's layouts read 17.95 mW (base)
and 17.95 mW (derivative) in sign-off's power run (record-20, record-21:
macros 6.61 and 6.97 mW, outside them 11.34 and 10.97 mW), that is 15.0 mA
from ``VDD`` in each. The sign-off IR run loads each macro with its figure
in the power run, its own reading plus its master's ``macro_mw`` (0.87 mV
base, 1.13 mV derivative on ``VDD``). ``make sram-ir`` runs the
router's grid analysis on the final layout with each macro's own counted
power added to the timer's reading, at its own instance and not at the
master's mean (see Grid).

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

With the counted access power on each macro (``make sram-ir``), the worst
static drop stays where the cells draw. On release 4.2's layouts (record-20,
record-21) it reads 0.871 mV on ``VDD`` and 0.607 mV on ``VSS`` in the base
and 1.134 mV and 0.615 mV in the derivative, the same as sign-off's figure
with the masters' means. Each macro's supply pins are crossed by the Metal5
stripes next to the TopMetal1 feeds, and their own worst drop is 0.056 mV (``VDD``) in the
base and 0.134 mV in the derivative.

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
routing. Room for a change in the metal masks alone is kept in the spare
cells (Spare cells), not in free sites. The flow's ECO stage removes the
decap and fill cells before its repair and places them again afterwards, and
a change in the base layers may take decap sites the same way. Gaps of one to
three sites fit no decap cell and take ``sg13g2_fill_2`` and
``sg13g2_fill_1``.

In release 2.0 the core holds 95,038 ``sg13g2_decap_8`` and 7,898
``sg13g2_decap_4`` (1.26 mm2), with 53,940 um2 of plain fill left over, and
3.34 nF at the slow corner, 3.51 nF at typical and 3.65 nF at fast, 1.5 %
less than in release 1.1 (3.39 nF at the slow corner), since the spare cells
and the larger repair take their sites. The slow corner's figure is 2 %
under the bound above, which is an upper bound. Their leakage is 19.5 uW at
the slow corner, 78.3 uW at typical and 290.7 uW at fast (the kit's Liberty;
the simulations agree within 2 %). Sign-off's power figure at typical
includes it: 23.77 mW, of which the decap's leakage is 0.33 %.

In release 3.0 (layout-2) the gated RTL and the smaller repair leave more
sites: 99,216 ``sg13g2_decap_8`` and 7,252 ``sg13g2_decap_4`` (1.31 mm2)
with 47,496 um2 of plain fill, 3.47 nF at the slow corner, 3.65 nF at
typical and 3.79 nF at fast, and 20.3, 81.4 and 302.1 uW of leakage.
Sign-off's power figure at typical, 12.28 mW, includes it (0.66 %).

Test
----

Full scan with eight chains, seven on ``core_clk`` and one on ``axi_clk``, so
no chain needs a lockup latch. Flops are swapped for scan flops after the
floorplan and stitched by location after global placement, the spare flops
with them. The reset synchronizer flops stay out of the chains. ``scan_en``
drives every clock gate's test enable. In ``test_mode`` each domain's reset
comes from its port.

Spare cells
-----------

From release 2.0 the layout carries groups of spare cells, so that a later
logic change can be made in the metal and via masks alone. The groups are
placed after global placement, their inputs are tied, and the flow's repairs
leave them alone.

Mix
^^^

The rearm change of release 1.2 is the worked example. Its fan-in cones held
eleven gates (four ``sg13g2_a21o``, two ``sg13g2_nor3``, one each of
``sg13g2_a22oi``, ``sg13g2_nand4``, ``sg13g2_nor2``, ``sg13g2_nor2b`` and
``sg13g2_inv``), two inverters of existing nets, one flop with reset and
eight repair buffers. Built from two-input cells, an AND-OR is one ``a21o``
or an AND and an OR, a three-input NOR is two NORs and an inverter,
``a22oi`` is two NANDs into an AND, ``nand4`` two NANDs into an OR, and
``nor2b`` a NOR with an inverter. The change then takes 2 ``a21o``, 3 AND, 3
OR, 6 NOR, 4 NAND, 6 inverters, one flop and buffers for its long nets,
which two groups of the mix below hold. The corner cases of the interface
document are fixed the same way: a strobe or enable gated by a new condition
(two-input gates of both polarities and inverters), a choice between two
values or an enable held on the free-running clock (a multiplexer), a
changed compare or polarity (an XOR), and a new register in the core or,
near the register file, in the AXI domain.

====================== =========== ==========================================
cell                   per group   use
====================== =========== ==========================================
``sg13g2_inv_1``       3           polarity, and with the NORs for 3-input NOR
``sg13g2_nand2_1``     2           gating, 4-input NAND and AND-OR-invert
``sg13g2_nor2_1``      3           gating of the other polarity, 3-input NOR
``sg13g2_and2_1``      2           gating without inversion
``sg13g2_or2_1``       2           merging without inversion
``sg13g2_a21o_1``      1           AND-OR, the commonest gate of the example
``sg13g2_mux2_1``      1           choice, enable hold
``sg13g2_xor2_1``      1           compare, polarity
``sg13g2_buf_4``       1           drive for a long new wire, repair
``sg13g2_sdfrbpq_1``   1           new ``core_clk`` register
``sg13g2_sdfrbpq_1``   0 or 1      new ``axi_clk`` register, in groups within
                                   the radius of an ``axi_clk`` register
``sg13g2_tielo``       4           ties, at most 8 inputs each
====================== =========== ==========================================

A group holds 21 cells, or 22 with the ``axi_clk`` flop, in two rows of about
30 um.

Radius and placement
^^^^^^^^^^^^^^^^^^^^

Distance is measured from a cell's centre to a group's centre, as the sum of
its x and y parts, which is the length that a router's wire takes. Every
logic cell must have two groups within 450 um, each holding every cell type
of the mix, and every ``axi_clk`` register two groups with an ``axi_clk``
flop. Two groups hold the worked example.

Groups keep out of the macro halos and of the four channels between macros
whose pins face each other (STF and LTF 0, the context banks, both derotator
channels). These hold both macros' pins and the lane buses, and the global
route's overflow of release 1.1 lay in the first of them. The widest is 703
um long, so its middle is 380 um from the nearest place that a group may
take at its ends, which sets the radius: 450 um covers it with 20 um for the
legalizer's moves and room for two groups at each end.

The radius is held against the delay of the new wires. At the slow corner a
new wire of length L adds about 1.2 ps/um times L to a gate of size 1 that
drives it, 0.23 ps/um times L to the group's ``sg13g2_buf_4``, and 0.18e-3
ps/um2 times L squared of its own delay (2.07 ohm and 0.173 fF a
micrometre). A fix taps an existing net, runs to a group and back. At 450 um

* the tapped net carries 78 fF more, which slows every path through it by
  about 0.54 ns and turns its slew from a size-1 driver to about 1.1 ns. That
  is under the Liberty limit of 2.5 ns, but over the flow's own target of
  0.8 ns, which a size-1 driver keeps up to about 330 um. With the slower
  input edge at its next gates, a tap at the full radius costs about 0.75 ns
  on the tapped net's paths;
* the fix's own path adds the tap, about 0.45 ns in a spare gate and the
  group's buffer, 0.10 ns on the way back and 0.07 ns of wire delay, about
  1.3 ns with the slow edge.

A fix is judged by the worst path through every net it taps, not only by its
own endpoint. In the routed layout of release 2.0 (spares-6 in the run
records), 99.8 % of the 42,600 gate and flop outputs have at least 0.75 ns
of setup slack at the slow corner, and 90.6 % of the 5,276 register and SRAM
data endpoints at least 1.3 ns. A fix elsewhere uses a nearer group, drives
its long leg from a spare buffer, or needs a change in the base layers.

The number of groups follows the density of logic. After global placement
the flow seeds one group per 1,500 logic cells at evenly spaced cells along
serpentine strips of the placement, and moves each group to the mean of the
cells nearest to it in twelve rounds, each time to the nearest free place at
least two group sizes from the others. It then adds groups at the free place
nearest to the logic cell or port pin whose second nearest group is farthest
beyond 430 um (the radius less the legalizer's 20 um) until none is left. In
release 2.0 that gave 27 groups by density and 32 for the radius, 59 in all:
18 in the centre band (combiner, CORDIC, NCO and the lane register stage),
13 over column A (the LTF channel and north of the context banks), 13 in the
east band, most at the ends of the derotator channels, 11 in the west band
(lane inputs and STF correlators) and 4 north of column B (AXI slave and
register file). The 11 groups within 450 um of an ``axi_clk`` register carry
its flop. The 1,250 spare cells are 2.7 % of the 45,995 logic cells of the
routed layout, with 14,936 um2 of area and about 0.18 uW of leakage at the
typical corner.

Connections
^^^^^^^^^^^

Every gate input and every flop's data input is tied to an ``sg13g2_tielo``
in the group, at most 8 to a tie cell, which is the Liberty fanout limit.
Gate outputs stay open. The spare gates, their tie cells and tie nets are
marked so that repair, resizing and buffer removal leave them alone. The
flops are not marked, because the clock tree builder stops at a marked
register.

Each spare flop's clock pin is joined to its domain's clock port net before
the clock tree is built, so the tree builder gives it a leaf of the
free-running tree like every other register, and a fix that uses it needs no
clock wiring. Its reset joins the net of the nearest register that is on the
reset most of the domain's registers share (the registers without a reset
hang on tie cells, some behind buffers), and its scan enable the scan enable
net. A fix that needs a gated clock holds the flop with the group's
multiplexer. A fix that needs more flops than the groups in reach hold can
move a spare flop's clock pin only to a free-running leaf net of the same
domain with a free pin under the fanout limit of 8, since the flop keeps its
domain's reset and scan chain. In the routed layout 318 of the 699 leaf nets
have such a pin. An ``axi_clk`` register beyond the two ``axi_clk`` flops in
reach needs a change in the base layers.

The spare flops are in the scan chains. An unused one is then tested in
shift like every flop, and a used one keeps its chain link, so its new logic
is tested without a new stitch. With ``scan_en`` low its output reaches
only the next flop's scan input, so the equivalence checks see no
difference, and it resets with its domain.

The floorplan and scan check runs on the placed layout in CI, and the spare
check again on the routed layout in sign-off. Both hold every logic cell to
two groups of each type within the radius, each group to the mix, every
spare input to a tie cell, every spare flop to its domain's free-running
clock and reset, every gate output open, every tie cell within its fanout,
and every spare to its cell. The spare map (``leopon_rxfe_spares.tsv``, a
hand-off view) lists each spare cell with its group, the group's centre and
outline, and its place and orientation.

The spares take 0.43 points of utilization: 55.67 % of the core for logic
and macros on the placed layout and 56.10 % with the spares, 56.93 % and
57.36 % routed.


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
allows 3 points, which the floorplan check holds on the placed layout. In
release 2.0 the spare cells add 0.43 points to that growth (Spare cells):
54.05 % after the scan swap, 56.10 % placed and 57.36 % routed. The densest macro channel, the context channel, ends at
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
delay sized for one corner is far off at the other. The SRAMs are clocked
early enough that their inputs hold with few cells (Clocking). The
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

Single-port derivative
----------------------

The single-port derivative is the same block for a cost-reduced chip. It
keeps the function, the ports, the clocks, the modes, the port budgets and
the sign-off bars of the base, and replaces the seven two-port macros by
single-port macros of the same depth and width on a smaller outline. Its
sign-off configuration is ``leopon_rxfe_1p``, with its own design list and
build folder. The top module stays ``leopon_rxfe``, so the testbench runs on
it unchanged. The base is built from the same files and is not changed by
the derivative.

Memories
^^^^^^^^

============= ======================================= ======================================= ===============
memory        base                                    derivative                              size (um)
============= ======================================= ======================================= ===============
context banks 2 x ``RM_IHPSG13_1P_512x64_c2_bm_bist`` unchanged                               784.48 x 191.34
look-back     4 x ``RM_IHPSG13_2P_512x32_c2_bm_bist`` 4 x ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 416.64 x 191.34
LTF lag       2 x ``RM_IHPSG13_2P_512x32_c2_bm_bist`` 2 x ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 416.64 x 191.34
STF lag       1 x ``RM_IHPSG13_2P_256x32_c2_bm_bist`` 1 x ``RM_IHPSG13_1P_256x32_c2_bm_bist`` 416.64 x 118.78
============= ======================================= ======================================= ===============

The macros take 828,012 um2 instead of 1,300,372 um2. The withdrawn
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` stays out of both configurations.

The derivative's units keep the cycle timing of the base at every unit
output. A lag line shows the same lagged samples in the same cycles, and
the look-back's playback data arrive in the same cycles, so the lanes,
the combiner and the framer do not change, and neither do the throughput,
the latency and the restore figures of the testbench. Only the lag units
and the look-back's macro wrapper have files of their own in the
derivative.

Accesses in a slot
^^^^^^^^^^^^^^^^^^

Strobes of ``dfe_valid`` are at least 14 cycles apart (interface document,
DFE), so a sample slot has at least 14 cycles. Cycle ``c0`` is the slot's
``sample_valid`` cycle, as in the lanes. The gained samples ``y`` are stable
from ``c3`` and the reduced samples ``s`` from ``c3`` for every value of
``LANES``, until ``c1`` of the next slot.

=============== ============================ =================================== ===================================
macro           base, per slot               derivative, per slot                worst burst on the one port
=============== ============================ =================================== ===================================
look-back       1 write, up to 2 reads       same                                a read and the write in one cycle,
                                                                                 then one free cycle
LTF lag, each   2 reads in ``c0``,           2 writes (``c3``, ``c4``),           4 accesses in ``c3`` to ``c6``
                2 writes in ``c3``           2 reads (``c5``, ``c6``)
STF lag         4 reads in ``c0``, ``c1``,   2 reads (``c0``, ``c1``), 2 writes   6 accesses in ``c0`` to ``c6``
                2 writes in ``c3``           (``c3``, ``c4``), 2 reads (``c5``,
                                             ``c6``)
context banks   unchanged                    unchanged                           unchanged
=============== ============================ =================================== ===================================

The schedules do not depend on the traffic. A packet start with playback
above the nominal lag gives the look-back its largest load, two reads and a
write in a slot, which the port serves in at most four of the slot's
cycles. A context restore, the framer's request for single rate and a stall
on the FFT side only use the context banks or lower the number of
look-back reads. A core reset in mid-traffic clears every schedule and
pending write, and the registers that drive the macro enables are reset,
so no macro is accessed while the reset is asserted. An access cut by the
reset may leave its row undefined. That is harmless, because the lag lines
treat every row as unwritten until ``sample_fill`` passes its lag, and the
look-back reads only samples whose index counts from the reset (``p0`` is
at least 0), which are all written after it. The AXI reset does not reach
these units.

Lag lines
^^^^^^^^^

A lag line reads the oldest sample of a row before the new sample
overwrites it. The base reads the row of sample ``n`` in ``c0`` of slot
``n``. With one port, the derivative reads the row of sample ``n + 1`` in
slot ``n``, after that slot's writes, and keeps the word in a prefetch
register until slot ``n + 1`` needs it. This works because
``sample_index`` counts strobes and the next sample's row is the current
row plus one. The prefetched word is the one the base would read, because
no write reaches that row between the prefetch and the next slot. After a
core reset nothing was prefetched for sample 0, and the prefetch register
reads zero, which the lanes ignore since the row is unwritten.

The LTF lag keeps antenna ``2m`` of macro ``m`` in rows 0 to 255 and antenna
``2m + 1`` in rows 256 to 511, as the base does. In slot ``n`` it writes
``y[n]`` of the first antenna in ``c3`` and of the second in ``c4``, and
reads ``y[n - 255]`` of the first and second antenna in ``c5`` and ``c6``.
The read data register takes them at the ends of ``c6`` and ``c7``. The first
word moves to a prefetch register at the end of ``c7``, and the second stays
in the read data register. Both pass to the held registers at the end of
``c2`` of the next slot, the same cycle as in the base.

The STF lag keeps antennas 0 and 1 in rows 0 to 127 and antennas 2 and 3 in
rows 128 to 255. In slot ``n`` it reads ``s[n - 64]`` of the first and the
second pair in ``c0`` and ``c1``, writes ``s[n]`` of the two pairs in ``c3``
and ``c4``, and reads ``s[n - 127]`` of the two pairs in ``c5`` and ``c6``
into two prefetch registers. The first pair's held registers take their
lag-64 word from the read data register and their lag-128 word from its
prefetch register at the end of ``c2``, and the second pair's at the end of
``c3``, as in the base.

Look-back write buffer
^^^^^^^^^^^^^^^^^^^^^^

The look-back's wrapper keeps the two-port interface of the base on one
single-port macro. A write goes to the macro at once unless a read takes
the port in the same cycle. Then the write waits in a one-entry buffer and
goes in the next clocked cycle. The look-back's write registers hold the
address and the data until the next sample, at least 14 cycles later, so
the buffer holds only a pending flag. A read never waits, so the playback
data arrive in the same cycles as in the base. The macro's clock runs in
the cycle after each read (the look-back's ``fetch``), and the pending
write uses that cycle. No read can fall in it, because reads are at least
three cycles apart, and no write either, because writes are at least 14
cycles apart. The buffer therefore never holds more than one write.

Playback catch-up is the same as in the base (Look-back and playback),
since every read and the overflow abort fall in the same cycles. Above the
nominal lag the playback reads two samples per slot against one write, so
the lag falls by one per slot and a stall of ``S`` slots is won back in
``S`` slots, except in the single-rate window after SIG and while the
playback waits for the final word, where it reads at most one. A stall of
up to ``510 - nominal lag`` slots is absorbed before the write that would
make the lag 511 aborts the packet.

Hazards
^^^^^^^

Each hazard of the single port is covered by an assertion in the RTL,
which the testbench runs in every run, and by the runs themselves, which
compare every output with the model.

=============================================== ==================================================
hazard                                          cover
=============================================== ==================================================
a read of an address whose write is pending     the wrapper asserts that a read never names the
                                                pending address, and the lag rule keeps every read
                                                at least one sample behind the write
a write and a read of one address in one cycle  the wrapper asserts that their addresses differ,
                                                as the base's two-port wrapper does
a buffer that could fill                        the wrapper asserts that no write arrives while
                                                one is pending and a read takes the port
write data or address changing while pending    the wrapper asserts that both are unchanged until
                                                the pending write goes
a pending write dropped outside a core reset    outside a reset the wrapper asserts that the
                                                read address differs from the pending write's in
                                                the cycle it goes, which holds because the
                                                look-back changes its read address only into a
                                                read cycle
a slot too short for a lag line's schedule      each lag unit asserts that ``sample_valid`` comes
                                                only with its schedule idle
a next sample that is not in the prefetched row each lag unit asserts that ``sample_index`` at
                                                ``sample_valid`` is the prefetched row's sample
a read and a write of the lag port in one cycle each lag unit asserts that its read and write
                                                cycles never overlap
=============================================== ==================================================

The order of a write and a read in one cycle is the base wrapper's: the
read returns the old word, since their addresses differ. In the derivative
the read goes first and the write follows one cycle later.

The wrapper has no reset input, so it takes a cycle with both enables low
and both addresses and the write data zero for a core reset. A pending
write of a zero word to row 0 with the read address also at row 0 is
therefore not reported when it is dropped.

The write buffer is used only when a playback read meets the write of a
new sample, which the testbench's runs reach at random phases. The wrapper
has cover properties for a write that waits and for a pending write that
goes. The unit lockstep benches run each changed unit beside the base's
unit on the same legal traffic and compare every output in every cycle,
with directed look-back cases: a long stall on the FFT side released at
each of the 14 phases of a slot, the smallest nominal lag, and a core
reset in the cycle in which a write is pending. Each lag unit also asserts
that no macro enable is high while the core reset is asserted.

Floorplan of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The floorplan follows the base (Floorplan) with the new macro shapes. The
columns keep their macros, their order from the south edge, their
orientations and their channels. Column A is as wide as a context bank
(784.48 um), and the narrower lag macros are placed at its west edge, so
the space east of them joins the centre band. Column B is as wide as a
look-back macro (416.64 um). The channel heights follow the base's rule
with the same bound shares of the units, over the full column width, as
a channel is a band across its column. The bands beside the columns keep
their shares of the free width (west 0.35, centre 0.40, east 0.25). Pins
are on the same edges in the same order.

The smaller core leaves less room north of the columns than the base's
173 um (column A) and 358 um (column B). The context engine's output
registers and the AXI slave with the register file then sit in the bands
beside the columns' north ends, which are free of macros, and the MAC and
AXI pins stay over their columns. The floorplan check bounds the
utilization after the scan swap, and the placement's growth is read from
the layout run.

The outline comes from the Floorplan formula at the derivative's RTL
freeze, at 1.5 to 1 and 54 %, with the same 15 um margin, and is then fixed.
At ``LANES`` = 3 the synthesis of the frozen derivative gives 493,056 um2 of
cells and 4,662 flops, and the nine macros take 828,013 um2, so the core is
2,571,693 um2, or 1964.16 by 1307.88 um on the site grid (each side rounded
to the nearest site or row, as in the base). The die is 1994.88 by 1338.12
um (2,669,389 um2), 25.8 % below the base's, and the scan-swapped netlist
fills 54.06 % of the core. The channels are then:

=============== ============ ============================== ==========
channel         column       cell area bound (um2)          height (um)
=============== ============ ============================== ==========
STF and LTF 0   A            23,326                         100
LTF 1           A            73,982                         158
context         A            34,844                         100
derotators 0, 1 B            47,157                         189
derotators 2, 3 B            47,157                         189
=============== ============ ============================== ==========

The bound areas count the hold cells of the facing macros' live inputs, as
in the base. Column A ends 45.7 um and column B 144.5 um below the north
core edge.

The grid, the spare groups and the decap follow the base's rules (Grid,
Spare cells, Decoupling) on the new outline.

Expected power
^^^^^^^^^^^^^^

The kit's Liberty gives a single-port macro the same energy per access as
a two-port one of the same shape (42.3 pJ a write and 36.0 pJ a read at
512 by 32, 33.4 and 26.0 pJ at 256 by 32, with the read enable low on a
write), and the derivative makes the same number of accesses per slot.
Those energies give about 653 pJ a slot, or 5.2 mW at 8 Msps, while the
sign-off power run of release 3.0 reads 0.29 mW for the nine macros. The
run weighs the macros' clock-pin energies by its own activity of their
enable pins, so its SRAM figure is not a measure of their access energy.
The count in SRAM access power (Power) replaces this estimate with 6.32 mW,
or 790 pJ a slot, the same in both configurations. Macro leakage falls from
2.9 to 2.1 uW.

The read data registers of the lag units are clocked only after reads:
the LTF lag's 32 per macro in two cycles a slot and its 24 prefetch flops
in one (the base clocks 64 per macro in three), the STF lag's 32 in four
cycles and its 64 prefetch flops in one (the base clocks 64 in four). The
macros' own clock pins run in every access cycle, which is four cycles a
slot for an LTF macro (three in the base) and six for the STF macro (four).
The smaller outline shortens the clock tree and the signal wires. The
derivative is expected at about the base's 12.28 mW outside the access
power, and its goal is stated with that power counted: at most 19.0 mW in
all, and at most 12.22 mW outside the macros (release 3.0's 11.98 mW plus
2 %). Release 4.2 reads 17.95 mW and 10.97 mW (record-21).
