Liparite-ACQ implementation plan
================================

Liparite-ACQ is the acquisition engine of a ground-station TT&C baseband
chip. It captures 2,048-sample windows of 25 Msps complex samples from an
external front end, searches them for up to 16 spacecraft codes over code
phase and Doppler, and cancels each detected user from the window before the
next search, so that weak users appear once strong ones are removed. It is
built in IHP SG13G2 at 120 MHz as a top level (``acq_top``) that holds four
copies of one hardened correlator partition (``acq_corr``) and 14 SRAM
macros. The ports, registers, records and arithmetic are specified in the
Liparite-ACQ interface specification. This document is the rest of the
specification: units, memories, cycle budgets, clocking, floorplan and the
derivation of the main sizes and margins.

Units and hierarchy
-------------------

.. list-table::
   :header-rows: 1

   * - module
     - level
     - function
   * - ``acq_rx_capture``
     - top, ``rx_fclk``
     - DDR capture flops, sample assembly, frame alignment, FIFO write side
   * - ``acq_rx_fifo``
     - top, both clocks
     - 8-entry asynchronous FIFO into ``core_clk``, Gray pointers through
       three-stage synchronizers
   * - ``acq_capture_banks``
     - top
     - ping-pong banks A and B, window counting, sample counter, drop and
       burst-end logic
   * - ``acq_residual``
     - top
     - residual bank, load, search and cancellation access
   * - ``acq_broadcast``
     - top
     - pipelined sample broadcast to the four partitions
   * - ``acq_cancel``
     - top
     - oscillator, complex amplitude, chip alignment, subtract and saturate
   * - ``acq_sequencer``
     - top
     - command execution, pass and sweep control, four-way selection,
       detection, records, decision timing
   * - ``acq_cmd_decoder``
     - top
     - command packets and configuration register
   * - ``acq_result_port``
     - top
     - result FIFO and output registers at the east edge
   * - ``acq_clock_reset``
     - top
     - root clock multiplexers, reset synchronizers and their scan bypass
   * - ``corr_wipe``
     - partition
     - Doppler oscillator and complex wipe-off
   * - ``corr_code``
     - partition
     - code memory, chip delay line, code stream for cancellation
   * - ``corr_lane``
     - partition, ``LANES`` copies
     - coherent I and Q accumulation for one code phase
   * - ``corr_energy``
     - partition
     - lane energies and energy memory writes
   * - ``corr_peak``
     - partition
     - running peak, neighbour reread and peak report
   * - ``acq_sram_512x32``, ``acq_sram_512x64``, ``acq_clock_gate``,
       ``acq_sync``
     - both
     - wrappers of the SRAM macros (with their output registers), the
       clock gate ``sg13g2_slgcp_1`` and the synchronizer

Size
~~~~

