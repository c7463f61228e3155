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

Closure run 4: the ECO on the routed top
----------------------------------------

Sign-off's whole run of the closure layout (flow at f1e73f3, recorded in
runs/signoff_acq_top_closure.txt) passed grid, IR drop (VDD 0.228%, VSS
0.302% against 1.5%), LVS and DRC (0 markers), and left four classes open::

  fail setup/func/slow_1p08V_125C: -0.41603 ns (at least 0), u_sequencer/report_energy[21]$_DFFE_PN0P_/Q to u_sequencer/winner_q[11]$_DFFE_PN0P_/D; 87 of 8496 endpoints miss, by 14.44 ns in all
  fail slew/func/typ_1p20V_25C: 201.6 ps (at most 150), u_capture_banks/window_start[1]$_DFFE_PN0P_/CLK; 6 of 3848 pins over
  fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_capture_banks/place13619/X 324.2 fF (at most 300), u_broadcast/pass_range_first[43]$_DFF_PN0_/Q 614.6 fF (at most 600)
  fail slew/func/slow_1p08V_125C: 3 pins over; worst u_sequencer/_10727_/B 2.515 ns (at most 2.507), partition_diode_1153/A 2.515 ns (at most 2.507)

Causes, read from the routed database with sign-off's parasitics:

- Setup. All 84 failing paths at the slow corner start at
  ``u_sequencer/report_energy[21]`` and end at the sequencer's winner
  registers. The launching register's clock arrives at 3.10 ns, the
  capturing registers' at 2.65 to 2.84 ns: the paths lose 0.26 to 0.45 ns to
  the top tree's own spread, which the top does not balance (a trial of leaf
  padding there took 3,222 buffers). The winner registers have 1.35 ns and
  more of setup slack after them (``winner_detect`` the least).
- Clock slew. The six registers behind ``clkbuf_5_4_0_u_capture_banks/fill_clk``
  stand at x = 2,300 to 2,344 um, and the buffer at x = 1,278 um: splitting
  wide clock nets leaves the original driver where it was, with its own
  share of the loads a millimetre away.
- Capacitance and slew. The routed ECO's repair judged nets by its own
  wire-load estimate (``EST-0027``), not by the extraction, and so left two
  long nets over their limits; the antenna diodes beside partition pins
  count as load.
- Run time. The ECO stage took 11,775 s, 2 h 47 min of it in detailed
  routing. Legalization had moved 32,228 cells slightly, and the 1,790 nets
  with extended paths were routed again whole: 17,146 violations after the
  first pass, and a last pass of 43 minutes on two of them.

Fixes in the ECO stage (``flow/scripts/eco.tcl``):

- Useful skew at capture leaves (``delay_capture_leaves`` in
  ``flow/scripts/clock_roots.tcl``): a leaf whose registers miss setup gets a
  buffer between its driver and its registers, round by round, by no more
  than the setup slack after every register on it and never past the latest
  register under the same clock root.
- Leaf clock buffers farther than 150 um from the box of their registers
  move to the registers' centre (``center_clock_drivers``).
- A net that the extraction still shows over a slew or capacitance limit
  after the repair gets a buffer at the centre of its loads.
- Every cell that the repair leaves unchanged is locked during legalization,
  so that only new and resized cells move: 363 nets are touched by the
  repair in place of 1,668 with free legalization (trials on the same
  routed database).

Run 4 applied this stage (commit a4d725b) to the closure layout's routed
database (``5_drt`` of the flow at f1e73f3). Its own lines::

  clock buffers moved to their loads: 12
  capture leaves delayed with 134 buffers
  residual electrical: u_capture_banks/net13618, 1 loads, buffer at 1824.027 841.26
  [INFO RSZ-0032] Inserted 37 hold buffers.
  cells locked during legalization: 32190
  nets touched by the repair: 363, with extended paths as well: 2147

