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
``make integration-figures`` on the views of release 4.2 (record-20's
layout), which reads the hand-off views: the scan netlist, the SPEF of each
corner and the block's constraints, one timer session for each corner and
mode. The summary it writes is kept in the run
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
slow   core_clk   flops        4546  2.093   1.868   2.249
slow   core_clk   SRAM clocks  16    1.252   0.692   1.502
slow   axi_clk    flops        147   2.034   1.974   2.050
typ    core_clk   flops        4546  1.321   1.152   1.458
typ    core_clk   SRAM clocks  16    0.791   0.432   0.982
typ    axi_clk    flops        147   1.267   1.222   1.280
fast   core_clk   flops        4546  0.879   0.755   0.998
fast   core_clk   SRAM clocks  16    0.527   0.280   0.676
fast   axi_clk    flops        147   0.829   0.795   0.839
====== ========== ============ ===== ======= ======= =======

The SRAM clock pins run ahead of the flops on purpose (specification, Clock
tree plan). The two trees are balanced inside the block at the clock stage,
to within 50 ps at the slow corner before routing. On the routed layout the
mean arrivals of ``core_clk`` and ``axi_clk`` differ by 59 ps at the slow
corner, 54 ps at typical and 50 ps at fast, ``core_clk`` the later. The
flop counts include the spare flops.

Most registers are clocked through clock gates (``rxfe_clock_gate``, 114 in
the base's netlist and 117 in the derivative's) that open only in the cycles
in which their registers load. The DFE sample pins load through one whose
enable is ``dfe_valid`` at the port. The gates take ``scan_en`` on their
test enable, so every flop sees every shift clock, and they stay open while
their domain's reset is asserted. The supply current therefore follows the
block's activity (see Supplies for the power).

The floorplan fixes each pin's edge and layer, and the pin placer sets the
positions along the edges from the placement (``make pin-spans``, kept as
``runs/pin_spans.txt``). In um along the edge from the die's lower left
corner:

====== ================================================= ===================
edge   ports                                             span (um)
====== ================================================= ===================
west   ``dfe_i``, ``dfe_q``, ``dfe_gain`` of antenna 0   366.66 to 387.66
west   antenna 1                                         755.58 to 776.58
west   ``dfe_valid``                                     796.74
west   antenna 2                                         803.46 to 1121.82
west   antenna 3                                         1165.50 to 1186.50
east   ``fft_data``                                      788.34 to 975.66
east   the other ``fft_*`` ports                         1188.18 to 1233.54
north  ``mac_*`` (over column A)                         504.48 to 1085.28
north  ``axi_*`` (over column B)                         1412.64 to 2097.12
south  ``core_clk``                                      1203.36
south  ``axi_clk``                                       1388.64
south  resets, ``test_mode``, ``scan_en``, ``scan_out``  1180.32 to 1284.96
south  ``scan_in``                                       2.40 to 2314.08
====== ================================================= ===================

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
slow   func  1.518           0.432           4.473           0.526           -0.526 to +0.432
slow   shift 33.044          0.432           2.846           0.526           -0.526 to +0.432
typ    func  4.074           0.254           5.904           0.290           -0.290 to +0.254
typ    shift 35.600          0.254           4.965           0.290           -0.290 to +0.254
fast   func  5.572           0.138           6.704           0.174           -0.174 to +0.138
fast   shift 37.098          0.138           6.160           0.174           -0.174 to +0.138
====== ===== =============== =============== =============== =============== ===================

Over all corners and modes d may lie between -0.174 and +0.138 ns, so the
chip may let ``core_clk`` arrive at most 0.138 ns after ``axi_clk`` and at
most 0.174 ns before it, on top of the uncertainty that the block already
assumes. Hold sets the bound in both directions, at the
fast corner: from the flush pulse register (``u_regs.flush_pulse``) to
``u_ctx.flush_seen`` (axi to core) and from the event counters
(``u_regs.g_counter``) to ``u_regs.axi_rdata`` (core to axi).

The same sessions give the worst slack of each mode, which agrees within
4 ps with sign-off's on the same layout (record-20) at every corner and
mode:

