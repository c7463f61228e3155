Liparite-ACQ integration notes
==============================

Liparite-ACQ (``acq_top``) is the burst-mode multi-user CDMA acquisition
engine of the TT&C baseband chip, built in IHP SG13G2 with a 120 MHz core
clock. It comes to the chip as one hard block that holds four copies of the
correlator partition (``acq_corr``), 14 SRAM macros and the top's own logic.
It receives complex samples from the front end over a forwarded-clock DDR
port, accepts commands and returns result records on two valid/ready
streams, and shares ``core_clk`` with the command source and the demodulator
bank. The
ports, their protocols and the records are specified in the interface
specification, and the floorplan and budgets in the implementation plan.

Placement and pins
------------------

The die is 3,425.28 um wide and 1,712.34 um tall, twice as wide as tall. Its
core lies 3.84 um inside the west and east edges and 7.56 um inside the
north and south edges. The partitions stand in two rows along the north and
south edges, with a 27.84 um channel between the two partitions of each row
and the top's band between the rows. The band runs west to east in the
order of the data flow, from the receiver beside the sample pins to the
result port beside the result pins.

The ports are grouped on the edges by the neighbour they face.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - faces
     - layers
     - position
   * - west
     - ``rx_data[3:0]``, ``rx_frame``, ``rx_fclk``, ``rx_rst_n``
     - the front end's sample pads
     - Metal3, Metal5
     - 10 um pitch, centred on the band (table below)
   * - north
     - ``core_clk``, ``core_rst_n``, ``cmd_valid``, ``cmd_ready``,
       ``cmd_data[31:0]``
     - the chip's clock and reset, and the command source
     - Metal2, Metal4
     - x = 1,704.00 to 1,720.80 um at 0.48 um, in the north channel
   * - east
     - ``res_valid``, ``res_ready``, ``res_data[31:0]``
     - the block that takes the result stream
     - Metal3, Metal5
     - y = 842.10 to 869.82 um at 0.84 um
   * - south
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - the chip's scan access
     - Metal2, Metal4
     - x = 1,708.32 to 1,716.96 um at 0.48 um, in the south channel

Signal pins are 0.24 um wide and reach 1.0 um into the die from its edge.
Along each edge they alternate between the two layers of that edge. The
sample pins follow the pad order, north to south:

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - centre y (um)
   * - ``rx_data[0]``
     - Metal3
     - 886.20
   * - ``rx_data[1]``
     - Metal5
     - 876.20
   * - ``rx_frame``
     - Metal3
     - 866.20
   * - ``rx_fclk``
     - Metal5
     - 856.20
   * - ``rx_data[2]``
     - Metal3
     - 846.20
   * - ``rx_data[3]``
     - Metal5
     - 836.20
   * - ``rx_rst_n``
     - Metal3
     - 826.20

On the other three edges the pins follow the text order of their names, not
bit order (for example ``cmd_data[0]``, ``cmd_data[10]``, ``cmd_data[11]``).
The north row starts with ``core_clk`` and ``core_rst_n`` at its west end,
the south row with ``scan_clk`` at its west end, and the east row with
``res_data[0]`` at its south end, on Metal3. The LEF abstract gives every
position. The supply pins are described under Power.

Sample port timing
------------------

The front end forwards ``rx_fclk`` at 50 MHz with the data lanes
``rx_data[3:0]`` and the frame lane ``rx_frame``, and the block captures
every lane on both edges. At the block's pins each lane must be valid from
1.6 ns before to 1.6 ns after every rising and every falling ``rx_fclk``
edge. The window is given at the
pins, so the chip's routing from the pads must keep lanes and clock matched
well enough to deliver it there. The rules for stopping ``rx_fclk`` between
bursts are in the interface specification, section Sample port.