.. list-table::
   :header-rows: 1

   * - top, flow's figures with sign-off's extraction
     - first ECO (closure layout)
     - run 4
   * - ECO stage time
     - 11,775 s
     - 3,023 s (detailed routing 45 min)
   * - violations after the router's first pass
     - 17,146
     - 10,433
   * - setup WNS / TNS, slow (ns)
     - -0.416 / -14.34
     - -0.086 / -0.43
   * - hold WNS slow / fast (ns)
     - +0.116 / +0.033
     - -0.123 / -0.074
   * - electrical (flow's report)
     - 3 slew, 2 capacitance, 2 fanout
     - 1 capacitance (310 fF), 2 fanout

Sign-off's whole run of run 4's layout (not recorded in runs/signoff.csv;
runs/signoff_acq_top_run4.txt) passed grid, IR drop, LVS and DRC again and
read::

  fail setup/func/slow_1p08V_125C: -0.085809 ns (at least 0), u_sequencer/report_energy[30]$_DFFE_PN0P_/Q to u_sequencer/winner_nbr_hi[2]$_DFFE_PN0P_/D; 15 of 8496 endpoints miss, by 0.6144 ns in all
  fail hold/func/fast_1p32V_m40C: -0.073583 ns (at least 0), u_sequencer/winner_nbr_hi[9]$_DFFE_PN0P_/Q to u_sequencer/winner_nbr_hi[15]$_DFFE_PN0P_/SCD; 18 of 8483 endpoints miss, by 0.4048 ns in all
  fail port_skew/func/slow_1p08V_125C/core_clk: 0.55333 ns (at most 0.5), u_cmd_decoder/packet_word0[23]$_DFFE_PN0P_/CLK at 3.428, mean 2.875; 6 of 211 port registers over
  fail slew/func/typ_1p20V_25C: 162.34 ps (at most 150), u_cmd_decoder/stream_left[3]$_DFFE_PN0P_/CLK; 11 of 3848 pins over
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout15836/X 311.9 fF (at most 300)
  fail fanout/func/slow_1p08V_125C: 1 pins over; worst load_slew15838/X 38 (at most 8)

The capture banks' clock slew is gone, and so are the old capacitance and
slew misses. What is new comes from the stage itself: leaf delays reached
command decoder port registers, whose arrival the port budget bounds, and
on leaves where a ``buf_2`` drives a long wire the clock slew at the typical
corner rose to 162 ps; the repair's own slew buffer ``load_slew15838``
drives 38 loads. The leaf delay must leave port registers alone and use a
stronger cell; that is not yet done.

Setup now misses on 15 endpoints, the winner registers' last few and the
capture banks' drop counter. The hold misses (18 endpoints) are scan paths
into registers whose leaves the stage delayed: the repair judged them
before routing, without the new leaf nets' wire, which made the delay
larger than it estimated. A second pass of the same stage on run 4's
database (run 5) repairs them on the extracted wires.

The nets with extended paths are still routed again whole. Four trials to
keep them failed and were dropped; their scripts are not in the flow:

- writing each such wire again from its shapes, one path per shape: the
  router read them back, and stopped after its third pass with
  ``DRT-0206`` (checkConnectivity, pin not visited) on 230 nets; the shape
  walk had left out the router's patches;
- writing them again step by step, patches included, with each extended end
  made a plain point where the longer end stays inside a pin of the net
  (1,790 nets, every step compared with the old wire): ``DRT-0206`` on four
  nets at the residual even macro, all next to the ECO's changes, which the
  router's search and repair had ripped up and could not join again;
- the same, with every net that has a rewritten end within 150 um of a
  changed cell routed again whole: 1,482 of the 1,790 were that close, and
  ``DRT-0206`` still came on two tie nets at a capture macro;
- holding the untouched ones as special nets with their shapes as special
  wiring: the router stopped on their global-route guides
  (``DRT-0218``), and with the guides cleared it ended with 4 Metal2 shorts
  against the held shapes, which it cannot move, and then crashed while
  writing pin access points back to the database
  (``odb::dbITerm::setAccessPoint`` in ``io::Writer::updateDbAccessPoints``).

The first of these runs moved every clock buffer farther than 150 um from
its loads, trunk buffers with a single load among them (80 buffers), and was
stopped at once; only leaf buffers move now (12 at the top).

The partition's ECO with this stage (committed flow, on the routed
database of a fresh partition build, ``build/flow_next``) routed 497 nets
again (46 touched, 451 with extended paths) in 184 s with no violation left,
setup +0.844 ns, hold +0.015 ns at the fast corner (flow's figures). With the
partition's hold margin raised to 0.05 ns (see the own reports below) it
took 198 s and read hold +0.046 ns at the fast corner, setup +0.846 ns.

Own reports on the closure layout
---------------------------------

``make own-reports`` read the closure layout's sign-off netlists and
parasitics (top from the flow at f1e73f3, partition from its whole run);
the lines are in runs/own_reports_closure.txt. The clock report first
stopped on its own assumption that the ``core_clk`` tree shares a pin past
the port (``the tree of core_clk splits at the port``): the top's tree now
splits the port's net for the fanout limit. A tree that splits at the port
shares only the port, which has no latency to credit, and the report now
says so and goes on; its fault target still fails as it should.

.. list-table::
   :header-rows: 1

   * - report
     - result
   * - flat timing, func, slow
     - setup -0.416 ns (as sign-off), 94 endpoints, TNS -15.43 ns
   * - flat timing, func and shift, fast
     - hold -0.011 ns on 4 endpoints: the scan path into
       ``u_energy/u_memory/read_data[61]`` inside u_corr2 and u_corr3
       (u_corr0 -0.001, u_corr1 0.000), which the partition alone reads at
       +0.0105 ns; the partition's routed ECO now keeps 0.05 ns of hold
   * - ``core_clk``, slow with derate
     - insertion 3.30 to 3.68 ns (limit 5.1); pin to partition pin 1.425 to
       1.498 ns (share 1.4); skew inside each partition 0.295 to 0.297 ns
       (share 0.2); top's sinks up to 0.282 ns outside the partitions' range
       (0.25); over the chip 1.149 ns against 0.8 ns, with no common path
       past the port to credit
   * - ``core_clk``, fast
     - insertion 1.44 to 1.68 ns, skew over the chip 0.597 ns
   * - ``rx_fclk`` skew, slow
     - 0.204 ns (limit 0.5)
   * - per-lane capture budget
     - all 20 lane and edge figures within 0.6 ns at both corners
   * - SRAM reads, floorplan
     - pass (partition utilization 53.4%, channels 29.76 um, outline 2.0004)

Run 5: a second pass of the ECO stage
-------------------------------------

Run 5 applied the same stage (commit a4d725b) again, to run 4's routed
database. Its own lines::

  clock buffers moved to their loads: 5
  capture leaves delayed with 26 buffers
  [INFO RSZ-0038] Inserted 14 buffers in 15 nets.
  residual electrical: net15835, 2 loads, buffer at 1697.595 716.869
  [INFO RSZ-0032] Inserted 44 hold buffers.
  nets touched by the repair: 163, with extended paths as well: 1955

It took 2,918 s (detailed routing 43 min, 9,390 violations after the first
pass). The flow's final report read setup -0.080 ns (TNS -0.47 ns, 15
endpoints), hold -0.044 ns slow and -0.053 ns fast (3 endpoints), and no
slew, capacitance or fanout miss. The hold misses left are again on
registers whose leaves this pass delayed.

