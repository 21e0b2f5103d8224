Second sign-off run
===================

The second ``make signoff`` (signoff-2 in the table of runs) ran on the RTL
of 8d51568 with the fixes from the first sign-off record: buffers on every
port, an ECO stage that restores the 0.1 ns hold margin on the routed
database, signal routing on Metal2 to Metal5 only, the AXI ports listed
under ``[[allow]]``, and a tree that spends no skew on purpose. Every check
of the sign-off command passed but ``record``::

    SIGNOFF FAIL leopon_rxfe (not signed off): 29 passed; failed: record;
    not applicable: frozen, rebuilt, levels, faults

``record`` failed only because ``runs/signoff.csv`` did not exist yet. It
was written by a further run of the command with ``--record`` on the same
layout (record-1). ``make signoff`` was then run once more on a copy of the
tree with an empty build folder (clean-1). It rebuilt every stage from
synthesis to GDS, gave a DEF equal byte for byte to that of signoff-2, and
ended with::

    SIGNOFF PASS leopon_rxfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks passed in both runs: floorplan (100 items), macro
release on both netlists, both DEFs and the GDS, scan shift through all
eight chains (640 flops in seven, 127 in the axi_clk chain), and the
four-state reset simulation on the RTL and the netlist.

Hold on the routed database
---------------------------

After detailed routing the fast-corner hold slack was -0.013 ns and the
slow-corner one -0.068 ns, although global routes had left +0.101 and
+0.199 ns. The ECO stage found 39 endpoints below zero and padded every
endpoint under 0.1 ns, with 1,377 hold cells on 2,510 rerouted nets. The
router closed them with no violation, and setup moved by 1 ps::

    8_eco_start: tns 0.000, slow setup wns 0.553 hold wns -0.068, fast setup wns 2.060 hold wns -0.013
    8_eco: tns 0.000, slow setup wns 0.552 hold wns 0.335, fast setup wns 2.059 hold wns 0.113

SRAM output capacitance
-----------------------

The flow platform's Liberty views of RM_IHPSG13_1P_512x64 give DOUT a
``max_capacitance`` of "6.4e-14" in a library whose unit is the picofarad.
The flow reads a run-time copy in which the limit is the kit's own
0.064 pF. The sign-off command reads the platform's view through a copy of
its own, in which the limit also reads 0.064, and holds DOUT to it (worst
DOUT load 32.8 fF at the slow corner, on an LTF macro). No
``[[timing.macro_pin]]`` entry is needed.

Figures
-------

==================================== ============== ==============
figure                               route-1        signoff-2
==================================== ============== ==============
setup slack, slow (func)             +0.783 ns      +0.512 ns
setup slack, typical (func)          +1.890 ns      +1.761 ns
setup slack, fast (func)             +2.174 ns      +2.102 ns
setup slack, slow (shift)            +1.821 ns      +1.267 ns
hold slack, fast (func and shift)    -0.013 ns      +0.112 ns
hold slack, slow (func)              +0.125 ns      +0.335 ns
clock latency, skew                  2.46, 0.23 ns  2.70, 0.20 ns
port skew                            0.110 ns       0.090 ns
clock slew (typical)                 72 ps          102 ps
synthesized cells                    35,028         34,932
placed cells                         43,864         45,695
cell area                            669,994 um2    679,248 um2
utilization                          56.6 %         56.8 %
wire length                          2.67 m         2.56 m
power                                23.3 mW        23.3 mW
static IR drop                       0.10 %         0.09 %
router violations, DRC markers       0, 1           0, 0
==================================== ============== ==============

Setup at the slow corner fell by 0.27 ns against route-1. The core_clk tree
is two levels deeper since the ports were buffered (2.64 to 2.80 ns against
2.36 to 2.48 ns), and the worst path is now an SRAM read: from the clock of
look-back macro LB3 through ``B_DOUT[1]`` into the register at its pins,
with +0.512 ns. The macro's clock pin sees its edge at 2.880 ns and the
register at 2.544 ns, so the buffer that hangs the SRAM clock pins on the
register tree costs this path about 0.34 ns. An earlier tap for the SRAM
clock buffers would win it back if the path ever binds.

Not checked: metal density (the configuration does not ask for it), the
inside of the kit's SRAMs, and the antenna rule on SRAM pins, whose LEFs
state no antenna values.