The functional constraints express the window against the ``rx_fclk`` pin
itself, not against a clock arrival inside the block. Each lane has an input
delay of 8.4 ns (max) and 1.6 ns (min) on the rising edge, and the same again
on the falling edge. With 10 ns between edges, the maximum puts new data
1.6 ns ahead of an edge and the minimum holds it until 1.6 ns after. The
clock carries 0.4 ns of setup and 50 ps of hold uncertainty, with a 5%
derate early and late.

The ten capture flops (one per lane and edge) sit beside the pins. They take
the clock from the receiver's root multiplexer through one buffer, and the
falling-edge flops through a local inverter after it, outside the tree of
the receiver's other flops. Each lane's data passes a multiplexer on the
clock multiplexer's select, a delay cell and a buffer, and one more buffer
for its falling-edge flop, so that data and clock delays track over the
corners. Each lane's pin-to-flop data delay minus the clock's pin-to-flop
delay must stay within 0.6 ns either way at both corners, and the design
aims at 0 within 0.2 ns.

Each figure below gives data minus clock for early data and for late data,
in ns, from the capture report on the routed netlists and parasitics of both
levels.

.. list-table::
   :header-rows: 1

   * - lane
     - edge
     - slow, 5% derate
     - fast
   * - ``rx_data[0]``
     - rising
     - |cap_data0_rise_slow|
     - |cap_data0_rise_fast|
   * - ``rx_data[0]``
     - falling
     - |cap_data0_fall_slow|
     - |cap_data0_fall_fast|
   * - ``rx_data[1]``
     - rising
     - |cap_data1_rise_slow|
     - |cap_data1_rise_fast|
   * - ``rx_data[1]``
     - falling
     - |cap_data1_fall_slow|
     - |cap_data1_fall_fast|
   * - ``rx_data[2]``
     - rising
     - |cap_data2_rise_slow|
     - |cap_data2_rise_fast|
   * - ``rx_data[2]``
     - falling
     - |cap_data2_fall_slow|
     - |cap_data2_fall_fast|
   * - ``rx_data[3]``
     - rising
     - |cap_data3_rise_slow|
     - |cap_data3_rise_fast|
   * - ``rx_data[3]``
     - falling
     - |cap_data3_fall_slow|
     - |cap_data3_fall_fast|
   * - ``rx_frame``
     - rising
     - |cap_frame_rise_slow|
     - |cap_frame_rise_fast|
   * - ``rx_frame``
     - falling
     - |cap_frame_fall_slow|
     - |cap_frame_fall_fast|

The skew of ``rx_fclk`` over all its sinks must stay within 0.5 ns. It is
|skew_rx_slow| at the slow corner and |skew_rx_fast| at the fast corner.

Core clock
----------

``core_clk`` enters at the north edge and runs down the north channel to the
root multiplexer at the die centre. One buffer beside the multiplexer drives
the four partition clock pins, and the band's flops and six SRAMs hang on
the tree built from the same multiplexer. A shared delay chain after the
multiplexer pads whichever side the clock reaches first, so that the top's
own sinks match the partitions' sinks. The implementation plan, section
Clock trees, gives the split of the budget.

The command source and the demodulator bank run on the same ``core_clk``.
The command and result ports are timed from the mean ``core_clk`` arrival at
the top's own registers, so the chip's tree should bring the clock to the
neighbours' registers at that mean arrival. A neighbour clocked that way has
the budgets below for its own side of each port. The constraints drive every
input from ``sg13g2_buf_4`` and load every output with 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - delay outside the block, max / min
   * - ``cmd_valid``, ``cmd_data``
     - in
     - 4.2 ns / 0 ns
   * - ``cmd_ready``
     - out
     - 4.2 ns / 0 ns
   * - ``res_ready``
     - in
     - 3.3 ns / 0 ns
   * - ``res_valid``, ``res_data``
     - out
     - 3.3 ns / 0 ns

