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
within the skew given below. In scan shift both clock ports carry the 25 MHz
test clock.

Both clocks must run while either reset is low. Each reset is sampled on its
own clock, and a domain whose clock is stopped neither enters nor leaves reset.

The figures in this section and in Scan test and Supplies come from
``make integration-figures`` on the views of release 2.1, built from the
REARM_OFF change's layout in release-11, which reads
the hand-off views: the scan
netlist, the SPEF of each corner and the block's constraints, one timer
session for each corner and mode. The summary it writes is kept in the run
records as ``runs/integration_figures.txt``, and the decap figures of
Supplies as ``runs/decap_figures.txt``.

Clock tree latency
^^^^^^^^^^^^^^^^^^

From the clock port, driven by the constraints' driving cell
(``sg13g2_buf_4``), to the clock pins of the block's flops and SRAMs, rising
edge, in func mode, without the on-chip variation derates (the block's
constraints add 5 % late and take 5 % early on top of these). The timing
models carry the tree latency as ``min_clock_tree_path`` and
``max_clock_tree_path`` tables over the input slew; those tables were not
compared with these figures.

====== ========== ============ ===== ======= ======= =======
corner clock      clock pins   count mean ns min ns  max ns
====== ========== ============ ===== ======= ======= =======
slow   core_clk   flops        4545  2.676   2.562   2.801
slow   core_clk   SRAM clocks  16    2.627   2.567   2.675
slow   axi_clk    flops        140   2.679   2.594   2.698
typ    core_clk   flops        4545  1.660   1.577   1.745
typ    core_clk   SRAM clocks  16    1.618   1.580   1.652
typ    axi_clk    flops        140   1.676   1.603   1.693
fast   core_clk   flops        4545  1.100   1.040   1.162
fast   core_clk   SRAM clocks  16    1.067   1.042   1.088
fast   axi_clk    flops        140   1.124   1.066   1.139
====== ========== ============ ===== ======= ======= =======

The two trees are balanced inside the block: the mean arrivals of
``core_clk`` and ``axi_clk`` differ by 3 ps at the slow corner, 16 ps at
typical and 24 ps at fast. The flop counts include the spare flops.

Skew between the clock roots
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Let d be the arrival of the ``core_clk`` edge at its port minus that of the
aligned ``axi_clk`` edge at its port. A later ``core_clk`` adds d to the
setup slack and takes it from the hold slack of the paths from ``axi_clk`` to
``core_clk``, and does the reverse for the paths from ``core_clk`` to
``axi_clk``. The worst slack of each group, with the specification's derates
and uncertainty (0.25 ns setup, 0.05 ns hold) already taken, bounds d:

====== ===== =============== =============== =============== =============== ===================
corner mode  axi to core     axi to core     core to axi     core to axi     d allowed (ns)
             setup (ns)      hold (ns)       setup (ns)      hold (ns)
====== ===== =============== =============== =============== =============== ===================
slow   func  1.341           0.550           5.017           0.658           -0.658 to +0.550
slow   shift 32.867          0.550           2.341           0.658           -0.658 to +0.550
typ    func  3.918           0.348           6.256           0.373           -0.373 to +0.348
typ    shift 35.444          0.348           4.704           0.373           -0.373 to +0.348
fast   func  5.404           0.237           6.953           0.210           -0.210 to +0.237
fast   shift 36.930          0.237           6.010           0.210           -0.210 to +0.237
====== ===== =============== =============== =============== =============== ===================

Over all corners and modes d may lie between -0.210 and +0.237 ns, so the
chip may leave at most 0.210 ns of skew between the two roots, either way, on
top of the uncertainty that the block already assumes. Hold sets the bound in
both directions, at the fast corner: from the threshold register
(``u_regs.threshold_field``) to ``u_combiner.factor_b`` (axi to core) and
from the event counters (``u_regs.g_counter``) to ``u_regs.axi_rdata`` (core
to axi).

The same sessions give the worst slack of each mode, which agrees within
1 ps with sign-off's on the same layout (record-9) at every
corner and mode:

====== ===== ================= =================
corner mode  setup (ns)        hold (ns)
====== ===== ================= =================
slow   func  +0.524            +0.342
slow   shift +1.080            +0.342
typ    func  +1.763            +0.184
typ    shift +3.912            +0.184
fast   func  +2.099            +0.110
fast   shift +5.516            +0.110
====== ===== ================= =================

