Global route overflow
=====================

The first global route ran on the clock-tree database of the working tree
at 65c2460 with the layer adjustments from earlier IHP blocks of this size
(0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5). They are
meant to keep the detailed router fast. The route overflowed and the stage
stopped before its repairs::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          206281         53700           26.03%             0 /  3 / 34
    Metal3          353542         91596           25.91%             3 /  0 / 292
    Metal4          586997        105473           17.97%             0 /  1 /  1
    Metal5          853433        121892           14.28%             2 /  0 / 65
    Total          2000253        372661           18.63%             5 /  4 / 392

The overflow was local. Nearly all of it lay at the east end of the channel
between the STF macro and LTF0 (x 850 to 1000 um, y 150 to 250 um), where
the lane 2 correlator's horizontal buses leave column A for the centre band.
There a gcell edge had 19 or 20 tracks of adjusted capacity and 23 or 24
nets. Every overflowed edge still had free tracks before adjustment, so the
channel is full only against the reserve that the adjustment keeps.

Fix
---

The reserve was lowered where the overflow was, one layer at a time:

==== ====================================== ================ ================
run  adjustment (Metal2, 3, 4, 5)           overflow         edges
==== ====================================== ================ ================
a    0.65, 0.5, 0.15, 0.15                  392 tracks       302
b    0.65, 0.35, 0.15, 0.1                  89 tracks        83
c    0.55, 0.25, 0.15, 0.05                 12 tracks        10
d    0.45, 0.25, 0.15, 0.05                 3 tracks         3
==== ====================================== ================ ================

The last three edges were on Metal2 and Metal4 at the pin row of LTF0 (near
x = 990 um, y = 248 um) and at the corner of column B, one track over each.
The stage therefore accepts up to five overflowed edges
(``route_entry_overflow``) and leaves them to the detailed router, which
closed them with no violation. Detailed routing of the whole block took a
few seconds at these adjustments, so the lower reserve costs no run time.

After the port buffers were added (sign-off record) the same settings gave
no overflow at all.

Not tried: soft placement blockages at the channel mouth, which would cut
the local cell density where the lane buses leave column A.