Insertion from the ``core_clk`` pin to every flop and SRAM clock pin, in
every instance, must be at most 5.1 ns, and the skew over all of them at
most 0.8 ns. Both are judged at the slow corner with the 5% derate, taking
the late arrival for insertion and the latest late minus the earliest early
arrival for skew, with the trunk up to the last common pin credited. The
fast corner is reported for information. Insertion is the latest arrival in
each group of sinks. The figures come from the clock report on the routed
netlists and parasitics of both levels. The mean arrival comes from the
sign-off of the top, over its 212 port registers.

.. list-table::
   :header-rows: 1

   * - sinks
     - slow, 5% derate
     - fast
   * - ``u_corr0`` (north-west)
     - |ins_corr0_slow|
     - |ins_corr0_fast|
   * - ``u_corr1`` (north-east)
     - |ins_corr1_slow|
     - |ins_corr1_fast|
   * - ``u_corr2`` (south-west)
     - |ins_corr2_slow|
     - |ins_corr2_fast|
   * - ``u_corr3`` (south-east)
     - |ins_corr3_slow|
     - |ins_corr3_fast|
   * - top's own flops and SRAMs
     - |ins_top_slow|
     - |ins_top_fast|
   * - mean arrival at the top's own registers
     - |arrival_top_slow|
     - |arrival_top_fast|
   * - skew over all sinks
     - |skew_core_slow|
     - |skew_core_fast|

The Liberty files fold the trees into the port arcs, so clock balancing at
the chip should take the figures above.

Resets
------

Both reset pins are active low and asserted asynchronously at the pins.
Each is synchronized inside the block, so the chip may assert and release
them without regard to either clock. ``core_clk`` must run while either
reset is low, because the core side asserts and releases its reset on
``core_clk`` edges. ``rx_fclk`` need not run, and a stopped sample clock
never holds the core side in reset.

.. list-table::
   :header-rows: 1

   * - pin
     - minimum low time
     - clears
     - keeps
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles (33.3 ns)
     - every core register, the four partitions, the result FIFO,
       ``ENERGY_SHIFT``, the bank states (all free, no window loaded),
       capture enable, the counters, and the whole receiver with the FIFO
     - memory contents (codes, stored energies, window samples). Code words
       accepted up to the first rising ``core_clk`` edge after
       ``core_rst_n`` falls are written, and later ones may not be.
   * - ``rx_rst_n``
     - 4 ``core_clk`` cycles (33.3 ns)
     - the receiver and the FIFO on both sides, and the partial window of
       the filling bank (counted as discarded)
     - full banks, the residual bank, sweeps and cancellations, capture
       enable, every core register

The core reset takes effect on the second rising ``core_clk`` edge after
``core_rst_n`` falls. From then until ``core_rst_n`` rises, ``cmd_ready``
and ``res_valid`` are low, so neither port accepts a transfer while the
logic behind it is in reset. A transfer on one of the first two edges
completes at the port and is then lost to the reset, except that a code word
accepted on the first of them is still written. The first command word
accepted after the reset starts a packet, and the rest of a record cut by the
reset is not sent. ``cmd_ready`` rises no later than 8 ``core_clk`` cycles
after ``core_rst_n`` rises, and a command word offered in that first cycle is
accepted.

The receiver is cleared asynchronously by either reset and released after
two rising ``rx_fclk`` edges, so it takes no sample framed on the first two
rising edges after release. ``rx_rst_n`` alone leaves the command and result
ports and every running sweep untouched. In mode ``shift`` every reset is
bypassed at the last driver of its net, so neither pin acts during shift.
The reset behaviour is specified in the interface specification, section
Reset.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the
TopMetal2 straps themselves, 2.2 um wide, which run west to east across the
whole core and end 3.84 um inside the west and east die edges. ``VDD`` and
``VSS`` straps alternate 37.8 um apart, each net at a pitch of 75.6 um.
TopMetal2 is the kit's top metal and the abstract blocks every occupied
layer over the block, so the chip's grid must join these straps at their
west and east ends.

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width and pitch
     - where
   * - Metal1
     - horizontal rails
     - 0.44 um, every row
     - on the standard-cell rows of the band
   * - Metal5
     - horizontal straps
     - 2.2 um at 75.6 um
     - in the band, midway between rails
   * - TopMetal1
     - vertical straps in close ``VDD``/``VSS`` pairs
     - 2.2 um, 8 um between the straps of a pair, 75.6 um pitch
     - in the band and the channels, one pair centred in the channel between
       the partitions of each row
   * - TopMetal2
     - horizontal straps, the supply pins
     - 2.2 um at 75.6 um
     - across the whole core, over the partitions onto their TopMetal1 pins
   * - Metal5 over SRAMs
     - horizontal straps
     - 2.2 um at 20 um
     - across each SRAM's Metal4 supply pins, joined to TopMetal1

