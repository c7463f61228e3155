First routed pass
=================

Both levels were taken from the placed databases through scan stitching,
clock trees, global and detailed routing, fill and streaming with
``make gds-corr abstract-corr gds-top`` at 8 threads. The flow's own
figures below come from its reports (``reports/*.summary.txt`` of each
build), with the platform's nominal extraction rules; sign-off's figures,
which count the 12% RC corners, are in signoff_acq_corr.txt and
signoff_acq_top_first.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - ``acq_corr``
     - ``acq_top`` (first run)
   * - flow commit
     - 331ca89
     - 56b719c
   * - setup WNS, slow (flow / sign-off)
     - +0.797 / +0.785 ns
     - -2.800 / -3.588 ns
   * - hold WNS, fast (flow / sign-off)
     - +0.027 / +0.013 ns
     - +0.075 ns / -0.829 ns (shift mode)
   * - utilization, routed (cells, diodes and macros over the core)
     - 53.4%
     - --
   * - cell area, routed, against synthesis with scan twins
     - 340,412 um2 against 290,063 um2 (growth 1.17)
     - 522,650 um2
   * - detailed routing
     - 5 minutes, no violation, no antenna miss
     - 48 minutes, two further antenna rounds
   * - scan chains
     - 1,260 and 1,261 flops
     - eight chains of 1,740 to 1,742 elements

The partition's core was sized for a growth of 1.12 from synthesis to the
routed stage, and the run measured 1.17. At 52% with that growth, and the
1,680 um width that the SRAM row needs, the partition core becomes
1,680.00 x 653.94 um (173 rows, 51.9%) and its die 1,687.68 x 661.50 um.
With the plan's channel, margins and 2:1 outline, the top die stays
3,425.28 x 1,712.34 um (5,865,300 um2) and the band shrinks from 404.46 to
366.66 um.