Sign-off's whole run of run 5's layout, recorded in runs/signoff.csv
(runs/signoff_acq_top_run5.txt), passes electrical now, with grid, IR drop,
LVS and DRC, and reads::

  fail setup/func/slow_1p08V_125C: -0.079529 ns (at least 0), u_sequencer/report_energy[157]$_DFFE_PN0P_/Q to u_sequencer/winner_q[4]$_DFFE_PN0P_/D; 15 of 8496 endpoints miss, by 0.464 ns in all
  fail hold/func/fast_1p32V_m40C: -0.05262 ns (at least 0), u_sequencer/winner_freq[8]$_DFFE_PN0P_/Q to u_sequencer/winner_nbr_hi[14]$_DFFE_PN0P_/SCD; 3 of 8483 endpoints miss, by 0.0621 ns in all
  fail port_skew/func/slow_1p08V_125C/core_clk: 0.54415 ns (at most 0.5), u_cmd_decoder/packet_word0[23]$_DFFE_PN0P_/CLK at 3.428, mean 2.884; 6 of 211 port registers over
  fail slew/func/typ_1p20V_25C: 171.02 ps (at most 150), u_cmd_decoder/packet_word2[18]$_DFFE_PN0P_/CLK; 21 of 3848 pins over

The own reports on it (runs/own_reports_run5.txt) show the price of the
leaf delays: the top's own sinks now reach 0.592 ns past the partitions'
range (0.25 ns allowed) and the ``core_clk`` skew over the chip at the slow
corner with derate is 1.402 ns (1.149 ns on the closure layout, limit
0.8 ns). Flat hold is -0.053 ns at the fast corner, on the same scan path as
sign-off's, and the partition's own path into
``u_energy/u_memory/read_data[61]`` reads -0.005 ns in u_corr2 (this
layout's partitions are still the closure layout's, built before the 0.05 ns
hold margin). The leaf delay needs three changes before it is used again:
it must leave port registers alone, use a stronger cell than ``buf_2``, and
judge the latest arrival with the routed leaf's wire, or be replaced by
balancing the top's tree as a whole, which the chip skew needs anyway.

The flow now runs the ECO stage twice (``5_eco`` and ``5_eco2``,
``flow/scripts/eco2.tcl``), as run 5 did by hand. A trial of the second
pass on a fresh partition build routed 456 nets again and left setup
+0.846 ns and hold +0.046 ns at the fast corner; it first stopped on a pin
name with a bus index behind a hierarchical instance name, which the
residual repair now resolves through the database.

Release attempt from a clean checkout (commit 2432520)
------------------------------------------------------

