Hand-off views
==============

leopon-rxfe is handed to chip integration as one hard block, ``leopon_rxfe``,
described by the views below. All of them are built from the routed layout
that is handed over by ``make views``, which writes them into
``build/views/`` and checks them. For release 4.2 that is the layout of
``make gds`` (``build/flow/final/leopon_rxfe.def`` and its GDS), and for
its single-port derivative that of ``make gds CONFIG=1p``, whose views
``make views CONFIG=1p`` writes into ``build/views_1p/`` with the same names
and checks. They
are build products and are not kept in the repository. The tools that run each
step are listed in ``tools/README.rst``.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - file
     - content
     - made from, with
   * - ``leopon_rxfe.gds``
     - layout, cells and SRAMs included
     - a byte-for-byte copy of the flow's final GDS, in which the kit's cell
       and macro layouts replace their abstracts
   * - ``leopon_rxfe.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed layout
   * - ``leopon_rxfe.v``
     - scan-inserted netlist
     - ``write_verilog -remove_cells`` with the decap and fill cells
       (``sg13g2_decap_8``, ``sg13g2_decap_4``, ``sg13g2_fill_2``,
       ``sg13g2_fill_1``) on the routed layout
   * - ``leopon_rxfe_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the block, one cell ``leopon_rxfe`` in a library
       ``leopon_rxfe_slow``, ``_typ`` or ``_fast``
     - ``write_timing_model`` in a session of its own for each corner, with
       that corner's Liberty of cells and macros, the view constraints and
       the parasitics of the SPEF beside it
   * - ``leopon_rxfe_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of every net with a load
     - OpenROAD's ``extract_parasitics`` with the platform's rules
       (``IHP_rcx_patterns.rules``) on a DEF copy of the routed layout, then
       ``adjust_rc`` by the corner's capacitance factor and ``write_spef``,
       in a session of its own for each corner
   * - ``leopon_rxfe_func.sdc``, ``leopon_rxfe_shift.sdc``
     - constraints of each mode
     - ``write_sdc`` after reading the block's constraints with
       ``SIGNOFF_MODE`` set to the mode and ``clock_tree_built`` set
   * - ``leopon_rxfe_spares.tsv``
     - spare map: each spare cell with its group, the group's centre and
       outline, its cell, place and orientation (specification, Spare cells)
     - ``scripts/spare_map.tcl`` on the final DEF, copied

Corners
-------

Each corner reads only its own list of Liberty files from the kit set-up
(``build/flow/kit/lib_slow.txt``, ``lib_typ.txt``, ``lib_fast.txt``), and the
model takes the nominal conditions of the standard cells.

====== ============== ============== ====================
corner standard cells SRAMs          nominal in the model
====== ============== ============== ====================
slow   1.08 V, 125 C  1.08 V, 125 C  1.08 V, 125 C
typ    1.20 V, 25 C   1.20 V, 25 C   1.20 V, 25 C
fast   1.32 V, -40 C  1.32 V, -55 C  1.32 V, -40 C
====== ============== ============== ====================

The platform's copy of the ``RM_IHPSG13_1P_512x64_c2_bm_bist`` views states
the ``DOUT`` capacitance limit in farads within a picofarad library. The
timing models are made with the run-time copy that gives the limit in
picofarads, as in the layout stages.

Timing models
-------------

Every model is written in a session that has loaded one corner only,
because with several corners loaded the timer can give the fast view the slow
clock-to-output delays, which would hide hold misses at the top.

The models are timed from a copy of the block's constraints without the
``set_driving_cell`` lines (``build/views/work/leopon_rxfe_views.sdc``). A
driving cell in the model's input arcs would be counted a second time by the
top's own driver. Neither mode is set in that copy, so ``scan_en`` and
``test_mode`` stay free and each model holds the arcs of both modes, including
the scan ports. The clocks are propagated, and each clock pin carries the
tree latency of the routed block (``min_clock_tree_path`` and
``max_clock_tree_path``), against which the chip's clock tree is balanced.

Eight pins have no arcs, because nothing reads them or a tie cell drives
them: ``axi_awaddr[1:0]``, ``axi_araddr[1:0]``, ``axi_bresp[1:0]`` and
``axi_rresp[1:0]``.

Parasitics
----------

The platform's extraction rules describe the nominal process only. Sign-off
takes their capacitance times 1.12 for its slow corner and times 0.88 for its
fast one, with the resistance unchanged, so each SPEF view carries the same
factors: every ground and coupling capacitance, and each net's total, is
1.12, 1.0 or 0.88 times the nominal extraction. The extraction runs in
OpenROAD, whose extractor sign-off uses, and the cut layers keep the
technology LEF's resistance (20 ohm a cut from Via1 to Via4). Couplings of
0.1 fF and more are kept as couplings. The unused data outputs of the SRAMs
(196 pins) drive nets without a load or wire, and these nets are not in the
files.

A chip team that times the block flat with these files therefore sees the
block's own slacks. Flat timing of the views' netlist with each corner's SPEF
in the release run gives the same worst setup and hold slacks as sign-off in
both modes at all three corners, as the integration notes list.

Constraints
-----------

The mode files contain every constraint of the block, driving cells and loads
included, with the clock periods and case analysis of the mode:

====== ======================== ==================================
mode   clocks                   case analysis
====== ======================== ==================================
func   core_clk 8.474 ns,       ``scan_en`` = 0, ``test_mode`` = 0
       axi_clk 16.948 ns
shift  both 40 ns               ``scan_en`` = 1, ``test_mode`` = 1
====== ======================== ==================================

The port delays refer to the mean clock arrival at the port registers through
``-reference_pin`` on register clock pins, so the files serve timing of the
block's own netlist with its SPEF, not of the abstract.