Inside each partition the grid is on Metal5 and TopMetal1, with the
partition's supply pins on TopMetal1. The channel between the partitions of
a row is the only place where the band's grid meets the TopMetal2 straps
over the partitions, which is why a TopMetal1 pair stands in each channel.

The static IR drop may take 2.5% of the supply on each rail. Because the
drops of the two levels add, the limit is shared as 1.0% inside a partition
and 1.5% at the top.

.. list-table::
   :header-rows: 1

   * - rail
     - partition (at most 1.0%)
     - top (at most 1.5%)
     - sum (at most 2.5%)
   * - ``VDD``
     - |ir_corr_vdd|
     - |ir_top_vdd|
     - |ir_sum_vdd|
   * - ``VSS``
     - |ir_corr_vss|
     - |ir_top_vss|
     - |ir_sum_vss|

The power under the bench's workload is |power_top| for the whole block, of
which each partition takes |power_corr|. The power and the IR drop figures
are estimates. The sign-off computes both at the typical corner alone, with
the SRAMs by their typical Liberty, and at the top each partition counts as
its abstract with the power of its own run.

Scan
----

Every flop is a scan flop. Eight chains run from ``scan_in[n]`` to
``scan_out[n]``, and the mode pins select the clocks and the shift path.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` at 120 MHz, ``rx_fclk`` at 50 MHz
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` at 25 MHz on both trees

In ``shift`` the root multiplexer of each tree selects ``scan_clk``, every
reset is bypassed and every clock gate is open. ``scan_in`` and ``scan_out``
then have 40% of the ``scan_clk`` period (16 ns, max) and 0 ns (min) outside
the block, from the mean ``scan_clk`` arrival. Only shift is constrained, so
capture cycles under ``scan_clk`` (``scan_mode = 1`` with ``scan_en = 0``)
are not timed by the views.

Each top chain is one partition chain followed by a segment of top flops.
The top flops are cut west to east into eight segments of 481 flops, and
the chains of the west partitions take the west segments. The lengths below
are from the chain record of the top's build, which lists every element in
shift order.

.. list-table::
   :header-rows: 1

   * - chain
     - partition chain (flops)
     - top segment, from the west
     - flops in all
   * - 0
     - ``u_corr0`` chain 0 (1,260)
     - 1st (307 core flops, lockup latch, 174 receiver flops)
     - 1,741
   * - 1
     - ``u_corr0`` chain 1 (1,261)
     - 2nd
     - 1,742
   * - 2
     - ``u_corr1`` chain 0 (1,260)
     - 5th
     - 1,741
   * - 3
     - ``u_corr1`` chain 1 (1,261)
     - 6th
     - 1,742
   * - 4
     - ``u_corr2`` chain 0 (1,260)
     - 3rd
     - 1,741
   * - 5
     - ``u_corr2`` chain 1 (1,261)
     - 4th
     - 1,742
   * - 6
     - ``u_corr3`` chain 0 (1,260)
     - 7th
     - 1,741
   * - 7
     - ``u_corr3`` chain 1 (1,261)
     - 8th
     - 1,742