====== ===== ================= =================
corner mode  setup (ns)        hold (ns)
====== ===== ================= =================
slow   func  +0.927            +0.207
slow   shift +1.914            +0.207
typ    func  +1.625            +0.105
typ    shift +4.381            +0.105
fast   func  +2.012            +0.024
fast   shift +5.798            +0.024
====== ===== ================= =================

Each SPEF view carries its corner's capacitance (1.12, 1.0 and 0.88 times
the nominal extraction), as sign-off does, so the chip team's flat timing
with these files sees the block's slacks. In shift mode the worst setup path
runs from the reset port ``core_rst_n``, under its 8.474 ns maximum delay,
because ``test_mode`` takes the reset around the synchronizer.

Resets
------

``core_rst_n`` must stay low for at least 4 ``core_clk`` periods (33.9 ns)
and ``axi_rst_n`` for at least 3 ``axi_clk`` periods (50.9 ns). Each port may
be driven asynchronously. A reset of one domain alone leaves the other
running. While either domain is in reset the AXI port accepts nothing, so
software must expect a stalled access around a core reset rather than an error
response. A clear sweep of the context cache follows every core reset and
takes 512 cycles.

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

``mac_accept`` must follow the header of the packet that the block detected,
and come before cycle 4 of the next restore, which replaces the packet context
(specification, Context engine). The block holds one accept while a restore
uses its bank. An accept that arrives while that one still waits, or during a
clear sweep, is dropped and counted in ``CNT_DROP``.

A short burst of STF-like signal followed by silence can keep the detector
above its threshold for up to 128 samples. After each end or abort the
detector waits until the level has fallen below the threshold
(``STATUS.REARM``), so a plateau that outlasts its packet gives no second
detection. Software can turn that wait off with ``CTRL.REARM_OFF``
(interface document, Registers), which is 0 after the AXI reset. With it
set, an ``fft_end`` sent while such a plateau lasts can be followed by a
second detection ``PLATEAU`` samples later.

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
2     649    ``core_clk``
3     648    ``core_clk``
4     649    ``core_clk``
5     649    ``core_clk``
6     649    ``core_clk``
7     145    ``axi_clk``
===== ====== ===========

The chains include the spare flops (specification, Spare cells), one
``core_clk`` flop in each of the 56 spare groups, and an ``axi_clk`` flop
in each group within the spare radius of an ``axi_clk`` register (17 of the
56 groups). Every spare flop is free.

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
own drop above the block adds to it. Sign-off reads 0.871 mV (0.07 %) on
``VDD`` (record-20), with the grid fed over
all its TopMetal1 stripes, so the figure holds only where the chip's
TopMetal2 straps reach every stripe. One stripe is 14.6 ohm from end to end
and carries about 0.32 mA without the SRAM accesses, so straps at both ends
of each stripe add about 0.6 mV.

The chip must deliver the block's power at the typical corner in the
testbench's workload run, with the SRAMs' accesses counted (specification,
SRAM access power). Sign-off's own reading of the gated macros is far below
their access energy, so the SRAM part below is the project's, from the
accesses counted in the same workload at the Liberty's energies, and the
sign-off figure adds it to its own small macro reading:

=================== ============ ============ ============ ==========
configuration       total        SRAMs        rest         ``VDD``
=================== ============ ============ ============ ==========
base                17.95 mW     6.61 mW      11.34 mW     14.96 mA
derivative          17.95 mW     6.97 mW      10.97 mW     14.96 mA
=================== ============ ============ ============ ==========

Of the SRAM part 6.32 mW are the counted accesses (0.0115 mW for each
context bank, 0.605 mW for each look-back macro, 1.253 mW for each LTF lag
macro and 1.367 mW for the STF lag macro) and the rest is sign-off's own
reading, from record-20 and record-21. The decap cells' leakage is
included.

Sign-off's IR run loads each macro with its figure in the power run, its own
reading plus its master's ``macro_mw`` (the mean of the master's instances).
With each macro drawing its own counted power at its supply pins instead
(``make sram-ir``), the block's worst drop is 0.871 mV on ``VDD`` and 0.607
mV on ``VSS`` in the base and 1.134 mV and 0.615 mV in the derivative
(release-15), the same on ``VDD`` as sign-off's figure, since the macros sit
under the TopMetal1 stripes and the worst points lie among the cells. The
macros' own supply pins drop at most 0.056 mV on ``VDD`` and 0.060 mV on
``VSS`` in the base, and 0.134 mV and 0.147 mV in the derivative.