Each partition synthesizes to 16,766 cells at ``LANES = 9``, at its estimate
of 17,000. The top's own logic came out at 24,439 cells against the first
estimate of 14,000 (25,049 after the sequencer change of commit adfc56a and
25,662 after that of commit 5b42306), mostly in the sequencer's four-way selection and
records, the cancellation unit's arithmetic and the 32-word result FIFO.
That figure is the top's planned size from the first synthesis on. It stays
under the ceiling of 28,000 and is neither padded nor cut. The breakdown is
from the synthesis report of the flow at commit 5b42306 (macros not counted, each SRAM
wrapper's output register with its unit).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``acq_sequencer``
     - 8,649
     - 111,500
   * - ``acq_cancel`` with its clock gate
     - 6,720
     - 82,500
   * - ``acq_result_port``
     - 5,597
     - 91,900
   * - ``acq_capture_banks`` with its gate, synchronizer and output registers
     - 1,623
     - 33,100
   * - ``acq_residual`` with its output registers
     - 998
     - 20,100
   * - ``acq_rx_fifo`` with its pointer synchronizers
     - 803
     - 14,100
   * - ``acq_cmd_decoder``
     - 715
     - 13,000
   * - ``acq_broadcast``
     - 438
     - 13,700
   * - ``acq_rx_capture`` with its gate and synchronizer
     - 40
     - 1,300
   * - ``acq_clock_reset`` with its synchronizers
     - 25
     - 600
   * - total
     - 25,662
     - 381,900

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - level
     - contents
   * - 4
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - top
     - capture banks A and B, even and odd words
   * - 2
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - top
     - residual bank, even and odd words
   * - 1 per partition
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``acq_corr``
     - 16 user codes of 1,024 chips
   * - 1 per partition
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``acq_corr``
     - 2,048 stored energies of a sweep, four per word

The read access of these macros is about 6.4 ns at the slow corner, and
6.8 to 6.9 ns with the 5% derate, of the 8.333 ns period. Every macro output
is therefore registered inside its wrapper with no logic in between, and any
bypass multiplexer comes after that register. Each macro's clock pin is to
hang on the same last clock buffer as its output register, so that tree
skew and derate do not eat the remaining 0.9 ns. A_DLY is tied to 1.

Even words of a window go to one macro of a pair and odd words to the other.
A cancellation pass then gives each macro one read and one write every four
cycles. The read of a word is issued a fixed distance before its write, and
that distance is never a multiple of four, so a read and a write never meet
on one macro. An assertion in ``acq_residual`` checks this in every run.

Cycle budgets
-------------

The core clock period is 8.333 ns, and a window lasts 9,830 core cycles.

.. list-table::
   :header-rows: 1

   * - path
     - limit
     - plan
   * - search pass, one pass of a sweep
     - 2,080 cycles
     - 16 cycles of lead after ``pass_start`` (chip delay line preload),
       2,048 samples, so 2,064 cycles from one ``pass_start`` to the next;
       the last pass adds the lane energies and the peak report
   * - cancellation pass
     - 2,080 cycles
     - 2,048 samples plus the pipeline
   * - decision path
     - 18 cycles
     - table below

The decision path runs from a sweep's last energy write in any partition to
the first residual write of that user's cancellation:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - last energy write and running peak update (``pass_done``)
   * - 1 to 3
     - two neighbour reads, with a bypass for the word just written, and
       the two code words read
   * - 4
     - peak report and code words registered at the partition output
   * - 5
     - top input register
   * - 6
     - four-way compare
   * - 7
     - threshold and start
   * - 8 and 9
     - complex amplitude times oscillator
   * - 10
     - chip and subtract with saturation
   * - 11 and 12
     - residual write of word 0

The residual reads of the cancellation are issued from the write schedule,
and their addresses do not depend on the decision. That leaves five cycles
of margin for extra boundary registers. An assertion in ``acq_sequencer``
holds the 18-cycle bound in every bench run.

The bench measures the search figure from the ``SWEEP_START`` record to the
``SWEEP_END`` record divided by the number of passes, over sweeps of at
least eight passes, and the cancellation figure from the ``DETECTION``
record to the ``CANCEL_END`` record, both with ``res_ready`` held high.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - reaches
   * - ``core_clk``
     - ``core_clk``
     - 8.333 ns
     - every top flop and macro outside the receiver, and all four
       partitions
   * - ``rx_fclk``
     - ``rx_fclk``
     - 20 ns, both edges
     - the capture receiver and the FIFO write side
   * - ``scan_clk``
     - ``scan_clk``
     - 40 ns
     - both trees in mode ``shift`` only

``core_clk`` is synchronous with the command and demodulator neighbours, so
the command and result ports are timed against it from the mean clock
arrival at the port registers. ``rx_fclk`` is asynchronous to ``core_clk``.
The crossings are the FIFO pointers (three-stage synchronizers, data
qualified by them), capture enable from core to receiver (two stages), the
receiver overflow toggle (three stages), the receiver's clock toggle, by
which the core sees ``rx_fclk`` stop (two stages), the flush from core to
receiver (asserted asynchronously once ``rx_fclk`` has stopped, released by
a two-stage synchronizer) and the resets. Each crossing has a ``set_max_delay`` bound in the constraints.

Mode ``func`` has ``scan_mode = 0`` and ``scan_en = 0``. Mode ``shift`` has
``scan_mode = 1``, ``scan_en = 1`` and ``scan_clk`` at 25 MHz on both trees
through a clock multiplexer at each tree's root. Every flop is a scan flop.
The scan bypass of each reset sits at the last driver of the reset net,
after the partitions' reset register stage, so every asynchronous reset pin
is inactive in shift. Each partition has two chains and the top has eight
chains at its ports, each one partition chain followed by a segment of top
flops, balanced to within 10%. The receiver's flops form their own segment
behind a lockup latch, and no chain ends on a synchronizer's first stage.
Clock gates (``sg13g2_slgcp_1``, test enable from ``scan_en``) sit on the
lanes, the energy unit, the cancellation unit, the capture banks and the
receiver's assembly logic.

Resets
------

``core_rst_n`` is asserted and released on ``core_clk`` edges by a
two-stage synchronizer, and the partitions get it through one more register.
Asserting it takes at most two edges to reach the top's flops and three to
reach the partitions', so a minimum of four ``core_clk`` cycles (33.3 ns)
covers the metastable first edge and every stage. ``rx_rst_n`` clears the
receiver and the FIFO write side asynchronously and reaches the read side
through a two-stage ``core_clk`` synchronizer. The same four cycles cover
that synchronizer and its metastable first edge. Neither reset needs
``rx_fclk`` to run, so a stopped sample clock never holds the core side in
reset. ``cmd_ready`` rises within eight cycles of the core reset's release
(two synchronizer stages, the partition register and the decoder's own
state).

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget
   * - ``rx_data*``, ``rx_frame``
     - ``func``
     - valid 1.6 ns before to 1.6 ns after each ``rx_fclk`` edge at the pin:
       input delay 8.4 ns (max) and 1.6 ns (min) against each edge, against
       the pin
   * - ``cmd_*``
     - ``func``
     - input and output delay 4.2 ns (max), 0 ns (min), from the mean clock
       arrival
   * - ``res_*``
     - ``func``
     - input and output delay 3.3 ns (max), 0 ns (min), from the mean clock
       arrival
   * - ``scan_in*``, ``scan_out*``
     - ``shift``
     - 40% of the ``scan_clk`` period (max), 0 ns (min)
   * - all inputs
     - all
     - driven by ``sg13g2_buf_4``
   * - all outputs
     - all
     - 20 fF load

Uncertainty is 0.25 ns for setup on ``core_clk`` and ``scan_clk``, 0.4 ns
on ``rx_fclk`` and 50 ps for hold on all three, with a 5% derate early and
late. Setup is judged at the slow corner (1.08 V, 125 C), hold at the slow
and the fast corner.

Floorplan
---------

The die is a rectangle twice as wide as tall. The four partitions sit in two
rows, two on the north edge and two on the south edge, with a horizontal
top-level band between the rows and a vertical channel of at most 30 um
between the two partitions of each row. One ``acq_corr`` layout is placed
four times: ``u_corr0`` north-west in R0, ``u_corr1`` north-east in MY,
``u_corr2`` south-west in MX and ``u_corr3`` south-east in R180. Its two
SRAMs lie along its outer long edge with their pins facing the lanes, and
its signal and clock pins are clustered on its inner long edge near the
corner that faces the die centre. The mirroring brings the four pin clusters
within a few hundred microns of the residual bank, the sequencer and the
core clock root, so the broadcast, the peak reports and the code streams
have equal and short top-level paths.

Partition size
~~~~~~~~~~~~~~

Utilization is standard-cell plus macro area over core area at the routed
stage, and must be 52% within two points for each partition. The routed
stage adds scan, reset and scan-enable buffer trees, the clock tree, hold
buffers at the SRAM inputs and timing repair, so we size the partition core
as (macro area + growth x synthesized cell area) / 0.52, with a growth of
1.12 until the first routed run measures it. The macro area is
79,720 um2 (512x32) plus 150,102 um2 (512x64), 229,822 um2 in all.

The flow counts the cell area with every flop at the area of its scan
twin, since the scan swap comes after synthesis and adds about 15%. At
``LANES = 9`` that is 295,188 um2, so the core is
(229,822 + 1.12 x 295,188) / 0.52 = 1,077,770 um2. With the long side
horizontal and the SRAMs (1,201 um of macro width) along the north edge,
the flow makes it 1,687.20 by 638.82 um, and 1,694.88 by 646.38 um with
the margin to the die edge. The RTL frozen before the partition's repair
gave 290,063 um2 and a core of 1,680.00 by 635.04 um.

Die and band
~~~~~~~~~~~~

With partition width w and height h, a 30 um channel and a band of height
b, the die is 2w + 30 wide and 2h + b tall. A 2:1 outline then needs
w = 2h + b - 15. The band holds one row of 191 um tall SRAMs along one
edge, the broadcast registers and the top's own cells, so we take
b = 430 um, which gives w = 2h + 415. The partition area then fixes both
sides. With the partition above, a channel of 27.84 um (a whole number of
sites) and the core 3.84 um inside the die's west and east edges and
7.56 um inside its north and south edges, the flow's die is 3,425.28 by
1,712.34 um, 5,865,244 um2 against the outline of at most 5,866,000 um2
that was frozen with the RTL, and the band is 404.46 um, which is what the
2:1 outline leaves.

The first settings, a 29.76 um channel and margins of 10.08 and 11.34 um,
gave the repaired partition a die of 5,915,906 um2. A band setting of
410 um made the partition one row taller and narrower and the die small
enough, but the band of 385.56 um that it left did not hold the top's cells
in detailed placement. With the keep-out along the partitions' edges cut
to one row the cells were placed, but global routing then needed 12% more
wire and left setup at -2.11 ns (runs/closure.rst, runs 19 to 21).

The band runs the whole width and follows the data flow from west to east.
A macro-free corridor about 450 um wide at the die centre holds the four
partition pin clusters, the broadcast registers, the sequencer, the
cancellation unit and the core clock root. The six top SRAMs stand in one
row along the band's north edge, pins facing the band's interior, three on
each side of the corridor: from west to east, the receiver beside the sample
pins, capture bank A (two macros), the even residual macro, the corridor,
the odd residual macro, capture bank B (two macros), and the result port
beside the result pins.

.. list-table::
   :header-rows: 1

   * - top pins
     - edge
   * - ``rx_data[0]``, ``rx_data[1]``, ``rx_frame``, ``rx_fclk``,
       ``rx_data[2]``, ``rx_data[3]``, ``rx_rst_n`` (north to south)
     - west, at the band
   * - ``cmd_*``, ``core_clk``, ``core_rst_n``
     - north, at the north channel
   * - ``res_*``
     - east, at the band
   * - ``scan_*``
     - south, at the south channel

Layers and power
~~~~~~~~~~~~~~~~

Partitions route signals on Metal1 to Metal5 and carry their grid on Metal5
and TopMetal1, with their supply pins on TopMetal1. The top routes up to
TopMetal2, and its TopMetal2 straps join the partitions' TopMetal1 pins.
SRAMs get Metal5 straps across their Metal4 supply pins. The static IR drop
limit of 2.5% per rail is shared as 1.0% inside a partition and 1.5% at the
top, since the drops of the two levels add.

Clock trees
-----------

``core_clk`` enters at the north edge, runs down the north channel to the
root multiplexer at the die centre, and feeds the four partition clock pins
(all near the centre) and the band's own flops and six SRAMs. Insertion from
the ``core_clk`` pin to every flop and SRAM clock pin, in every instance, is
at most 5.1 ns, and skew over all of them at most 0.8 ns, both at the slow
corner with the 5% derate (late arrival for insertion, latest late minus
earliest early for skew) and reported at the fast corner too. The kit's slow
cells are about 1.46 times slower than typical, so the trees are built and
judged on the slow library.

.. list-table::
   :header-rows: 1

   * - budget (slow, derated)
     - insertion
     - skew
   * - pin to a partition clock pin
     - 1.4 ns
     - --
   * - inside a partition
     - 2.6 ns
     - 0.2 ns
   * - derate on about 3.1 ns of branches after the root multiplexer
     - --
     - 0.31 ns
   * - top's match of its own sinks to the partitions' sinks
     - --
     - 0.25 ns
   * - margin
     - 1.1 ns
     - 0.04 ns
   * - total
     - 5.1 ns
     - 0.8 ns

Delay differences between branches come from the stages after the branch
point, while the common trunk cancels, as the reference on local variation
in clock buffer chains and between tree branches describes. The last common
point of this tree is the root multiplexer, and every sink has about 3 ns
after it. The band's sinks beside the root need about 2.8 ns of padding to
match the partitions, so that padding is one shared delay chain after the
root multiplexer, not a chain in each branch. We keep the branches after
each last common buffer equal in depth, and use larger buffers in the
branches than in the trunk.

``rx_fclk`` stays local to the receiver at the west end, with skew at most
0.5 ns. The ten capture flops sit beside the pins on their own branch of the
root multiplexer (multiplexer, one buffer, and a local inverter for the
falling-edge flops), outside the balancing group of the FIFO and assembly
flops, which have a deeper branch. Each lane's pin-to-capture data delay
minus the clock's pin-to-capture delay must stay within 0.6 ns either way at
both corners. The data paths are matched to the clock path in stage count
and load, with one more stage for the falling-edge flops, and the
difference is centred at 0 within 0.2 ns at both corners with the derate.

Back end as built
-----------------

The flow after placement is a sequence of the project's own OpenROAD
stages (``flow/flow.mk``), each saving a database: scan stitching, clock
trees with timing repair, global routing with antenna repair, detailed
routing (at the partition with up to three further antenna rounds; the top
leaves its antennas to its first ECO pass, which repairs them after its
own routing), two routed ECO passes timed in mode func (at the top a
third in mode shift, for the receiver FIFO's read paths, which share one
clock only in that mode), fill and extraction, and streaming to
GDS with the kit's cell and SRAM layouts. The top is built on the routed
partition's views, a LEF and one Liberty file per corner, each written in a
session of its own from the constraints without a driving cell.

The partition's abstract carries no antenna values, so neither level's
checker sees a gate or a driver across the partition's edge. The partition
puts a diode (``sg13g2_antennanp``) beside each of its 136 inputs, which
joins the top's wire as soon as the pin's layer does, and beside each gate
that an input's net reaches inside the partition (135 gates, 271 diodes in
all); the top puts one beside each of its own gates that a partition drives
(999 in run 23). Both levels put a diode under each SRAM input that no tie
cell drives, in the first row outside the halo (186 in the partition and
270 at the top in run 23): the router's checker reads an SRAM's antenna
values from its LEF, while the GDS counts the macro's own metal behind the
pin as well. A gate and its diode thus meet on the lowest layers whatever
way the net is routed. The project's own stricter antenna reading
(``scripts/antenna_strict.py``, ``make antenna-strict``, run by ``make
signoff`` beside the sign-off runs) checks this on both levels' GDS: it runs
a copy of the kit's antenna deck in which a diode counts on a layer only
where that layer's metal joins it to the gate. Sign-off does not run it.