Commit 15f01cc changed the ECO stage for run 5's three side effects: the
leaf delays leave every leaf with a port register alone (the registers
whose D pin an input port reaches, and those that reach an output port,
found with ``get_fanout`` and ``get_fanin`` from ports named in the
settings: 216 at the top, 357 in the partition), use ``buf_4`` in place of
``buf_2`` with eight rounds, and the second pass delays no leaf; the top
keeps 0.04 ns of hold. Commit 2432520 fixed the port search (OpenROAD has
no ``all_fanout``; the partition's ECO first stopped on it). Then
``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran once from a clean
clone of 2432520 with an empty build folder, from 22:01 to 01:23.

- ``acq_corr``, built from scratch (detailed routing 1,848 s), signed off
  OPEN on its mutant bars alone (runs/signoff_acq_corr_2432520.txt): setup
  +0.846 ns, hold +0.046 ns, DRC, LVS, grid, IR and every timing check
  pass; mutants 23 of 30 (control 12 of 20).
- ``acq_top`` routed with setup -1.90 ns at the slow corner (the ECO's
  report on its extraction, before any repair), against -0.416 ns on the closure layout built
  from the same flow. Detailed routing took 7,991 s (three antenna rounds).
  The first ECO pass then stopped in legalization (``DPL-0036``, 117 cells,
  97 of them its own leaf delay buffers): with the misses this large it
  delayed 438 leaves, and with every unchanged cell locked there was no
  room for them. The make went on as written and every later step failed
  for want of the top's layout: the top's sign-off run failed every layout
  check on the missing database, and its function group read mutants 24 of
  30, control 17 of 20, as before; the own reports failed on their missing
  inputs. Its
  ``--record`` output was not kept, since the top's figures in it come from
  a run without a layout; runs/signoff.csv stays as run 5 recorded it.

The cause of the -1.90 ns, read from the routed path
(``5_eco_before.setup.txt``): ``u_sequencer/report_energy[167]`` to
``u_sequencer/winner_q[3]`` passes a chain of 27 ``buf_1`` rebuffer cells
(``rebuffer15440`` to ``rebuffer15466``), 3.9 ns of the path's 9.35 ns.
The tree stage's ``repair_timing -setup`` built them (175 buffers inserted,
its own estimate +0.256 ns after them with a 0.3 ns margin), and the stage's
legalization with a site of padding in a band at 93% utilization spread
them, so that its own report read -0.838 ns. At detailed routing the
database held 195 rebuffer cells, 100 of them fed by another.

Trial: rebuffer chains removed in the ECO
-----------------------------------------