The block holds its own decoupling in every gap of four or more sites, sized
in the specification (Power). From ``make decap-figures`` on record-20's
layout:

=========== ============================ ============ ============ ============
figure      cells                        slow         typical      fast
=========== ============================ ============ ============ ============
capacitance 99,161 ``sg13g2_decap_8``,   3.48 nF      3.65 nF      3.80 nF
            7,469 ``sg13g2_decap_4``
            (1.31 mm2)
leakage     the same cells               20.3 uW      81.4 uW      302.2 uW
=========== ============================ ============ ============ ============

The capacitance is an AC analysis of the kit's cell netlists at each corner's
supply and temperature, since the kit states none, and the leakage comes
from the kit's Liberty. The cells' own capacitance and the SRAMs' are not
counted. Plain fill (``sg13g2_fill_2``, ``sg13g2_fill_1``) takes the 47,648
um2 of gaps that no decap cell fits.

Spare cells
-----------

The block holds 56 groups of tied spare cells, spread by the density of its
logic, so that a logic fix can be made in
the block's metal and via masks alone (specification, Spare cells). The
spare map, ``leopon_rxfe_spares.tsv``, is a hand-off view: it lists every
spare cell with its group, the group's centre and outline, and its place
(1,193 cells in the base, 969 spares and 224 ties, none used). A
metal-only change takes spares from a group within 450 um of the logic it
joins and reconnects their inputs and outputs, as the hand-off document
(Metal-only changes) describes. For the chip this means:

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
  holds ``sg13g2_decap_8`` or ``sg13g2_decap_4``, about 3.65 nF in all (see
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

Single-port derivative
----------------------

The single-port derivative (``leopon_rxfe`` built with ``CONFIG=1p``) is
the same block on a smaller outline, with single-port SRAMs in place of the
seven two-port ones (specification, Single-port derivative). It keeps every
port, register, clock, mode, port budget and reset of the base, and
everything above holds for it except the figures in this section. It is
built and handed over as its own set of views (``make views CONFIG=1p``,
into ``build/views_1p/``), which the release run builds and checks as it
does the base's. The figures come from ``make integration-figures``,
``make decap-figures`` and ``make pin-spans`` with ``CONFIG=1p`` on the
views of record-21's layout, and are kept as
``runs/integration_figures_1p.txt``, ``runs/decap_figures_1p.txt`` and
``runs/pin_spans_1p.txt``.

Outline, pins and macros
^^^^^^^^^^^^^^^^^^^^^^^^

The die is 1994.88 by 1338.12 um (2,669,389 um2, 25.8 % below the base's),
with the core 15.36 um in from the west and east edges and 15.12 um from
the south and north edges. The pins keep the base's edges and layers, at
positions that follow the smaller outline and the derivative's own
placement, in um along the edge from the die's lower left corner:

====== ================================================= ===================
edge   ports                                             span (um)
====== ================================================= ===================
west   ``dfe_i``, ``dfe_q``, ``dfe_gain`` of antenna 0   312.90 to 333.90
west   antenna 1                                         590.10 to 669.06
west   ``dfe_valid``                                     688.38
west   antenna 2                                         720.30 to 1003.38
west   antenna 3                                         1004.22 to 1057.14
east   ``fft_data``                                      595.98 to 868.14
east   the other ``fft_*`` ports                         935.34 to 973.98
north  ``mac_*`` (over column A)                         455.52 to 1067.04
north  ``axi_*`` (over column B)                         1372.32 to 1788.00
south  ``core_clk``                                      1092.96
south  ``axi_clk``                                       1296.48
south  resets, ``test_mode``, ``scan_en``, ``scan_out``  981.60 to 1229.28
south  ``scan_in``                                       2.40 to 1990.56
====== ================================================= ===================

The macros are two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (context banks),
six ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (four look-back banks, two LTF lag
banks) and one ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (STF lag), 828,013 um2
in all. Their BIST ports are tied inactive, as in the base.

Clocks
^^^^^^

====== ========== ============ ===== ======= ======= =======
corner clock      clock pins   count mean ns min ns  max ns
====== ========== ============ ===== ======= ======= =======
slow   core_clk   flops        4576  2.320   2.133   2.394
slow   core_clk   SRAM clocks  9     1.338   0.887   1.973
slow   axi_clk    flops        143   2.212   2.127   2.233
typ    core_clk   flops        4576  1.442   1.332   1.501
typ    core_clk   SRAM clocks  9     0.833   0.558   1.230
typ    axi_clk    flops        143   1.375   1.307   1.392
fast   core_clk   flops        4576  0.939   0.872   0.988
fast   core_clk   SRAM clocks  9     0.542   0.366   0.806
fast   axi_clk    flops        143   0.905   0.854   0.918
====== ========== ============ ===== ======= ======= =======

The derivative clocks its flops 0.227 ns later than the base at the slow
corner (2.320 against 2.093 ns on average), 0.121 ns later at typical and
0.060 ns later at fast, so a chip tree balanced to the base's views must be
balanced again to the derivative's. A single-port macro has one clock pin,
so there are 9 SRAM clock pins against the base's 16.

====== ===== =============== =============== =============== =============== ===================
corner mode  axi to core     axi to core     core to axi     core to axi     d allowed (ns)
             setup (ns)      hold (ns)       setup (ns)      hold (ns)
====== ===== =============== =============== =============== =============== ===================
slow   func  1.272           0.513           4.928           0.677           -0.677 to +0.513
slow   shift 32.798          0.513           3.148           0.677           -0.677 to +0.513
typ    func  3.963           0.290           6.211           0.391           -0.391 to +0.290
typ    shift 35.489          0.290           5.180           0.391           -0.391 to +0.290
fast   func  5.470           0.172           6.946           0.232           -0.232 to +0.172
fast   shift 36.996          0.172           6.340           0.232           -0.232 to +0.172
====== ===== =============== =============== =============== =============== ===================

Over all corners and modes d (the ``core_clk`` root arrival minus the
``axi_clk`` one, as above) may lie between -0.232 and +0.172 ns. Hold at the
fast corner sets both bounds, as in the base. The worst slack of each mode
from the same sessions agrees with sign-off's on the same layout (record-21)
to within 3 ps:

====== ===== ================= =================
corner mode  setup (ns)        hold (ns)
====== ===== ================= =================
slow   func  +0.496            +0.247
slow   shift +1.476            +0.247
typ    func  +1.723            +0.158
typ    shift +4.170            +0.158
fast   func  +2.102            +0.088
fast   shift +5.714            +0.088
====== ===== ================= =================

Scan, supplies and spares
^^^^^^^^^^^^^^^^^^^^^^^^^

===== ====== ===========
chain flops  clock
===== ====== ===========
0     653    ``core_clk``
1     653    ``core_clk``
2     653    ``core_clk``
3     653    ``core_clk``
4     653    ``core_clk``
5     653    ``core_clk``
6     653    ``core_clk``
7     141    ``axi_clk``
===== ====== ===========

The chains hold the spare flops of the derivative's 40 spare groups, and
the tester's values and clocks are the base's (Scan test).

The supply pins are 26 ``VDD`` and 26 ``VSS`` stripes on TopMetal1, 2.20 um
wide at a pitch of 75.60 um. The ``VDD`` stripes' left edges lie at x =
70.96 + 75.60 k and the ``VSS`` ones' at x = 33.16 + 75.60 k (k 0 to 25),
from y = 14.49 or 14.90 to 1323.22 or 1323.63 um. Sign-off reads a static
drop of 1.134 mV (0.09 %) on ``VDD`` (record-21), with the grid fed over all
its stripes, and Supplies gives the drop with each macro's own counted
power. The decap cells (68,304 ``sg13g2_decap_8`` and 7,589
``sg13g2_decap_4``, 0.92 mm2) give an estimated 2.44, 2.56 and 2.66 nF and
leak 14.2, 57.0 and 211.8 uW at the slow, typical and fast corners.

The spare map of the derivative, ``leopon_rxfe_spares.tsv`` among its views,
holds 40 groups, placed by the base's rules on the derivative's logic, with
853 cells (693 spares and 160 ties) and an ``axi_clk`` flop in 13 of the
groups. What the chip must provide is as for the base, for the derivative's
nine macros.