Scan chains
~~~~~~~~~~~

The partition's flops are cut into a south and a north half, each stitched
as one chain in a serpentine of four strips that starts and ends on the
east side. At the top, the flops of the core tree are cut west to east
into eight segments of equal share, and each top chain is one partition
chain followed by its segment. Chain 0 takes the westmost segment and then,
behind a lockup latch (``sg13g2_dllrq_1``, open while the core clock is
low), the receiver's flops: rising-edge flops, then the falling-edge
capture flops, then one rising-edge flop last, so that ``scan_out[0]`` gets
a whole cycle. No chain ends on a synchronizer's first stage. Each level's
chains are listed in ``reports/scan_chains.txt`` of its build, which the
shift simulation reads (``make scan-shift``).

Clock trees
~~~~~~~~~~~

Both levels take the tree builder's H-tree with sink clusters of at most
seven, so that the SRAM clock pin that joins a leaf afterwards keeps the
leaf within the fanout limit of 8. The tree's buffers are ``buf_4``,
``buf_8`` and ``buf_16``; at the top the sink clusters are driven by
``buf_8``, since the builder otherwise drove every leaf with a ``buf_16``,
47,000 um2 in the band (runs/closure.rst, tree trial); the partition's
leaves keep the builder's choice. Before the tree is built, each SRAM clock
pin leaves the tree, and afterwards it joins the leaf buffer that clocks
its own output registers.

