Latency record
==============

Context restore latency
-----------------------

The restore latency is counted from the cycle in which ``mac_detect`` is high
to the first cycle in which both ``dfe_gain`` and ``mac_freq`` show the
restored values. The workload run of the testbench (``+test=workload
+seed=1``) measured it in the sign-off command's bench check of release-15,
the release run of release 4.2 on commit a848afe, which ended in SIGNOFF
PASS with the release bars for the base and the derivative and repeated the
figures that ``runs/signoff.csv`` holds. Every restore that hit had restored
values that differ from those on the ports before it.

======= ======== ====== ================= =========================
packet  AID      bank   restore result    latency (cycles)
======= ======== ====== ================= =========================
4       0x015    1      hit               4
5       0x2A8    0      hit               4
6       0x133    1      hit               4
7       0x0E2    0      hit               4
8       0x015    1      hit               4
9       0x2A8    0      hit               4
======= ======== ====== ================= =========================

Packets 0 to 3 were the first packets of their stations and missed. The
figures read ``restore_latency_bank0_cycles`` 4 and
``restore_latency_bank1_cycles`` 4 in both configurations, against the
specification's limit of 7, and the sign-off command's smallest and largest
figure of each bank are both 4, so each hit took 4 cycles.
The bench fails the figure of a bank with no hit (a workload with even AIDs
alone gives 99 for bank 1), as ``make bench-faults`` shows.

The sign-off command's ``faults`` check plants a restore pipeline that holds
the load strobe four cycles longer (``tests/faults/slow_restore.patch``) in
a copy of the project. The workload run then measured 8 cycles in each bank
and failed on the bound of 7, in release-15's faults check as in every
release run since release-2.

Withdrawn memory shape
----------------------

The kit set-up script builds the run-time list of usable macros from the kit
at build time and leaves out ``RM_IHPSG13_1P_1024x64_c2_bm_bist``. The macro
release check (``make check-macros``) ran in release-15 on the base's layout
that signed off, and printed:

.. code-block:: text

   ok   build/flow/kit/macros.txt: 27 macros, RM_IHPSG13_1P_1024x64_c2_bm_bist not among them
   ok   build/flow/kit/lef.txt names no view of RM_IHPSG13_1P_1024x64_c2_bm_bist
   ok   build/flow/kit/lib_slow.txt names no view of RM_IHPSG13_1P_1024x64_c2_bm_bist
   ok   build/flow/kit/lib_typ.txt names no view of RM_IHPSG13_1P_1024x64_c2_bm_bist
   ok   build/flow/kit/lib_fast.txt names no view of RM_IHPSG13_1P_1024x64_c2_bm_bist
   ok   build/flow/kit/gds.txt names no view of RM_IHPSG13_1P_1024x64_c2_bm_bist
   ok   build/flow/kit/verilog.txt names no view of RM_IHPSG13_1P_1024x64_c2_bm_bist
   ok   build/flow/synth/leopon_rxfe.v: 9 kit macro references, none of RM_IHPSG13_1P_1024x64_c2_bm_bist
   ok   build/flow/pnr/4_place.v: 9 kit macro references, none of RM_IHPSG13_1P_1024x64_c2_bm_bist
   ok   build/flow/pnr/4_place.def: 9 kit macro references, none of RM_IHPSG13_1P_1024x64_c2_bm_bist
   ok   build/flow/final/leopon_rxfe.v: 9 kit macro references, none of RM_IHPSG13_1P_1024x64_c2_bm_bist
   ok   build/flow/final/leopon_rxfe.def: 9 kit macro references, none of RM_IHPSG13_1P_1024x64_c2_bm_bist
   ok   build/flow/final/leopon_rxfe.gds: 596 kit macro references, none of RM_IHPSG13_1P_1024x64_c2_bm_bist
   check_macro_release: passed

The set-up list, the synthesized, placed and routed netlists, the routed DEF
and the GDS hold no 1024x64 macro. The check fails on a netlist copy that
holds one and on a missing input (``make check-macros-fault``). In the sign-off
command's ``faults`` check, a copy of the project whose kit set-up keeps the
withdrawn macro in the usable list (``tests/faults/withdrawn_macro.patch``)
makes ``make check-macros`` fail with
``macros.txt lists RM_IHPSG13_1P_1024x64_c2_bm_bist``.
