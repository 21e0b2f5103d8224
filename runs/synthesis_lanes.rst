First synthesis and the choice of LANES
========================================

The full RTL was first synthesized at the slow corner against the 8.474 ns
clock, once for each legal value of ``LANES``, on the RTL of commit 10d8148
(``make synth LANES=N``, 3 to 6 threads). Logic cells leave out buffers and
tie cells, as the sign-off size check counts them.

====== ======== =========== ======= ================ =====================
LANES  cells    logic cells flops   cell area (um2)  estimated setup slack
====== ======== =========== ======= ================ =====================
2      28,780   27,159      4,305   442,816          +0.07 ns
3      35,037   33,032      4,614   515,282          +0.13 ns
4      41,043   38,864      4,933   586,272          +0.22 ns
====== ======== =========== ======= ================ =====================

A lane that serves two antennas shares its multipliers between them, while a
lane that serves one keeps the same multipliers, so each step of ``LANES``
adds about 6,000 cells. ``LANES`` = 3 comes nearest the estimate of 31,000
cells in logic cells (6.6 % over, against 12.4 % under at 2), which is the
count that the size limit applies to, so it is the package default. Counted
with buffers and ties, 2 would have been nearer. The limit of 62,000 cells
is met at every value.

The latest path in every build is a lane's STF running sum (the product
difference added to the 23-bit sum through the two-antenna select) or the
combiner's CORDIC input select. The slack figures are the synthesis tool's
own estimate of the layout; placed timing is in the placement records.