The tree is built and balanced on estimated clock wires. The platform's
clock wire model (2.49 ohm/um, a correlation over small designs) read the
release's routed partition (run 13) later than its extraction by 0.47 ns on
the energy pipeline's gated branch, 0.40 ns on the lanes' and 0.31 ns on the
plain leaves, since the long gated trunks carry the most wire: the branches
balanced on that estimate came out 0.25 to 0.30 ns apart once routed, and
the partition's sinks spread 0.31 ns against its 0.2 ns share. Metal4's
resistance and capacitance (0.63 ohm/um; the clock is routed on Metal3 to
Metal5) read the same database 0.18 ns late on all three branches alike,
within 0.005 ns of each other, so the partition's flow estimates its clock
wires with them (``clock_wire_layer`` in ``flow/acq_corr/settings.tcl``).
Its routed sinks then spread 0.146 ns at the slow corner (run 16, a
scratch session on the partition alone). The top keeps the platform's
model: its sinks are balanced against the partitions' routed latency,
which their views give, and their match passed in run 15 (0.127 ns
against 0.25 ns); a top tree built on Metal4's model was not tried.

The tree builder gives a clock gate's input the arrival of a register and
leaves out the gate and the tree below it, so gated registers came 0.17 to
0.32 ns later than plain ones in the partition (on the platform's wire
model). Three steps follow the tree, in ``flow/scripts/clock_roots.tcl``:

- Each clock gate whose registers come later on average than the plain
  registers of its tree moves up to the buffer whose output is that much
  earlier. In the partition all ten gates moved, one to three levels, on
  the platform's wire model; on Metal4's (run 16) one gate moved.
- A leaf whose loads spread further than a set span (400 um in the
  partition, 150 um at the top) is split by area, with copies of its
  driver on the same input, so that no sink gets a further stage. Roots
  with more than eight loads are then split under copies of their driver.
- Every leaf whose registers all end more than 0.12 ns before the latest
  register gets a buffer ahead of its driver, round by round. A net that
  also feeds further buffers moves only its early registers behind the new
  buffer. In the partition this took 179 buffers on the platform's wire
  model and 371 on Metal4's (run 16), since the gated branches, no longer
  overestimated, are the early ones there.

At the top two further steps come before these, for the core clock only
(commit 19922af):

- A register further than 150 um from its leaf's driver, or on an inner
  branch whose output comes more than 0.1 ns before the median leaf of its
  gate, moves to the nearest leaf of the same gate within 150 um whose
  output lies within 0.1 ns of that median and which has room under the
  fanout limit. Buffers left with no load but the tree builder's dummy
  loads go. The fill clock's registers stand in two groups 1.3 mm apart,
  and the tree builder had hung twelve of the east group on two leaves of
  the west half, a millimetre away: in run 16 they were the chip's latest
  ``core_clk`` sinks (3.43 ns at the slow corner, the next 3.26 ns).