The ECO stage now (setting ``eco_remove_rebuffer_chains``, on at the top)
removes every rebuffer cell that another feeds or that feeds one as its
only load, before any repair; the nets around them lose their wires first,
since global routing cannot follow a buffer removed in its incremental
mode (``GRT-0703``, the trial's first attempt). The trial ran the stage so,
otherwise as committed at 2432520, on the clean build's routed database
(``/var/cache`` trial folder, 6 threads beside nothing else of the flow)::

  rebuffer cells in chains: 111
  worst slack max -0.85
  capture leaves delayed with 195 buffers
  (setup repair: -0.445 -> -0.031 ns, 56 endpoints; hold: -0.615 ns, 113 buffers)

The first pass took 69 minutes (2,408 nets routed again, 620 of them
touched by the repair, no routing violation left, one antenna round). The
flow's reports on its extraction, before and after the pass:

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - clean build, routed (``5_eco_before``)
     - trial, first pass (``5_eco``)
     - trial, second pass (``5_eco2``)
   * - setup WNS / TNS (ns)
     - -1.904 / -229.9
     - -0.556 / -5.14
     - -0.409 / -4.03
   * - hold WNS slow / fast (ns)
     - +0.146 / +0.035
     - -0.098 / -0.089
     - +0.168 / +0.033
   * - electrical misses (slew, capacitance, fanout)
     - 9
     - 2
     - 0
   * - cells
     - 32,469
     - 32,691
     - 32,757

The worst path left runs from ``u_sequencer/report_energy[90]`` through
the winner comparison, 42 cells (a ripple of ``nand2_2`` cells for most of
it) and 8.2 ns of logic, to ``u_sequencer/winner_nbr_lo[8]``, whose clock
comes 0.25 ns before the launching register's. The hold misses sit on
``u_sequencer/record_words[160]``. The second pass (28 minutes; no chain
left to remove, no leaf delayed, 35 hold buffers, 1,954 nets routed again)
read setup -0.409 ns (TNS -4.03 ns, the same winner registers), hold
+0.168 ns slow and +0.033 ns fast, and no electrical miss (flow figures on
its extraction). Sign-off's run of the trial's final layout (runs/signoff_acq_top_chain_trial_partial.txt,
partial: DRC, LVS and mutants had not ended when this record was written)
read setup -0.409 ns on 28 endpoints and no other slack miss, and passed
clocks (port skew and typical clock slew, run 5's misses, now pass; its one
failing item says that the pending row for clocks has nothing left under
it, so the row is gone), electrical, grid, IR drop, routing, antenna,
equivalence and gate simulation. Not done, and next: the same chain removal in the
tree stage (its repair strings them in the first place, so the routed
database would not carry them), a bound on the number of leaf delays that
legalization can take, and the winner comparison's depth.

Run 6: one comparison for the winner, and the band's upper layers
-----------------------------------------------------------------

The chain trial's worst path was the sequencer's four-way selection: a
42-bit comparison of each pair, a 42-bit selection of each pair's larger
energy, and a second 42-bit comparison of those two, in series, before the
pick fans out to the winner registers. Commit adfc56a computes the six
pairwise comparisons side by side and picks with two small selections
(the reason, the equivalence run and the bench run are in its message and
in doc/plan.rst, Implementation plan). Synthesis at commit e5ee9c8: 25,049
own cells at the top (24,444 before), the sequencer 8,090 (7,485).

The top was then built from synthesis, at 8 threads, on the partition's
stages of the release attempt (their input hashes equal to this commit's;
the partition's ECO stages ran again and gave the same database). The tree
stage's repair::

  0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -0.308 | -1.7 | -0.9 | 96 | u_sequencer/winner_code0\[28\]$_DFFE_PN0P_/D
  final |  1 | 11 | 1 | 0 | 2 | +0.0% |  0.312 |  0.0 |  0.0 |  0 | u_cancel/product_qc\[21\]$_DFF_PN0_/D

It removed one buffer and inserted one: no rebuffer chain this time. The
stage's report read setup -0.149 ns, TNS -0.18 ns (the clean rebuild of
2432520: -0.838 ns, TNS -81.4 ns).

Global routing with the committed adjustments then read -6.578 ns, TNS
-514.2 ns. The path, ``u_rx_fifo/rd_binary[3]`` to
``u_capture_banks/write_data[4]``, takes 17.12 ns, 10 ns of it on two nets
of 0.85 and 0.87 pF. One of them, ``u_capture_banks/net11272``, has nine
pins within 1,280 x 37 um, and its guide was 4,428 um long: from the band
down the die's west edge, along its south edge under ``u_corr2`` and up the
channel between ``u_corr2`` and ``u_corr3``. Total overflow was 0. The
partitions cover most of the die, so the band and the channels are nearly
all the top's routing space, and the 0.1 adjustment on Metal4 to TopMetal2
took tracks that the band needed. Trials from the same tree stage database
(scratch folder, 4 threads each, the stage's script with the adjustments or
``global_route -critical_nets_percentage`` changed):

.. list-table::
   :header-rows: 1

   * - trial
     - adjustments, Metal2 / Metal3 / above
     - critical nets (%)
     - wire length (um)
     - setup WNS / TNS (ns), flow
   * - committed
     - 0.3 / 0.25 / 0.1
     - default
     - 3,585,693
     - -6.578 / -514.2
   * - A
     - 0.3 / 0.25 / 0.1
     - 10
     - 3,585,693
     - -6.578 / -514.2
   * - H
     - 0.3 / 0.25 / 0.1
     - 20
     - 3,621,592
     - -4.404 / -301.5
   * - B
     - 0.3 / 0.25 / 0.1
     - 30
     - 3,623,032
     - -2.108 / -107.6
   * - D
     - 0.3 / 0.25 / 0.1
     - 60
     - 3,593,728
     - -2.706 / -166.9
   * - F
     - 0.3 / 0.25 / 0.1
     - 100
     - 3,610,634
     - -5.164 / -372.8
   * - C
     - 0.65 / 0.5 / 0.15
     - 10
     - --
     - overflow; stopped at extra iteration 24 of 50
   * - G
     - 0.3 / 0.25 / 0
     - 30
     - 3,451,896
     - -0.615 / -15.4
   * - I
     - 0.3 / 0.25 / 0
     - 0
     - 3,452,328
     - -0.738 / -14.8

The critical-net share moved the figure without a trend; the adjustment
above Metal3 is what mattered. Commit e5ee9c8 keeps every track above
Metal3 and leaves the critical-net share at its default. The build's own
global routing with it read -0.857 ns, TNS -14.9 ns, wire length
3,451,572 um, no overflow (Metal2 44.0%, Metal3 52.3%, Metal4 15.7%,
Metal5 27.0% of their tracks).

Detailed routing of run 6 took the guides of that global routing, with
8 threads, and converged slowly: 29,198 violations after the first
iteration 0 (23,225 in the release attempt), 577 after iteration 10, 47
after iteration 18, and 2 from iteration 27 to 41; it was stopped in
iteration 42, 3 h 22 min after it began, since the setting had by then
been replaced. Beside it, a trial routed
the same tree stage with 0.1 kept on Metal4 and Metal5 and none on
TopMetal1 and TopMetal2 (trial J, 6 threads, the stage scripts with only
the adjustments changed):

.. list-table::
   :header-rows: 1

   * - figure
     - build: 0.3 / 0.25 / 0 above
     - trial J: 0.3 / 0.25 / 0.1 on Metal4, Metal5, 0 on the top metals
   * - global route setup WNS / TNS (ns), flow
     - -0.857 / -14.9
     - -1.025 / -19.4
   * - global route wire length (um)
     - 3,451,572
     - 3,488,536
   * - violations after iterations 0 / 5 / 10
     - 29,198 / 2,984 / 577
     - 26,765 / 1,751 / 138
   * - first detailed routing pass
     - 2 violations from iteration 27 to 41, stopped after 3 h 22 min
     - no violation, 96 min
   * - antenna nets after the first pass
     - --
     - 61

Both ran at once on the 15 cores, so their times are each other's load as
well. Commit 980ac95 takes trial J's adjustments into the flow. The tree
stage and everything before it are unchanged by that, and global routing
with it is trial J's script.

The partition's sign-off ran whole in that make (commit e5ee9c8, its stages
from the release attempt's build folder with equal input hashes; its two
ECO stages ran again and gave byte-equal databases) and ended OPEN on its
mutant bars alone, with the release attempt's figures: setup +0.846 ns,
hold +0.046 ns, mutants 23 of 30 and control 12 of 20
(runs/signoff_acq_corr_e5ee9c8.txt). Its ``--record`` renewed the
partition's rows of runs/signoff.csv; the top's rows stay run 5's, since no
top layout of run 6 was signed off.

