Integration notes
=================

These notes list what the chip around leopon-rxfe must provide and what it can
rely on. The ports and registers are in the interface document.

Clocks
------

``axi_clk`` must be ``core_clk`` divided by two in the chip clock unit, with
its rising edges aligned with every other rising edge of ``core_clk``. The
block times every path between the two clocks as a synchronous path and has no
synchronizer between them, so the clock unit must balance the two roots to
within the skew that the block's timing views assume. In scan shift both clock
ports carry the 25 MHz test clock.

Both clocks must run while either reset is low. Each reset is sampled on its
own clock, and a domain whose clock is stopped neither enters nor leaves reset.

Resets
------

``core_rst_n`` must stay low for at least 3 ``core_clk`` periods and
``axi_rst_n`` for at least 3 ``axi_clk`` periods. Each port may be driven
asynchronously. A reset of one domain alone leaves the other running. While
either domain is in reset the AXI port accepts nothing, so software must
expect a stalled access around a core reset rather than an error response.
A clear sweep of the context cache follows every core reset and takes 512
cycles.

DFE
---

The DFE drives ``dfe_valid`` for one cycle per sample, with all four antennas'
samples, at least 14 cycles apart. There is no back-pressure. The gain
outputs come straight from registers, and the AFE may decode them
combinationally within its share of the cycle (5.5 ns).

MAC
---

``mac_aid`` with ``mac_aid_valid`` must be given at the start of each RAW slot.
The timing offset that the block stores counts samples from that strobe. The
context cache is direct-mapped on ``AID[9:0]``, so the MAC should give
associated stations distinct ``AID[9:0]``. Two stations that share them evict
each other and always miss, without receiving each other's data.

``mac_accept`` must follow the header of the packet that the block detected.
The block holds one accept while a restore uses its bank. An accept that
arrives while that one still waits, or during a clear sweep, is dropped and
counted in ``CNT_DROP``.

A short burst of STF-like signal followed by silence can keep the detector
above its threshold for up to 128 samples, so an ``fft_end`` sent within that
time can be followed by a second detection at once.

SIG decoder
-----------

The decoder downstream of the FFT must send the packet's guard-interval mode
(``fft_gi_valid`` with ``fft_gi_short`` and ``fft_gi_symbol``) within 320 input
sample periods (40 us) after the last SIG sample has left the block. It must
send ``fft_end`` at the end of every packet, and also when SIG fails, so that
the block rearms detection without waiting for the deadline. The first data
symbol always uses the long guard interval.

The FFT may hold ``fft_ready`` low. A single stall of about 315 sample periods
is absorbed at the reset value of ``OFFSET``. A longer one aborts the packet
with ``fft_abort``.

Power
-----

The block's supply pins are its TopMetal1 stripes, ``VDD`` and ``VSS``. The
chip grid must connect to them from TopMetal2, which the block leaves free.
The static IR-drop limit of 3 % (36 mV) per rail is the block's share. The
chip's own drop above the block adds to it.