- A clock gate whose registers come more than 0.05 ns earlier on average
  than the plain ones gets a buffer ahead of its clock pin, one at a time,
  until the means lie within half a buffer's delay. The cancellation
  unit's gated tree came 0.073 ns early, and its registers were the chip's
  earliest sinks in run 16 (2.75 ns).

On run 16's stitched database at the tree stage (estimated wires, slow
corner; a scratch build, commit 19922af's scripts) the two steps moved 51
registers and one gate buffer, and the top's ``core_clk`` sinks spread
2.951 to 3.248 ns instead of 2.821 to 3.773 ns. Routed, in run 18 (``make
signoff`` from a clean checkout of 19922af), the top's own sinks arrive
2.858 to 3.202 ns after the pin at the slow corner, the ``core_clk`` skew
over the chip reads 0.556 ns against 0.8 ns and the top's sinks lie
0.111 ns outside the partitions' range against 0.25 ns (own clock
report, runs/own_reports_run18.txt).

The partition's skew share of 0.2 ns is the spread of its own tree, judged
on late arrivals at the slow corner. The derate on its branches belongs to
the 0.31 ns derate share of the table above, so the clock report gives the
derated spread inside each partition for information only. The skew over
the chip is judged with the derate against 0.8 ns.

At the top the receiver's ten capture flops take ``rx_fclk`` from the root
multiplexer through one buffer beside them and, for the falling-edge flops,
the local inverter, outside the tree builder's reach. Each lane's data path
gets a multiplexer on the clock multiplexer's select and a buffer, like the
clock, and one more buffer for the falling-edge flop. The clock multiplexer
also drives the receiver's tree and was 0.5 to 0.8 ns slower at the slow
corner than the lanes' lightly loaded ones, so each lane also gets a delay
cell (``sg13g2_dlygate4sd3_1``) after its multiplexer. Being logic, its
delay scales over the corners like the clock path's. The four partition
clock pins hang on one buffer beside the root multiplexer at the die
centre. The band's tree came out longer than planned (about 3.0 ns from the
pin at the slow corner, against the partition's 1.6 ns of internal
latency), so the shared padding chain after the root multiplexer went to
the partition branch instead of the band: the stage measures both sides'
mean arrival and adds buffers on the earlier side until they match within
half a stage.

Parasitics
~~~~~~~~~~

Sign-off reads the slow corner with every capacitance 12% above the
extraction and the fast corner 12% below it (the capacitance unit of its
SPEF files), and gives each cut the resistance of the technology LEF, ten
times what the platform's ``setRC.tcl`` sets. The flow's estimates and its
own SPEF files follow both since the closure runs. Before that the flow read
the top's cancellation path 0.57 ns better than sign-off on the same
layout, all of it from the capacitance scale.