Chain 0 passes from the core tree into the receiver's tree through a lockup
latch (``scan_lockup_0``, an ``sg13g2_dllrq_1`` open while the core clock is
low) ahead of the receiver's segment. The receiver's segment holds its
rising-edge flops first, then the five falling-edge capture flops, then one
rising-edge flop last, so that ``scan_out[0]`` gets a whole cycle. No chain
ends on a synchronizer's first stage.

Timing views
------------

``make views`` builds the hand-off views of both levels into
``build/handoff/acq_top/`` and ``build/handoff/acq_corr/``. The chip team
places and times the top's set. The partition's set serves a flat analysis.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - what it models
   * - layout
     - ``acq_top.gds``
     - the whole block, with the partitions and SRAMs merged in
   * - LEF abstract
     - ``acq_top.lef``
     - outline, signal pins, the TopMetal2 supply pins, and every occupied
       layer as an obstruction over the whole block, written from the
       routed design in the slow session
   * - Liberty
     - ``acq_top_slow.lib``, ``acq_top_typ.lib``, ``acq_top_fast.lib``
     - port arcs in mode ``func``, written from the routed design with its
       built trees and the extracted parasitics of that corner, one session
       per corner
   * - netlist
     - ``acq_top.v``
     - the routed netlist, with the partitions as instances of ``acq_corr``
   * - parasitics
     - ``acq_top_slow.spef``, ``acq_top_typ.spef``, ``acq_top_fast.spef``
     - one extraction, with capacitance x1.12 at slow, x1 at typical and
       x0.88 at fast as sign-off reads them, and the cut resistances of the
       technology LEF in all three
   * - constraints
     - ``acq_top_func.sdc``, ``acq_top_shift.sdc``
     - modes ``func`` and ``shift``

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
     - capacitance
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - x1.12
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - x1
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - x0.88

The Liberty files hold mode ``func`` only, with ``scan_mode`` and
``scan_en`` at 0. Shift is timed from the netlist, the parasitics and the
shift constraints. The top's functional constraints drive every input from
``sg13g2_buf_4``, but the Liberty files of both levels are written with no
driving cell on any input (flow/scripts/abstract.tcl), since the model
writer counts it into every arc from that input, the clock's included: on
run 12's top database the fast view's clock-to-output arcs came out 59 ps
later with it. The chip's own drive comes in where the views are used. Both constraint files take their port budgets from the
mean clock arrival through the sign-off's ``at_mean_arrival`` procedure,
which a chip-level session must provide or replace with a fixed latency.

For a flat analysis, read both netlists, the top's parasitics and the
partition's parasitics once for each instance (``u_corr0`` to ``u_corr3``),
as the project's own reports do.

Open misses
-----------

The block is not signed off. These items are open in release 1.0 (run
13: ``make signoff`` from a clean checkout of commit cbfbc8c, whose
databases are those of runs 11 and 12; runs/closure.rst); the figures of
the top rest on the partition's Liberty abstract and are estimates in
that respect. Every timing, electrical, clock, grid, IR drop,
LVS and DRC check of the sign-off passes at both levels.

.. list-table::
   :header-rows: 1

   * - check
     - level
     - miss
     - figure
     - limit
   * - mutants
     - ``acq_top``
     - mutants caught by the bench (control logic passes)
     - |miss_mutants_top|
     - 85%
   * - mutants
     - ``acq_corr``
     - mutants caught by the bench, in all and in control logic
     - |miss_mutants_corr|, control |miss_mutants_corr_control|
     - 85%, control 70%
   * - levels
     - ``acq_top``
     - the top waits for the partition's own sign-off
     - partition verdict |verdict_corr|
     - PASS
   * - own report: ``core_clk``
     - both
     - skew over the chip at the slow corner with derate; the skew inside
       each partition (0.300 ns) is over its 0.2 ns share, and the top's
       own sinks reach 0.358 ns past the partitions' range (share 0.25 ns)
     - |skew_core_slow|
     - 0.8 ns

