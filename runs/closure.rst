Closure runs
============

These runs took both levels from the second routed pass towards sign-off.
Each class of miss is recorded with the tool's own lines, the cause, the fix
and the figures before and after. Figures named "flow" come from the
stage reports of the build (``reports/*.summary.txt``); sign-off's come from
``signoff run``. All runs used 8 threads unless said otherwise. Trials ran
from copies of a stage's database in a scratch folder with the scripts of
the time, and are named as trials.

Flow against sign-off parasitics
--------------------------------

On the second top layout the flow's final report put ``u_cancel/theta_a``
at -0.699 ns and sign-off at -1.272 ns. The same STA session on sign-off's
own database gave::

  sign-off's slow SPEF   u_cancel/theta_a[15]$_DFFE_PN0P_/D  10.31  11.55  -1.24 (VIOLATED)
  the flow's SPEF        u_cancel/theta_a[15]$_DFFE_PN0P_/D  10.26  10.93  -0.67 (VIOLATED)

Sign-off extracts once with the same rules and writes its slow and fast
SPEF files with ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``. It also sets
each cut to the technology LEF's resistance (20 ohms on Via1 to Via4),
where the platform's ``setRC.tcl`` had left 2 ohms in the database. With
both taken over by the flow (``flow/scripts/common.tcl``), its extraction of
that database gives -1.24 ns on the path as well. The via resistance alone
moved it by less than 10 ps. Since then the estimates of every stage use
the scaled capacitance at each corner, the final stage writes one SPEF for
each corner, and the partition's timing views read their own corner's.

Power grid at the top
---------------------

The second top run's grid and LVS checks read::

  connected/VSS  2000 pins and shapes are cut off: FILLER_1_0/VSS, FILLER_2_0/VSS, ...
  opens          1 opens: VSS is in 3 pieces, the smallest with u_corr0/VSS (853.92, 1379.70), u_corr1/VSS (2571.36, 1379.70) and 9 more

A flood of the database's VSS shapes found three pieces: the band, and the
TopMetal2 straps over each row of partitions with their pins. The band's
TopMetal1 straps end at the partitions, so the only place where they can
meet the straps over the partitions is the 29.76 um channel between the
two partitions of a row. With the straps spread evenly at 75.6 um, a VDD
strap landed in that channel and no VSS strap did. PSM reported the
separated piece as unconnected cells from the band's west end, which is
only where its sorted list began. The grid now has its TopMetal1 straps in
close pairs (8 um apart) at the same pitch, with one pair centred in the
channel (``flow/acq_top/pdn.tcl``). ``check_power_grid`` passes on both nets
of the placed top.

Setup at the top
----------------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - global placement
     - tree stage WNS / TNS (ns)
   * - second layout (flow at 6708ccd)
     - ripple oscillator
     - padded
     - -0.290 / -3.367, nominal capacitance
   * - closure run 1 (stopped after the tree)
     - ripple oscillator
     - padded
     - -2.103 / -21.8
   * - closure run 2 (stopped after the tree)
     - carry-select oscillator
     - padded
     - -2.882 / -527.0
   * - trial p0
     - carry-select oscillator
     - no padding
     - -0.381 / -3.27
   * - closure run 3 (flow at f1e73f3)
     - carry-select oscillator
     - no padding
     - -0.012 / -0.012

The worst path of run 1, cell by cell, was the oscillator's 16-bit ripple:
31 cells of strength 1 (``xor2_1``, ``inv_1``, ``nor2_1``, ``a21oi_1``,
``o21ai_1``), with slews up to 0.76 ns and 20 to 50 fF on each output, 9.4 ns
from the launching flop to the last sum bit. The cells sat within about
280 um of each other, the inverters of the carry up to 160 um away from the
gates they feed, and repair after the tree resized none of them
(``RSZ-0062 Unable to repair all setup violations``). The oscillator step
became a carry-select adder in the RTL (commit df977ea, same function over
200,000 random operand pairs and both carry edges).

Run 2 then failed wider: ``u_cancel/half_chip_a`` (an 11-bit negation of the
winning phase, 20 cells at 40 fF each, about 180 um of wire per cell) and
the sequencer's pass counters, 2.4 to 2.9 ns short. The band's rows are
about two thirds full at placement, and a site of padding on each side of
every cell raised that to about 77% for global placement, so it could not
keep paths together. Trial p0, without the padding, brought the tree stage
to -0.381 ns. Its misses were the reads of capture bank B's odd macro: the
register ``read_data[27]`` stood 2.2 mm from its pin, behind two buffers
that timing-driven global placement had kept, and its clock came 0.32 ns
before the macro's because the split of wide clock nets had parted them.
Run 3 places the top without padding, takes such buffers out and puts the
registers back under their pins before stitching (28 buffers), and splits
wide clock nets before the SRAM clock pins rejoin their registers' leaves.

Unit placement and the fence trials
-----------------------------------

The second layout's placement by unit (``acq_top_units_second.png``) shows
the cancellation unit in two clumps: most of it under capture bank A at the
band's west end (10th to 50th percentile of its cells at x = 97 to 420 um),
the oscillator and its neighbours east of the corridor (x = 1,980 to 2,263
um). The sequencer and the command decoder fill the corridor, and the
result port the east end. Two trials fenced units during global placement
only:

- the cancellation unit under the second capture macro and the west
  residual macro, and the result port under capture bank B and at the east
  end: global placement diverged in one region (``Divergence occured in 1
  regions``) and legalization then failed on 143 cells, 140 of them in the
  result port (``DPL-0036``);
- the cancellation unit alone, fenced under all three west SRAMs: the timing
  repair inside global placement stopped with ``[CRITICAL RSZ-2008]
  buffering pin u_clock_reset/_08_/Y: wire step options empty``.

With the band nearly full, fences leave the placer no room, and the flow
keeps none. The unit picture of the closure layout is
``acq_top_units.png``.

Clock trees
-----------

In the partition the tree builder balances each clock gate's input against
plain registers and leaves the gate and its subtree out. At the tree stage
the gated lanes and the energy pipeline came 0.17 to 0.32 ns after the
plain registers, and the register spread was 0.40 ns (1.976 to 2.375 ns
from the pin, estimated). Three steps now follow the tree
(``flow/scripts/clock_roots.tcl``): each gate whose registers are late on
average moves up the tree by that much (all ten gates of the partition
moved), leaves that span more than a set distance split by area at the same
depth, and leaves whose registers end more than 0.12 ns before the latest
get a buffer ahead of their driver.

.. list-table::
   :header-rows: 1

   * - partition tree stage (estimate)
     - spread of register arrivals
     - balancing buffers
     - utilization
   * - second pass
     - 0.40 ns
     - 0
     - --
   * - padding alone, threshold 0.12 ns (trial)
     - 0.17 ns
     - 937
     - 54.4%
   * - padding alone, threshold 0.20 ns, ``buf_1`` (trial)
     - 0.24 ns
     - 631
     - 54.0%
   * - gates moved up, then padding at 0.12 ns
     - about 0.13 ns (10th to 90th percentile 2.26 to 2.36 ns)
     - 179
     - 53.4%

At the top the band's tree spreads further, and a trial of the same padding
there took 3,222 buffers in five rounds without converging, so the top
moves gates and splits wide nets but pads no leaves. No top gate was late
enough to move.

The capture banks' gated clock had a 1.4 mm branch on one buffer (one
register at x = 2,320 um on a leaf of registers at x = 940 to 1,083 um),
which gave 235 ps of clock slew at the typical corner. Splitting wide leaves
by area (150 um at the top) cut such branches: 103 top nets were split in
closure run 3.

Routed ECO
----------

The first ECO on a routed top stopped in detailed routing::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3043.68, 867.19) end=(3044.64, 842.94), layer Metal2 on net net766

The net's wire in the database is orthogonal: a path ends at an SRAM pin
with an extended point, ``(3043680, 842940)`` to ``(3043680, 867190, ext 0)``,
and the next path starts again at ``(3043680, 842940)``. The router's reader
joins the extended point to the next path's second point instead. The
router writes such points itself at macro and partition pins (1,784 nets of
the top), so the ECO now routes them again together with the nets that the
repair touched. A further trap: extraction in the ECO's own session drops
the router's patches from the database, so extraction runs in a session of
its own (``flow/scripts/extract.tcl``). In the partition the ECO found a
hold miss of 0.109 ns at the slow corner and routed 536 nets again in 182 s
with no violation left.