Power grid
~~~~~~~~~~

The top's TopMetal1 straps come in close pairs (8 um apart, 75.6 um pitch),
and one pair is centred in the vertical channel between the partitions of
each row. That channel is the only place where the band's grid meets the
TopMetal2 straps over the partitions, which carry their supply pins. With
straps evenly spread, only VDD landed in the channel, and VSS fell into
three pieces: the band and the two rows of partitions.

Routed ECO
~~~~~~~~~~

After detailed routing each level passes an ECO stage
(``flow/scripts/eco.tcl``, settings in ``flow/LEVEL/eco_settings.tcl``). It
extracts the routed database as sign-off does and then, in order: moves leaf
clock buffers that stand more than 150 um from their registers to the
registers' centre; delays, by a buffer a round, each clock leaf whose
registers miss setup, by what they need plus 0.1 ns, no more than the setup
slack after each register on the leaf and never past the latest register
under the same clock root (useful skew), with a ``buf_4`` at the top
(a ``buf_2`` on a long leaf gave 171 ps of clock slew in run 5) and never
on a leaf that holds a port register, which sign-off holds within 0.5 ns of
the mean clock arrival (the ports are named in the settings, and the
registers found through the timing graph); repairs slew and capacitance with
20% margins, and buffers at the centre of its loads any net that the
extraction still shows over a limit; repairs setup and hold (hold margin
0.05 ns in the partition, to cover the 21 ps by which flat timing read its
worst hold path below the partition alone, and 0.04 ns at the top, where
0.02 ns left -0.053 ns in run 5). The stage runs twice (``5_eco`` and
``5_eco2``); the second pass delays no leaf and repairs what the
extraction of the first pass's routed leaves shows. It
legalizes with every unchanged cell locked and without the routing padding
of the earlier stages. Every net with a new, moved or resized cell, or with
other pins than before, loses its wires and is routed again, together with
every net whose wire goes on after a point with an end extension. The
router writes such points at macro and partition pins and cannot read them
back (DRT-1010, non-orthogonal wire), which stopped the first ECO attempt;
trials to keep those wires are recorded in runs/closure.rst.

RTL freeze
----------

The RTL is frozen at commit 46ff8fb. From there on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit.
One change followed: commit df977ea makes the cancellation unit's
oscillator step a carry-select adder (two sums of the high byte beside the
low byte), because the top's setup report after the tree stage put the
worst path on ``u_cancel/theta_a``, -2.10 ns through a 16-bit ripple of 31
single-strength cells. The function is unchanged, as 200,000 random operand
pairs and both carry edges showed against the old sum; the model and the
bench needed no change. The top's synthesis went from 24,439 to 24,444
cells.

A second change followed: commit adfc56a makes the sequencer's four-way
selection compare all six pairs of report energies side by side, so that
the pick waits for one 42-bit comparison and two small selections instead
of a comparison, a 42-bit selection and a second comparison in series. The
reason is the top's worst path after the routed ECO trial on the clean
rebuild of commit 2432520 (setup -0.409 ns, runs/closure.rst): 42 cells and
8.2 ns of logic from ``u_sequencer/report_energy`` into the winner
registers. A Yosys equivalence run of the old sequencer against the new
(equiv_make, equiv_simple -seq 2, equiv_induct, equiv_status -assert)
proved every output and register equal, and failed on a copy with one
cross-pair comparison swapped; the bench passes unchanged. The four extra
comparators take the top's synthesis from 24,444 to 25,049 cells (sequencer
7,485 to 8,090).

A third change followed: commit 5b42306 writes each of the six 42-bit
comparisons as a six-level tree of (greater, equal) pairs, since synthesis
built '>' as a borrow ripple of about twenty cells. The reason is the
routed top of trial J (runs/closure.rst, Run 6): setup -1.70 ns at the slow
corner on ``u_sequencer/winner_freq[13]``, 4.2 ns of it in the comparison
ripple and 2.3 ns in the select's buffer tree. scripts/equiv_rtl.sh runs the
same Yosys equivalence against the module at commit d7599ee; it proved
1,261 cells equal, and failed with 6 unproven cells on a copy with one
combine term changed. The bench passes 17 of 17 unchanged. The sequencer
goes from 8,090 to 8,649 cells, the top from 25,049 to 25,662.
