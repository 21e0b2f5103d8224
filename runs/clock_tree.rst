Clock tree depth and balance
============================

The first clock stage ran on the placement of the working tree at 65c2460
(``LANES`` = 3), with the flow changes of this record not yet committed. The
tree was built with 100 um between buffers and the libraries' own slew aim
at the registers, which is 84 ps.

============== ========= ============== ========= ================
clock          sinks     depth (levels) buffers   latency (ns)
============== ========= ============== ========= ================
core_clk       4,501     28 to 30       1,381     3.888 to 3.994
axi_clk        129       15 to 16       60        2.365 to 2.384
============== ========= ============== ========= ================

A core_clk tree of 30 levels takes almost half of the 8.474 ns period, and
the 5 % derate on 4 ns of unshared clock path costs up to 0.2 ns on a path
between distant registers. The depth came from the spacing of buffers across
the 2.3 mm die and from the sharp slew aim, which kept each leaf small. The
clock pins' limit at sign-off is 150 ps at the typical corner, so the aim
can be looser at the slow corner.

axi_clk reached its registers 1.5 ns before core_clk. The AXI register file
exchanges data with the core on aligned edges, so every axi-to-core path
would have needed 1.5 ns of hold delay, and every core-to-axi path would
have lost it from setup.

Fix
---

The tree is now built with 300 um between buffers and a 0.2 ns slew aim at
the slow corner (``cts_buffer_distance_um`` and ``cts_max_slew_ns`` in
``flow/settings.tcl``). After the tree the clock stage compares the mean
register arrivals of the two clocks at the slow corner, and delays the root
of the earlier one with one buffer at a time until they are within 50 ps.

============== ============== ========= ================ ====================
clock          depth (levels) buffers   latency (ns)     slew at registers
============== ============== ========= ================ ====================
core_clk       12 to 17       1,009     2.360 to 2.482   149 ps (slow)
axi_clk        10 to 11       38        1.988 to 2.022   49 ps (slow)
============== ============== ========= ================ ====================

Five balance buffers took the gap between the mean arrivals from 0.426 ns to
0.007 ns::

    cts: core_clk arrives 0.426 ns after axi_clk
    ...
    cts: core_clk arrives 0.007 ns after axi_clk

After the repairs at both corners the clock stage ended at +0.781 ns of
setup slack (slow) and +0.100 ns of hold slack (fast), with 806 hold
buffers, most of them on SRAM inputs.

Skew spent on purpose
---------------------

Once the ports were buffered (see the sign-off record), the tree builder
spent skew on purpose within the 0.15 ns limit: core_clk skew rose to
214 ps and 14 balance buffers were needed. Setup has about 0.5 ns to spare,
so no skew is spent on purpose any more (``cts_useful_skew_ns``), which
gave 159 ps of skew and 8 balance buffers.

Not checked here: the clock slew at the typical corner, which the sign-off
run checks.