Each SPEF view carries its corner's capacitance (1.12, 1.0 and 0.88 times
the nominal extraction), as sign-off does, so the chip team's flat timing
with these files sees the block's slacks. In shift mode the worst setup path
runs from the reset port ``core_rst_n``, under its 8.474 ns maximum delay,
because ``test_mode`` takes the reset around the synchronizer.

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
above its threshold for up to 128 samples. After each end or abort the
detector waits until the level has fallen below the threshold
(``STATUS.REARM``), so a plateau that outlasts its packet gives no second
detection. From release 2.1 software can turn that wait off with
``CTRL.REARM_OFF`` (interface document, Registers), which is 0 after the AXI
reset. With it set the block detects as release 1.1 did: an ``fft_end`` sent
while such a plateau lasts can be followed by a second detection
``PLATEAU`` samples later.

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

Scan test
---------

Eight chains run from ``scan_in[n]`` to ``scan_out[n]``; the last flop of
each drives its output port, through a port buffer where the flow placed one.
The seven flops of the two reset synchronizers are the only flops outside the
chains.

===== ====== ===========
chain flops  clock
===== ====== ===========
0     648    ``core_clk``
1     649    ``core_clk``
2     648    ``core_clk``
3     649    ``core_clk``
4     648    ``core_clk``
5     649    ``core_clk``
6     649    ``core_clk``
7     138    ``axi_clk``
===== ====== ===========

The chains include the spare flops (specification, Spare cells), one
``core_clk`` flop in each of the 59 spare groups and one ``axi_clk`` flop in
11 of them, so the ``core_clk`` chains hold 59 flops and the ``axi_clk``
chain 11 flops more than in release 1.2. In release 2.1 one of the
``axi_clk`` spare flops (``spare_g53_flop_axi``) holds ``CTRL.REARM_OFF``
and keeps its place in chain 7, so the chains are those of release 2.0.

No chain changes clock, so none has a lockup latch, and the shift clock must
reach both clock ports together, within the window of d above.

``scan_en`` selects the scan input of every scan flop and holds every clock
gate open through its test enable, so that every flop takes each shift edge.
``test_mode`` takes each domain's reset straight from its port, around the
synchronizer, so that the tester controls every flop's clear pin.

During shift the tester holds ``scan_en`` = 1, ``test_mode`` = 1,
``core_rst_n`` = 1 and ``axi_rst_n`` = 1 (a low reset clears the chains),
and drives both clock ports with the same 25 MHz clock (40 ns). The other
inputs are not read by the chains. During capture it holds ``scan_en`` = 0
and ``test_mode`` = 1 and keeps the resets static unless the pattern tests
them, pulses both clock ports at the shift period or slower, and holds the
functional inputs at the pattern's values. With ``scan_en`` low the clock
gates follow their functional enables, which come from scan flops.

The shift mode's constraints (both clocks at 40 ns, ``scan_en`` and
``test_mode`` at 1) time the shift paths and, since a scan flop keeps its
data-pin checks, the functional paths at 40 ns too. Capture is not timed at
speed: no mode times ``test_mode`` = 1 with ``scan_en`` = 0 at 118 MHz, so
the block supports no at-speed test.

The SRAMs are not in the chains. Their enables and addresses come from scan
flops, so they may read and write during shift, and their contents are
unknown to a pattern that has not written them.

``make scan-shift`` shifts patterns through all eight chains of the routed
netlist in four-state simulation, with the tester values above, and
``make scan-shift-fault`` shows that it fails on a shortened chain and on a
chain whose input is tied. No test patterns are delivered with the block.

Supplies
--------

The block's supply pins are its TopMetal1 stripes, ``VDD`` and ``VSS``, which
run north-south over the core. The chip grid must connect to them from
TopMetal2, which the block leaves free. Taken from the abstract of the
release run, in um from the die's lower left corner (die 2316.96 x 1553.58):

====== ======= ===== ====== ============================= =================
net    stripes width pitch  left edges                    y extent
====== ======= ===== ====== ============================= =================
VDD    30      2.20  75.60  x = 70.96 + 75.60 k, k 0-29   14.90 to 1539.09
VSS    30      2.20  75.60  x = 33.16 + 75.60 k, k 0-29   14.49 to 1538.68
====== ======= ===== ====== ============================= =================

VDD and VSS stripes alternate every 37.8 um. The static IR-drop limit of 3 %
(36 mV) per rail at the workload's activity is the block's share; the chip's
own drop above the block adds to it. In release 2.0 (record-7) the block's
drop reads 1.13 mV (0.09 %) on ``VDD`` and 0.63 mV on ``VSS``, with the grid
fed over all its TopMetal1 stripes, so the figure holds only where the
chip's TopMetal2 straps reach every stripe. One stripe is 14.6 ohm from end
to end and carries about 0.65 mA, so straps at both ends of each stripe add
about 1.2 mV. The block takes 23.77 mW at the typical corner in the
testbench's workload run, the decap cells' leakage included.