Trial J's detailed routing ended with no violation and no antenna
violation after three antenna rounds (2 h 55 min in all, at 6 threads, the
build's own routing beside it until 07:32). The ECO stage of commit 980ac95,
run on it in the trial folder at 8 threads, read on its extraction before
any repair (``5_eco_before``, flow figures): setup -1.704 ns, TNS
-114.0 ns, hold +0.107 ns slow and +0.001 ns fast, 32,552 cells. It
removed no rebuffer chain (there was none), delayed capture leaves with
383 buffers, and stopped in legalization (``DPL-0036``), as the release
attempt's first pass did with 438. The leaf delay therefore needs a bound
that legalization can take, or it must give way to balancing the top's
tree. This was not done in this session.

Run 7: comparison trees, leaf delays with room, and the tree stage's chains
---------------------------------------------------------------------------

Trial J's routed top (run 6) read setup -1.704 ns before its ECO stage, on
``u_sequencer/winner_freq[13]``. Cell by cell, from
``u_sequencer/report_energy[131]``: 0.64 ns in the register, 4.2 ns in a
comparison ripple of about twenty cells (a ``nor4_1`` alone 1.03 ns at a
slew of 1.14 ns), 2.3 ns in four buffers fanning the pick out (``buf_2``,
then three ``buf_1`` with fanouts of 7 and 8), and 2.0 ns in four cells of
the winner register's selection. Commit 5b42306 writes each of the six
42-bit comparisons as a tree of six levels of (greater, equal) pairs
(reason, equivalence run and bench in its message and in doc/plan.rst).
Synthesis: 25,662 own cells (sequencer 8,649).

The ECO stage's leaf delays had failed legalization in trial J: 46 of 383
buffers (``DPL-0036``), all inserted at the driver of a leaf that an
earlier round had already delayed, around (1,314, 700) um, where every
cell of the routed database is locked and the rows are about 93% full. A
diagnostic run on trial J's routed database (the ECO stage's leaf-delay
step and a locked legalization, nothing saved) gave the same failure for
20 of 383. Commit 41f261b puts each leaf buffer into the free stretch of
row nearest its driver, found from the rows and the placed cells, within
``eco_skew_reach``; on the same database the step placed 87 buffers in
eight rounds at a reach of 60 um and legalized with no failure (403 leaf
delays over the rounds found no room). The top now uses a reach of 100 um;
the partition, whose settings give none, keeps the old placement, and its
ECO stages gave byte-equal databases when run again.

The tree stage then failed its own legalization after the new synthesis
(``DPL-0036``, 20 cells of ``u_cancel`` and ``u_rx_fifo``). Binned by 50 um
at the placed stage, 89 of the band's 340 bins were over 90% full with a
site of padding counted on each side of every cell. Commit 9e50ab8 falls
back to one site of padding, on the right, where a site on each side
leaves no room; it also removes rebuffer chains after the stage's repair,
since the repair had strung 14 ``buf_1`` within 40 um between
``u_cancel/_07301_`` and ``_07331_`` (2.1 ns), and then repairs setup by
sizing and pin swaps only:

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - run 6 (adfc56a)
     - run 7, no chain removal
     - run 7 (9e50ab8)
   * - tree stage setup WNS / TNS (ns)
     - -0.149 / -0.18
     - -1.258 / -3.45
     - -0.262 / -0.80
   * - global route setup WNS / TNS (ns)
     - -1.025 / -19.4 (trial J)
     - -2.062 / -9.83
     - -0.676 / -5.54
   * - global route hold WNS slow / fast (ns)
     - +0.017 / -0.054 (trial J)
     - +0.082 / -0.054
     - +0.033 / -0.053
   * - global route wire length (um)
     - 3,488,536 (trial J)
     - --
     - 3,748,284, no overflow
   * - cells after global route
     - --
     - 34,032
     - 34,033