The partition's inputs each carry an antenna diode inside the partition.
In the release's layout, a stricter copy of the kit's antenna deck, which
sign-off does not run, flags gates behind 26 of them (ratio up to 453
against 200); sign-off's own antenna check does not judge nets into the
partition, whose abstract has no antenna values (runs/closure.rst, run 11).
The current flow also puts a diode beside each gate that an input's net
reaches inside the partition and under each SRAM input that no tie cell
drives, at both levels; the project's own stricter antenna reading
(``make antenna-strict``) finds no gate above the limit in either level's
GDS of run 23 (runs/closure.rst, run 23), whose figures are not the
release's below.

.. Measured figures, from the release run (run 13, commit cbfbc8c): both
   levels' sign-off (runs/signoff_acq_corr_release.txt,
   runs/signoff_acq_top_release.txt) and the own reports on both
   (runs/own_reports_release.txt).

.. |cap_data0_rise_slow| replace:: -0.107 / +0.168
.. |cap_data0_rise_fast| replace:: -0.057 / +0.057
.. |cap_data0_fall_slow| replace:: -0.069 / +0.226
.. |cap_data0_fall_fast| replace:: -0.033 / +0.089
.. |cap_data1_rise_slow| replace:: +0.023 / +0.289
.. |cap_data1_rise_fast| replace:: -0.018 / +0.096
.. |cap_data1_fall_slow| replace:: +0.070 / +0.356
.. |cap_data1_fall_fast| replace:: +0.008 / +0.130
.. |cap_data2_rise_slow| replace:: +0.104 / +0.369
.. |cap_data2_rise_fast| replace:: +0.009 / +0.121
.. |cap_data2_fall_slow| replace:: +0.154 / +0.442
.. |cap_data2_fall_fast| replace:: +0.037 / +0.157
.. |cap_data3_rise_slow| replace:: +0.083 / +0.355
.. |cap_data3_rise_fast| replace:: +0.000 / +0.117
.. |cap_data3_fall_slow| replace:: +0.131 / +0.423
.. |cap_data3_fall_fast| replace:: +0.027 / +0.151
.. |cap_frame_rise_slow| replace:: -0.081 / +0.191
.. |cap_frame_rise_fast| replace:: -0.049 / +0.065
.. |cap_frame_fall_slow| replace:: -0.050 / +0.242
.. |cap_frame_fall_fast| replace:: -0.026 / +0.096
.. |skew_rx_slow| replace:: 0.254 ns
.. |skew_rx_fast| replace:: 0.098 ns
.. |ins_corr0_slow| replace:: 3.102 ns
.. |ins_corr0_fast| replace:: 1.357 ns
.. |ins_corr1_slow| replace:: 3.096 ns
.. |ins_corr1_fast| replace:: 1.353 ns
.. |ins_corr2_slow| replace:: 3.102 ns
.. |ins_corr2_fast| replace:: 1.357 ns
.. |ins_corr3_slow| replace:: 3.096 ns
.. |ins_corr3_fast| replace:: 1.352 ns
.. |ins_top_slow| replace:: 3.460 ns
.. |ins_top_fast| replace:: 1.461 ns
.. |arrival_top_slow| replace:: 2.721 ns
.. |arrival_top_fast| replace:: 1.174 ns
.. |skew_core_slow| replace:: 1.043 ns
.. |skew_core_fast| replace:: 0.419 ns
.. |ir_corr_vdd| replace:: 0.073%
.. |ir_corr_vss| replace:: 0.089%
.. |ir_top_vdd| replace:: 0.165%
.. |ir_top_vss| replace:: 0.168%
.. |ir_sum_vdd| replace:: 0.239%
.. |ir_sum_vss| replace:: 0.257%
.. |power_top| replace:: 123.4 mW
.. |power_corr| replace:: 22.8 mW
.. |miss_mutants_top| replace:: 24 of 30 (80%)
.. |miss_mutants_corr| replace:: 23 of 30 (77%)
.. |miss_mutants_corr_control| replace:: 12 of 20 (60%)
.. |verdict_corr| replace:: OPEN (mutants)
