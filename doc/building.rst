Building and testing
====================

The project needs the sign-off command ``signoff`` (the project's sign-off:
only SIGNOFF PASS is signed off), the synthesis, layout, simulation and
equivalence tools named in ``tools/README.rst``, OpenROAD, KLayout, Verilator,
ngspice (for ``make decap-figures``), Rumur (for ``make model`` only) and the
ihp-sg13g2 kit in ``$PDK_ROOT``.
``build/`` may be a link to a scratch folder.

The test commands, which CI runs through ``.ci/run``, are::

    make ci
    make ci CONFIG=1p

The first tests the base and the second the single-port derivative. Each
runs the sign-off command's lock, design, bench, coverage and mutants
checks, the project's own bench runs (``make bench``, which adds the
``defects`` run to the sign-off list), synthesis and the flow through detailed placement with the spare
groups, the equivalence check of the placed netlist against the RTL, the
early sign-off run on the placed layout, the floorplan, scan, spare and
macro release checks with their failing inputs, the scan shift and
reset simulations, the tests of the mutation check's survivors (among them
the ``defects`` run's part c on control mutant 91), and the
SRAM access count against the sign-off configuration's ``macro_mw`` with
its bad inputs, the CORDIC's queue proof and the queued-request tests with
theirs. For the derivative it adds the unit lock-step benches
against the base's units and the look-back run with its read address
moved, which the wrapper's dropped-write assertion must stop.
Every target below takes ``CONFIG=1p`` for the derivative, whose build
folders end in ``_1p``.

============================= =================================================
target                        result
============================= =================================================
``make synth``                netlist at ``LANES`` (default 3)
``make place``                placed design with stitched scan chains
``make gds``                  routed design, DEF and GDS
``make signoff``              every stage from a clean build to GDS, the
                              sign-off command and the own checks of the
                              layout
``make signoff RECORD=1``     the same, and renews ``runs/signoff.csv``
``make release``              for both configurations side by side: the
                              same with the release bars, then the hand-off
                              views, their checks, the integration figures,
                              the decap figures and the static drop with
                              the counted SRAM power; it compares its
                              figures with the record and may not write it
``make release-one``          the release run of the configuration that
                              ``CONFIG`` names
``make pin-spans``            pin positions of the abstract by port group
``make integration-figures``  clock latency, root skew window, supply
                              stripes and scan chains of the views
``make decap-figures``        decap count, area, simulated capacitance and
                              leakage at each corner
``make views``                LEF, Liberty per corner, netlist, SPEF and SDC
``make spare-map``            the spare map of the routed layout
``make check-spares``         the spare check on the routed layout
``make equivalence-routed``   the routed netlist proved against the RTL
``make routed-picture``       the routed layout with the spare groups
                              (``runs/leopon_rxfe_route.png``)
``make clock-tree``           clock levels and insertion per sink of the
                              views' layout
``make hold-causes``          hold cells by cause at the fast corner
``make gate-share``           the share of cycles each clock gate is open in
                              the workload run
``make power-groups``         power by group at the workload's activity
                              (``POWER_TOOL=openroad`` for sign-off's reading)
``make sram-accesses``        renews the SRAM access count table
                              (``signoff/sram_accesses.tsv``) from the RTL
                              workload run and prints each master's power
``make sram-power-check``     the same count, compared with the committed
                              table and the configuration's ``macro_mw``
                              (1 %); ``-fault`` shows it failing on a
                              Liberty without the write state, a table cut
                              short and an edited ``macro_mw``
``make sram-ir``              static drop of the final layout with each
                              macro's counted power (3 % per rail);
                              ``-fault`` with a macro left out and with a
                              thousand times the power
``make gate-proof``           each changed unit of the gated RTL proved
                              against release 2.1's RTL (in ``make signoff``)
``make gate-lockstep``        both RTLs in lock-step over the bench's runs and
                              random traffic, with the review's load cases
``make survivor-tests``       the directed tests of surviving mutants
``make queued-request``       the two tests of a request that could meet a
                              busy CORDIC; ``make cordic-spacing-fault``
                              shows the spacing assertion stopping the old
                              combiner
``make cordic-proof``         the CORDIC's queue proved empty under the
                              request spacing, by induction; ``-fault``
                              with the spacing one cycle short
``make unit-lockstep``        the derivative's lag units and look-back
                              wrapper beside the base's, every output
                              compared in every cycle (``CONFIG=1p``)
``make bench-1p-read-moved``  the derivative's stalls run with the
                              look-back's read address moved outside a
                              read, which must stop on the wrapper's
                              dropped-write assertion (``CONFIG=1p``)
``make bench``                the testbench in Verilator
``make bench-all``            also four-state, other ``LANES``, random starts
                              and planted faults
``make scan-shift``           scan shift through all eight chains
``make reset-sim``            four-state reset simulation
``make model``                the Murphi models (not in CI)
============================= =================================================

Hand-off views
--------------

The block is handed over as the views that the hand-off document (Hand-off
views) lists: GDS, LEF abstract, scan netlist, Liberty and SPEF for the slow,
typical and fast corners, and the constraints of the func and shift modes.
They are build products and are not committed. ``make views`` rebuilds them,
and the layout first where its inputs have changed, into ``build/views/`` and
checks them; ``make views-fault`` shows each of those checks failing on a bad
view. The release run builds them the same way from the layout that it
signed off. The integration notes give what a chip team needs beside them.

Earlier releases
----------------

Release 2.0 and release 2.1 (the REARM_OFF change in metal only) build
from commit 9db883c: ``make gds``, then ``make eco-layout eco-gds`` for 2.1,
and ``make release`` for both. Release 1.2 (the rearm change in metal only)
builds from commit 525a106. The scripts and patches of both metal-only
changes are also kept in ``eco/`` and ``tools/eco/``, outside the build and
CI. Their records are in ``runs/``.