The block holds its own decoupling in every gap of four or more sites, sized
in the specification (Power). From ``make decap-figures`` on the layout of
release 2.0 (record-7):

=========== ============================ ============ ============ ============
figure      cells                        slow         typical      fast
=========== ============================ ============ ============ ============
capacitance 95,038 ``sg13g2_decap_8``,   3.34 nF      3.51 nF      3.65 nF
            7,898 ``sg13g2_decap_4``
            (1.26 mm2)
leakage     the same cells               19.5 uW      78.3 uW      290.7 uW
=========== ============================ ============ ============ ============

The capacitance is an AC analysis of the kit's cell netlists at each corner's
supply and temperature, since the kit states none, and the leakage comes
from the kit's Liberty. The cells' own capacitance and the SRAMs' are not
counted. Plain fill (``sg13g2_fill_2``, ``sg13g2_fill_1``) takes the 53,940
um2 of gaps that no decap cell fits.

Spare cells
-----------

From release 2.0 the block holds 59 groups of tied spare cells, spread by
the density of its logic, so that a logic fix can be made in the block's
metal and via masks alone (specification, Spare cells). The spare map,
``leopon_rxfe_spares.tsv``, is a hand-off view: it lists every spare cell
with its group, the group's centre and outline, and its place. A metal-only
change takes spares from a group within 450 um of the logic it joins and
reconnects their inputs and outputs, as the hand-off document (Metal-only
changes) describes. For the chip this means:

* A fix in the block changes only masks that the chip's own metal-only
  change would change too, and the block's abstract keeps its pins, so the
  chip's routing above the block is untouched unless a pin moves.
* The spare cells are tied and leak about 0.18 uW at the typical corner.
  Their flops take the clock like every register of the block, and the
  clock figures above include them.
* The spare flops are in the scan chains (Scan test), so pattern sets count
  them, and a fix that uses one keeps it in its chain.

What the chip must provide
--------------------------

* Metal fill. The block has decap and filler cells but no metal fill, and
  the kit's density rules were not run on it; the chip's fill and density
  check must cover the block's area.
* Decoupling beyond the block's own. Every free site that a decap cell fits
  holds ``sg13g2_decap_8`` or ``sg13g2_decap_4``, about 3.5 nF in all (see
  Supplies), sized in the specification (Power). The chip's decoupling for
  its supply network and package comes on top.
* SRAM pin antennas. The kit's SRAM LEFs give no antenna gate or diffusion
  area for the macro pins, so the block's antenna check saw no gate at the
  SRAM inputs and nothing limited the wires that end there. The chip team
  must obtain those values for the nine macros and check the block's nets to
  their pins, or accept the risk.
* Memory test. The macros' BIST ports are tied inactive in the block, and no
  memory test is built in.

Hand-off views
--------------

The views are built by ``make views`` in the release run and checked there,
as the hand-off document (Hand-off views) describes. In short:

============================ ======================================================
view                         checked against
============================ ======================================================
``leopon_rxfe.gds``          equal to the layout that passed sign-off's DRC and
                             LVS in the same run; stream header and end record;
                             holds the structure ``leopon_rxfe``
``leopon_rxfe.lef``          the synthesized netlist's ports and directions;
                             ``VDD`` and ``VSS`` on TopMetal1
``leopon_rxfe.v``            the synthesized netlist's ports; scan flops present,
                             no decap or fill cells
``leopon_rxfe_*.lib``        read by the timer; pins equal to the ports; the
                             corner's nominal conditions; tree latency on both
                             clock pins, falling from slow to fast; arcs on
                             every used pin
``leopon_rxfe_*.spef``       read against the netlist without a warning; every
                             net without parasitics has no load; slow and fast
                             capacitance 1.12 and 0.88 times the typical file's
``leopon_rxfe_func.sdc``,    read against the netlist without a warning; both
``leopon_rxfe_shift.sdc``    clocks propagated; ``scan_en`` and ``test_mode`` at
                             the mode's values
``leopon_rxfe_spares.tsv``   every listed spare cell in the netlist with the same
                             cell, as many spare cells in the netlist as listed
============================ ======================================================

The checks do not compare the timing models with flat timing of the block,
the SPEF values with sign-off's extraction, or the abstract's shapes with the
GDS. Flat timing of the netlist and SPEF views is set beside sign-off's
slacks under Clocks above.
``make views-fault`` shows each check failing on a bad view.