At global routing the winner registers are no longer the worst
(``u_sequencer/winner_q[17]`` -0.30 ns in the run without chain removal).
The worst path is the cancellation unit's product, ``u_cancel/sine_b[7]``
to ``u_cancel/product_qs[27]`` (-0.68 ns): 1.7 ns in a line of eight
placement buffers that repair_design strung for the sign bit's fanout, each
driving seven loads and the next buffer, and 3.4 ns in the multiplier's
adder cells.

Detailed routing of run 7 (commit 9e50ab8's flow, 8 threads) ended with no
violation and no antenna violation in 10,418 s (2 h 54 min with its
antenna rounds): the first pass went from 30,302 violations after
iteration 0 to 1,877 after iteration 4, 121 after iteration 11 and none
after iteration 14; the two passes after antenna repair began at 4,858 and
493 violations and each ended at none. The ECO stage read on its extraction before any repair
(``5_eco_before``, flow figures): setup -0.773 ns, TNS -10.3 ns (trial J:
-1.704 / -114.0), hold +0.129 ns slow and -0.000 ns fast, 34,134 cells.
The worst endpoints are again the winner registers
(``u_sequencer/winner_q[17]`` -0.77 ns, ``winner_i[19]`` -0.72 ns), then
``u_cancel/code_current[31]`` (-0.52 ns).

The stage removed no rebuffer chain, moved 10 clock buffers to their loads
and placed 39 leaf delay buffers in free row stretches (61 leaf delays found
no room within 100 um), then its locked legalization failed on six cells
(``DPL-0036``): four hold buffers in ``u_cancel`` and two ``rx_clk`` buffers
that had been moved to their loads. The legalization now runs again with
the routed cells free when the locked one fails, and every cell that it
moves counts as touched (commit following this record). That ECO was
started at 14:41 on the same routed database. Its repair (flow figures,
new nets on wire-load estimates) ended with setup +0.086 ns against the
0.05 ns margin (34 cells resized, 7 pin swaps) and hold +0.040 ns after 38
hold buffers; the locked legalization failed as before, and the free one
placed every cell with 225.8 um of displacement in all and 16.1 um at most.
389 nets were touched by the repair, 2,169 with the nets of extended paths,
and went to incremental detailed routing.

That ECO's incremental detailed routing went from 11,824 violations after
iteration 0 to 683 after iteration 4 and 291 after iteration 8. It had not
converged when that session's work ended at 15:20, so it was stopped.

Run 7 to GDS and sign-off (flow of commit 729f9b3)
--------------------------------------------------

``make gds-top`` in the working build then ran both ECO passes, the final
stage and GDS from run 7's routed database (15:47 to 20:03, 8 threads,
sharing the cores with the release attempt below). ``signoff run`` on the
top followed (20:03 to 20:28, ``-j 8 --record``;
runs/signoff_acq_top_run7.txt), then ``make scan-shift``, ``make
own-reports`` (runs/own_reports_run7.txt) and ``make picture`` (runs/acq_top_routed.png,
runs/acq_corr_routed.png, and runs/acq_top_units.png, run 7's placed top coloured by unit).

First ECO pass (``5_eco``, 7,049 s). Its repair is the one recorded above
(setup +0.086 ns and hold +0.040 ns on the flow's estimates). Incremental
detailed routing of the 2,169 nets ended clean after 17 iterations (11,824
violations after iteration 0), antenna repair mended 10 nets, and a second
routing round went from 684 violations to none in 7 iterations. The
extraction of the result (flow figures) read setup -0.062 ns on 3
endpoints (``u_cancel/product_qs[27]``, ``[28]``), hold -0.180 ns slow and
-0.091 ns fast, on scan inputs (``SCD``) and data inputs of
``u_cancel/code_current`` and its neighbours, whose clock leaves the pass
had delayed.

Second ECO pass (``5_eco2``, 8,274 s). It moved nine clock drivers to the
centre of their loads, 200 to 348 um each, among them three of the first
pass's leaf delay buffers in ``u_cancel`` (``capture_skew_34`` to ``_37``),
which the first pass had put into free row stretches near their drivers.
``repair_design`` buffered 34 nets with 10 buffers, setup repair reached
+0.051 ns by two pin swaps and hold repair +0.041 ns with 24 buffers, all
on estimates; the locked legalization passed. 1,868 nets were routed
again: 10,215 violations after iteration 0, clean after 22 iterations; 14
antenna nets repaired; the last round clean after 15 iterations.

Sign-off of run 7's layout: SIGNOFF FAIL at ``acq_top``, with ``clocks``
failed and ``slack``, ``mutants`` and ``levels`` open. Every other check
passes, DRC (its check ended 1,464 s into the run), LVS, grid, IR, antenna,
electrical, routing and the gate-level simulation among them.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5 (sign-off)
     - run 7, before the second pass (flow)
     - run 7 (sign-off)
   * - setup WNS / TNS, slow, func (ns)
     - -0.080 / -0.46
     - -0.062 / -0.11
     - -1.202 / -21.73 (36 endpoints)
   * - hold WNS slow / fast (ns)
     - -- / -0.053
     - -0.180 / -0.091
     - -0.144 / -0.084
   * - clock pin slew, typical (ps)
     - 171 on 21 pins
     - --
     - 174 on 7 pins
   * - cell area (um2)
     - 533,325
     - --
     - 548,145
   * - wire length (um)
     - 2,650,530
     - --
     - 3,058,210
   * - power (mW, estimate)
     - 129.7
     - --
     - 129.4

Causes, read from sign-off's paths and the databases before and after the
second pass:

- Setup. The worst path runs from ``u_cmd_decoder/energy_shift[1]`` to
  ``u_sequencer/threshold_full[22]``. Its time goes into three weak cells
  on long nets: ``u_sequencer/_09374_`` (``inv_1``, 192 fF, 1.32 ns),
  ``fanout16006`` (``buf_1``, 204 fF, 1.28 ns) and ``fanout16056``
  (``buf_1``, 268 fF, a slew of 1.69 ns, 1.50 ns). ``fanout16056`` does not
  exist in ``5_eco.odb``: the second pass's ``repair_design`` inserted it,
  taking 10 of the loads of ``net16005`` over a span of 796 um (half the
  perimeter of its pins). The pass's repair times new nets by wire-load
  models (``EST-0027``, "no estimated parasitics"), not by their placed
  length, so it saw a fast buffer where the extraction sees 268 fF on a
  ``buf_1``. The same blindness let the first pass end at -0.062 ns where it
  estimated +0.086 ns.
- Hold and clock slew. The three worst hold misses end at
  ``u_cancel/_12557_`` and ``_12561_`` (``code_next`` registers), clocked
  0.5 to 0.6 ns later than their launching ``winner_code1`` registers. They
  and the seven pins over the typical slew limit (``u_cancel/_12561_/CLK``
  at 174 ps) hang on the leaf delay buffers that the second pass moved 263
  to 300 um from their drivers to their loads' centre, which leaves a long
  input wire behind each of them.

Both causes sit in the ECO script, not in the routed design before it: the
second pass must time new nets by their placement (``estimate_parasitics
-placement`` for the nets that the SPEF lacks, or the repair's nets judged
after incremental global routing), and it must not move a leaf delay buffer
that an earlier pass placed. Neither change was made or tried in this
session.

The own reports on that layout (runs/own_reports_run7.txt): flat timing
equals sign-off (setup -1.202 ns, hold -0.144 / -0.084 ns, shift setup
+0.275 ns); the per-lane capture budget passes at both corners (data minus
clock +0.003 to +0.535 ns slow, -0.024 to +0.185 ns fast), ``rx_fclk`` skew
0.245 ns, every SRAM read and the floorplan (partition utilization 53.6%,
channels 29.76 um) pass, IR sums 0.305% (``VDD``) and 0.332% (``VSS``). The
``core_clk`` report fails: skew over the chip 1.497 ns (0.8 ns), 0.301 ns
inside each partition (0.2 ns), pin to partition pin 1.505 to 1.552 ns
(1.4 ns), insertion 3.37 to 3.43 ns in the partitions and 4.19 ns at the
top's own sinks (5.1 ns). The scan shift simulation passes for every chain
of both levels (8 top chains of 1,740 to 1,742 flops, resets released and
asserted; 2 partition chains) and fails as it must on its broken copy.

Release attempt at commit 729f9b3
---------------------------------

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` ran from a clean clone of
commit 729f9b3 with an empty ``HOME`` (15:47, cores 0 to 10). The partition
was built and signed off OPEN on its mutant bars alone, with the figures of
its earlier whole runs (setup +0.846 ns, hold +0.046 ns, 23 of 30 mutants,
12 of 20 in control logic; runs/signoff_acq_corr_729f9b3.txt); its record
left runs/signoff.csv unchanged. The top's flow gave byte-equal databases
to run 7's at the tree stage (``4_cts.odb``), after detailed routing
(``5_drt.odb``, 2 h 35 min there) and after the first ECO pass
(``5_eco.odb``), so the working build's run 7 is what a clean checkout of
this commit builds up to that point. The attempt was stopped at 20:23 in
its second ECO pass, since it could not reach sign-off before the
session's work had to land, and since that pass is the one whose result
failed above. No release was made.

The whole run takes about 7 hours at this flow: partition 30 minutes, the
top to global routing 40 minutes, detailed routing 2 h 35 min, the two ECO
passes about 3.5 hours (1 h 13 min for the first in the release attempt,
2 h 18 min for the second in the working build on shared cores; each
routes about 1,800 nets again, mostly the nets with extended paths), GDS
and sign-off 30 minutes. It does not fit one session
as the flow stands; the ECO passes' routing is where the time can be won.

