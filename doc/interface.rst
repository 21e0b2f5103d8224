Interface
=========

leopon-rxfe is seen from outside through five port groups and one register
file. Every signal is active high unless its name ends in ``_n``. All ports
except ``axi_*`` and ``axi_rst_n`` belong to ``core_clk``. Inputs are sampled
and outputs change on the rising edge of their clock. Antenna ``a`` (0 to 3)
occupies the bit fields given below as ``[W*a +: W]``.

Ports
-----

Clocks, resets and test (south edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

============= === ===== ==========================================================
port          dir width description
============= === ===== ==========================================================
core_clk      in  1     datapath clock, 118 MHz
axi_clk       in  1     register clock, 59 MHz, core_clk divided by two, rising
                        edges aligned with every other core_clk rising edge
core_rst_n    in  1     core domain reset, may change at any time, sampled by
                        core_clk (see the specification, Resets)
axi_rst_n     in  1     register domain reset, sampled by axi_clk
test_mode     in  1     1 in scan test: resets come straight from the ports
scan_en       in  1     scan shift enable, also the clock gates' test enable
scan_in       in  8     scan chain inputs
scan_out      out 8     scan chain outputs, 0 until the chains are stitched
============= === ===== ==========================================================

DFE (west edge)
^^^^^^^^^^^^^^^

============= === ===== ==========================================================
port          dir width description
============= === ===== ==========================================================
dfe_valid     in  1     one-cycle strobe, one sample for every antenna
dfe_i         in  40    in-phase samples, ``dfe_i[10*a +: 10]``, two's complement
dfe_q         in  40    quadrature samples, ``dfe_q[10*a +: 10]``
dfe_gain      out 24    AFE gain index per antenna, ``dfe_gain[6*a +: 6]``,
                        unsigned, driven straight from registers
============= === ===== ==========================================================

Strobes of ``dfe_valid`` are at least 14 cycles apart. At 8 Msps the DFE gives
59 cycles for every four strobes (14 or 15 cycles apart). There is no ready
signal: the block accepts every strobe outside core reset.

FFT stream (east edge)
^^^^^^^^^^^^^^^^^^^^^^

============== === ===== =========================================================
port           dir width description
============== === ===== =========================================================
fft_valid      out 1     ``fft_data`` holds a sample
fft_ready      in  1     the FFT takes the sample in this cycle
fft_data       out 96    derotated sample per antenna: I in ``fft_data[24*a +: 12]``,
                         Q in ``fft_data[24*a+12 +: 12]``, two's complement
fft_sos        out 1     with ``fft_valid``: first sample of an FFT window
fft_sop        out 1     with ``fft_valid``: first sample of the packet's first
                         window (``fft_sos`` is also high)
fft_abort      out 1     one-cycle pulse, ``fft_valid`` low: the packet in
                         progress is abandoned
fft_gi_valid   in  1     one-cycle strobe from the SIG decoder: guard-interval mode
fft_gi_short   in  1     with ``fft_gi_valid``: 1 short (32 samples), 0 long (64)
fft_gi_symbol  in  9     with ``fft_gi_valid``: first symbol the mode applies to
fft_end        in  1     one-cycle strobe from the SIG decoder: packet end,
                         also sent when SIG fails
============== === ===== =========================================================

MAC AID and context (north edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=============== === ===== ========================================================
port            dir width description
=============== === ===== ========================================================
mac_aid         in  13    AID of the station that owns the current RAW slot
mac_aid_valid   in  1     strobe: load ``mac_aid``, and start the slot's sample
                          count for the timing offset
mac_accept      in  1     strobe: the MAC accepted the header of the last packet
mac_accept_aid  in  13    with ``mac_accept``: the AID the header carries
mac_detect      out 1     one-cycle detection strobe, straight from its register
mac_ctx_valid   out 1     one-cycle strobe: the restore result below is valid
mac_hit         out 1     restore found the station's context
mac_freq        out 16    frequency word in use by the NCO, straight from the NCO
                          frequency register
mac_timing      out 10    restored timing offset (0 on a miss)
mac_rssi        out 8     restored RSSI (0 on a miss)
=============== === ===== ========================================================

``mac_freq``, ``mac_hit``, ``mac_timing``, ``mac_rssi`` and the slot AID are 0
after a core reset.

AXI4-Lite (north edge)
^^^^^^^^^^^^^^^^^^^^^^

AXI4-Lite slave on ``axi_clk`` with a 12-bit byte address and 32-bit data,
without protection signals: ``axi_awvalid``, ``axi_awready``,
``axi_awaddr[11:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``,
``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``,
``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``,
``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``.

The slave accepts a write when ``axi_awvalid`` and ``axi_wvalid`` are both high
and no write response is waiting: ``axi_awready`` and ``axi_wready`` are then
high together for one cycle, starting the cycle after the valids are seen, and
``axi_bvalid`` follows the handshake by one cycle. A read is accepted likewise:
``axi_arready`` is high for one cycle, starting the cycle after
``axi_arvalid`` is seen with no read data waiting, and ``axi_rvalid`` follows
the handshake by one cycle with the data. A request seen at the edge that takes
the previous response gets its ready one ``axi_clk`` cycle later. Every ready
is registered, because the 8 ns input and output budgets leave no time for a
combinational path. Responses are always OKAY. Reads of unmapped addresses
return 0, and writes to them and to read-only registers are ignored.
``axi_wstrb`` selects the bytes written, so ``CTRL`` changes only with
``axi_wstrb[0]`` high, and then in all its three fields. The low two address
bits are ignored.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 12 6 52 20

   * - address
     - name
     - type
     - fields
     - reset
   * - 0x000
     - ID
     - RO
     - [31:0] 0x52584645
     - 0x52584645
   * - 0x004
     - CTRL
     - RW
     - [0] DETECT_EN, [1] AGC_EN, [2] REARM_OFF (release 2.1: an end or
       abort starts no wait, and detection is armed again at once)
     - 0x3
   * - 0x008
     - CMD
     - WO
     - [0] FLUSH: write 1 to clear every context. The register reads as 0.
     - 0
   * - 0x00C
     - STATUS
     - RO
     - [0] SWEEP (clear sweep running), [1] BUSY (packet in progress),
       [2] CORE_RESET (the early copy of the core reset is asserted, seen only
       by a read accepted in the cycle before the port closes),
       [3] REARM (detection waits for the plateau to fall after a packet end
       or abort)
     - 0
   * - 0x010
     - DGAIN
     - RW
     - [8a+7:8a] digital gain ``G_a`` of antenna a, unsigned, 16 is unity
     - 0x10101010
   * - 0x014
     - DETECT
     - RW
     - [6:0] THRESHOLD, [15:8] PLATEAU, [23:16] OFFSET
     - 0xC03020
   * - 0x018
     - AGC
     - RW
     - [7:0] AGC_LOW, [15:8] AGC_HIGH
     - 0x4008
   * - 0x01C
     - FREQTOL
     - RW
     - [15:0] FREQ_TOL, unsigned
     - 0x80
   * - 0x020
     - CNT_DET
     - RO
     - [15:0] detections
     - 0
   * - 0x024
     - CNT_HIT
     - RO
     - [15:0] restores that hit
     - 0
   * - 0x028
     - CNT_OVF
     - RO
     - [15:0] packets aborted by look-back overflow
     - 0
   * - 0x02C
     - CNT_TMO
     - RO
     - [15:0] packets aborted by the guard-interval deadline
     - 0
   * - 0x030
     - CNT_DROP
     - RO
     - [15:0] write-backs dropped
     - 0
   * - 0x034
     - CNT_END
     - RO
     - [15:0] packets ended by ``fft_end``
     - 0

Bits outside the fields read as 0 and ignore writes. A written field reaches
the core domain within two ``core_clk`` cycles of the write handshake.
Counters are 16 bits, wrap, and are cleared by the core reset. A ``PLATEAU``
of 0 acts as 1.

A read returns the core registers of the last ``core_clk`` cycle before its
accepting edge. BUSY rises with ``mac_detect``. ``CNT_DET``, ``CNT_OVF`` and
``CNT_TMO`` count an event from the cycle after its ``mac_detect`` or
``fft_abort``, ``CNT_HIT`` from restore cycle 4, and ``CNT_DROP`` and
``CNT_END`` from the second cycle after the accept or the end (specification,
Detection).

Where requests meet
-------------------

================================================ ===============================================
case                                             outcome
================================================ ===============================================
restore and write-back on one bank, same cycle   the restore reads; the buffer writes in the
                                                 next cycle in which the bank is free
restore of an AID whose accept came before       the restore returns the accepted context, from
cycle 0 (buffer or macro)                        the buffer when it still holds it
accept in cycle 0 or later of a restore of the   not returned by that restore; written after it
same AID
second accept while the buffer is full           dropped, ``CNT_DROP`` counts it
accept or detection during a clear sweep         accept dropped and counted; restore misses
                                                 without reading
``FLUSH`` during a sweep                         the sweep restarts at row 0
``mac_aid_valid`` during a restore               the slot AID changes for later restores only
two stations with equal ``AID[9:0]``             each evicts the other; a restore misses, never
                                                 returns the other's data
detection while a packet is in progress          none: detection is disarmed until the end or
                                                 abort
plateau still above the threshold at the end or  no detection: REARM is set as BUSY falls, and
abort                                            detection waits for a sample below the threshold
first sample below the threshold after the end   ends the wait: REARM falls within 30 cycles of
or abort                                         its strobe, and a plateau from the next sample
                                                 on detects after ``PLATEAU`` samples
end or abort during a wait                       never happens: a wait has no packet; ``fft_end``
                                                 is ignored and the wait goes on
core reset during a wait                         the wait ends: REARM is 0, detection is armed
                                                 as after every core reset
``DETECT_EN`` cleared and set during a wait      the wait goes on; a detection needs the wait
                                                 over and ``DETECT_EN`` set
``PLATEAU`` written during a wait                the wait goes on; the new value counts for the
                                                 first plateau after it
``REARM_OFF`` written 1 during a wait            the wait ends: REARM is 0 from the fourth
                                                 ``core_clk`` cycle of the handshake, and a
                                                 sample strobed in or after its first cycle
                                                 counts as armed
``REARM_OFF`` written 1 or 0 with its handshake  free: the end starts a wait by the old value or
beginning less than 4 cycles before an end or    by the new. A wait that the new 1 should have
abort, or in the same cycle                      prevented ends by the fourth cycle of the
                                                 handshake
``REARM_OFF`` written 0 during a packet          the packet's end or abort starts a wait, if the
                                                 handshake began 4 or more cycles before it; a
                                                 plateau that outlasts the packet does not detect
``REARM_OFF`` written 0 while idle, no wait      no wait starts; a running plateau detects after
                                                 ``PLATEAU`` samples counted from the end, and the
                                                 next end or abort starts a wait
``REARM_OFF`` set at an end or abort             no wait: REARM stays 0, and a plateau that
                                                 outlasts the packet detects again after
                                                 ``PLATEAU`` samples counted from the end
AXI reset alone, ``REARM_OFF`` set               the field is 0 and the core uses it within 3
                                                 ``core_clk`` cycles; a wait that runs goes on
core reset alone, ``REARM_OFF`` set              the field stays 1, and after the reset no end or
                                                 abort starts a wait
``FLUSH`` or a clear sweep during a wait         the wait goes on; the sweep runs as usual
sample whose strobe comes less than 30 cycles    free: it counts as in the packet, or as the
before an end or abort                           first sample of the wait
``fft_end`` and a guard-interval strobe together the end wins
``fft_end`` with no packet in progress           ignored
strobe from the SIG decoder around a detection   ``fft_end`` or ``fft_gi_valid`` before or in
                                                 the cycle of ``mac_detect``: belongs to no
                                                 packet, ignored
``fft_gi_valid`` for a symbol already begun      takes effect from the next symbol
``fft_ready`` low                                the word is held; playback stops once four
                                                 samples wait behind it, and the lag then grows
                                                 by one per slot
lag reaches 511                                  abort, ``fft_abort``, ``CNT_OVF``
no guard-interval strobe or end by the deadline  abort, ``fft_abort``, ``CNT_TMO``
two-port macro, both ports on one address        never happens: lag schedules read the oldest
                                                 word in an earlier cycle than they write the
                                                 newest at that address, and playback stays
                                                 clear of the write address (lag below 512)
single-port derivative, a look-back read and     the read goes first and the write one cycle
write in one cycle                               later, from a one-entry buffer; the addresses
                                                 differ as above, and the lag lines never put
                                                 a read and a write in one cycle
AXI read and write of one register, same cycle   the read returns the value before the write
AXI access while either domain is in reset       not accepted: every ready is low
AXI valid first raised in the first open         accepted as in any cycle: ``axi_awready`` or
``axi_clk`` cycle after either reset             ``axi_arready`` is high in the next cycle (a
                                                 valid held through the reset gets it in that
                                                 first cycle). A read of CTRL returns 0x3 after
                                                 an AXI reset, and the kept value after a core
                                                 reset alone
AXI write accepted in the last ``axi_clk`` cycle the field keeps the written value; a FLUSH is
before a core reset                              absorbed by the reset's own sweep
================================================ ===============================================