Abstract
--------

The abstract blocks every layer that the block uses (Metal1 to Metal5 and
TopMetal1) over the whole die, and leaves TopMetal2 to the chip. Its supply
pins ``VDD`` and ``VSS`` are the TopMetal1 stripes of the block's grid, and
its signal pins carry the antenna figures of the routed nets.

Checks
------

``make views`` fails when a view is missing or wrong. The checks run in
OpenSTA, apart from the GDS comparison, and take the synthesized netlist's
ports as the reference.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - check
   * - every view
     - present and not empty
   * - GDS
     - equal to the flow's final GDS, opens with a header record and ends with
       the end-of-library record, holds the structure ``leopon_rxfe``
   * - netlist
     - same ports and directions as the synthesized netlist, scan flops
       present, no decap or fill cells
   * - abstract
     - a ``CLASS BLOCK`` macro ``leopon_rxfe`` with a size, complete to
       ``END LIBRARY``, signal pins equal to the ports with their directions,
       ``VDD`` as power and ``VSS`` as ground on TopMetal1
   * - timing models
     - read by the timer, the cell present with pins equal to the ports and
       the two supply pins, nominal voltage and temperature equal to those
       of the corner's standard cells, tree latency on both clock pins, arcs
       on every pin that is read or driven by logic, and the tree latency
       falling from slow to typical to fast
   * - parasitics
     - read by the timer against the netlist without a warning, every net
       without parasitics has no load, and the total capacitance of the slow
       and fast files is 1.12 and 0.88 times that of the typical file, within
       0.1 %
   * - mode constraints
     - read by the timer against the netlist without a warning, both clocks
       present and propagated, ``scan_en`` and ``test_mode`` held at the
       mode's values
   * - spare map
     - at least one group, every spare cell that it lists present in the
       netlist with the same cell, and as many spare cells in the netlist as
       in the map

``make views-fault`` shows that the checks fail on a timing model cut off
halfway, an abstract without the pin ``dfe_i[0]``, parasitics without one
loaded net, the typical parasitics in place of all three corners', a
missing ``shift`` constraints file and a spare map whose first cell has
another name. Each bad view is placed
among links to the good ones in ``build/views/work/fault/``.

The checks do not judge the content of the views against sign-off. The
models are not compared with flat timing of the block, the SPEF values are
not compared with the sign-off extraction (only the flat slacks of the
integration figures are set beside sign-off's), and the abstract's shapes
are not compared with the GDS. DRC and LVS of the GDS belong to sign-off.

Metal-only changes
------------------

Release 2.1 was such a change on release 2.0 (Release 2.1 runs, Plan),
built from commit 9db883c. Releases 3.0, 4.1 and 4.2 are new base-layer
revisions. Release 4.2's spare map lists 1,193 cells in 56 groups in the
base, 969 spares and 224 tie cells, and 853 cells in 40 groups in the
derivative, 693 spares and 160 tie cells, none used (``state`` column).

A later logic change is made in the metal and via masks alone from the spare
map. For each new gate or register the change takes a spare of that cell from
a group within the spare radius of the logic it joins (450 um, measured as x
plus y distance between centres), removes the tie of each input that it
uses and connects the input to its new net, and connects the output, which
is open. A spare flop is already on its domain's clock tree, reset and scan
chain, so only its data input and output change. The change is then routed
on the routed database with the wires of every untouched net held as special
wiring, and checked like the full layout, with its own configuration whose
frozen table holds the base layers. A spare whose used pin has a clock wire
over it is not used, and a net whose wire runs within 0.4 um of a used pin
is routed again with the change. Spares that a change uses are no
longer spares, so the spare map of the changed layout lists fewer cells. The
spare map holds no timing: the delay that a wire to a group adds is derived
in the specification (Spare cells), and each change is timed on its own
layout.

Rebuilding
----------

From release 4.0 the block has two configurations, which build from
``main`` side by side: the base with ``make gds`` and the single-port
derivative with ``make gds CONFIG=1p``. Every target takes ``CONFIG=1p`` for the derivative, whose
layout lies in ``build/flow_1p/`` and whose views go to ``build/views_1p/``,
with the same files and checks as the base's. ``make release`` releases
both configurations side by side, each with its own log in
``build/release/``, and ``make release-one`` releases the one that
``CONFIG`` names. Releases 2.0
and 2.1 build from commit 9db883c (``make gds``, then ``make eco-layout
eco-gds`` for the change). ``make release`` builds the layout, judges it
with the release bars and builds and checks the views in the release run,
after the
sign-off command and from the same layout, together with the figures of the
integration notes (``make integration-figures``). On its own, ``make views``
rebuilds the final layout and GDS first when their inputs have changed, then
every view whose inputs have changed, then the checks. The
layout is read from the newer of ``build/flow/final/leopon_rxfe.def`` and
``build/flow/pnr/8_eco.odb`` (``VIEWS_DATABASE``), and the first session keeps
a copy that all later sessions read, so that every view comes from one layout.

============== ============== =============================================
variable       default        use
============== ============== =============================================
CONFIG         base           ``1p`` for the single-port derivative
VIEWS_DIR      build/views    where the views are written (``build/views_1p``
                              for the derivative)
VIEWS_THREADS  4              threads of each layout tool session
VIEWS_DATABASE see above      routed layout that the views are made from
============== ============== =============================================

In the build of decap-2 each SPEF took 14 to 15 s in its OpenROAD session,
which runs on one thread, each timing model about 3 s, and the abstract,
netlist and constraints about a second each. The sessions run one after
another. With ``make -j`` each layout tool session still uses
``VIEWS_THREADS`` threads.
