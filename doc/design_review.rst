Design review
=============

The faults below were found in the plan before design work, each by
working a concrete case through it; a second reading of the plan added
three cases. Each fault below has a fix in the plan or the specification,
and the test or run that covers it. Bench runs are named by their
plusargs (``+test=workload`` is the run ``test=workload``). A run marked
as a later stage is not in place yet.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A user 4 to 6 dB above the 16-bit ceiling saturates its phase, both
       neighbours and the next bin. The tie lands on the wrong phase or bin,
       the cancellation removes about 1.2 dB, and weak users stay hidden.
     - high
     - The running maximum, peak report, four-way compare and threshold use
       the full-width energy. Only the stored copy saturates, with flags in
       the record.
     - ``test=workload`` (strong user above the ceiling, then the weak user
       found after cancellation)
   * - 2
     - ``rx_rst_n`` falls just before a ``core_clk`` edge while sample 2,047
       is taken. The FIFO's not-empty output changes inside the setup window
       of the bank logic, so a bank is overwritten or never marked full.
     - high
     - ``rx_rst_n`` reaches the core only through a two-stage ``core_clk``
       synchronizer (three in the pointer path), which also discards the
       filling bank's partial window.
     - ``test=resets`` (``rx_rst_n`` swept over 16 phases of ``core_clk``
       during a transfer), ``test=rxphase``
   * - 3
     - A peak at phase 1 mod 64 needs the second code word before the
       decision could fetch it.
     - high
     - Every partition reads both code words for samples 0 to 63 during the
       neighbour rereads, and the cancellation keeps a 64-chip buffer with
       requests 32 samples ahead.
     - ``test=edges`` (peaks at phases 1, 2, 66 and 127, residual checked
       through the following sweep)
   * - 4
     - The 5.1 ns insertion limit is judged slow and derated, while the
       stock flow builds trees on the typical library.
     - high
     - The split (1.4 ns to a partition pin, 2.6 ns inside) is slow and
       derated, and trees are built on the slow library.
     - later stage: the per-instance insertion and skew report after the
       clock tree
   * - 5
     - Two added boundary registers put residual writes 8 cycles after the
       reads, so every write meets a read on the same macro.
     - medium
     - Each word's read is issued a fixed distance before its write, never
       a multiple of four.
     - assertion in ``acq_residual``, in every bench run
   * - 6
     - A sweep with its peak on a range edge rereads a phase it never wrote,
       and lanes of the last pass beyond the range can be detected.
     - medium
     - One guard phase is computed on each side, and only commanded phases
       enter the maximum.
     - ``test=edges`` (1-phase sweeps, users on both guard phases)
   * - 7
     - With queued sweeps, the command-to-result time counts the queue.
     - medium
     - The engine emits ``SWEEP_START``, and the figure runs from it to
       ``SWEEP_END``.
     - ``test=workload`` (``FIGURE search_pass_cycles``)
   * - 8
     - A burst ends mid-window and the next burst completes it, joining two
       bursts in one window.
     - medium
     - After 16 core cycles without a sample the partial window is
       discarded and counted. The flush that follows a stop of ``rx_fclk``
       drops the receiver's held sample.
     - ``test=bursts``
   * - 9
     - The partitions' reset register is a scan flop, so shift data resets
       every partition flop.
     - high
     - The scan bypass sits at the last driver of each reset net.
     - ``scripts/check_floorplan.tcl`` (no reset pin driven by a scan flop
       in shift); later stage: the scan shift simulation
   * - 10
     - The derate takes 0.31 ns of the 0.8 ns skew, and the band's sinks need
       2.8 ns of padding.
     - medium
     - Skew split as 0.31 ns derate, 0.2 ns partition, 0.25 ns top match,
       with the band's padding as one shared chain after the root.
     - later stage: the per-instance skew report
   * - 11
     - Matching the capture paths by cell type leaves about -0.59 ns
       against the -0.6 ns per-lane limit.
     - medium
     - The capture flops get their own short branch, and the data paths
       match it in stage count and load.
     - later stage: the per-lane capture report at both corners
   * - 12
     - A partition sized from synthesized area reaches 53.6% once trees and
       hold buffers are in.
     - medium
     - The core is sized as (macro area + 1.12 x cell area) / 0.52 until a
       routed run measures the growth.
     - ``scripts/check_floorplan.tcl`` on the placed partition; later
       stage: utilization at the routed stage
   * - 13
     - Four capture macros do not fit west of a centred residual pair.
     - medium
     - A macro-free corridor of about 450 um at the centre, three macros on
       each side.
     - the top's placement (``make place-top``)
   * - 14
     - An SRAM read leaves 0.85 to 1.0 ns for wire, setup and skew, which
       a bypass multiplexer or a late clock uses up.
     - medium
     - Every output is registered beside its macro, bypasses come after the
       register, and each macro's clock shares the last buffer with its
       output registers.
     - SRAM-to-register slack in every placed run (``runs/``)

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - Samples dropped before a window starts shift every reported phase,
       because phase counts from the window's first sample and nothing
       records where that sample lay in the stream.
     - high
     - A 32-bit counter counts every sample taken from the FIFO, dropped or
       not. Its value at a window's first sample travels with the window and
       is reported in every detection.
     - ``test=collisions`` (window after a dropped window reports start
       count 8,192), ``test=bursts``
   * - 16
     - A burst of exactly 2,048 samples ends on a falling edge, and with no
       further edge the last sample never reaches the FIFO.
     - medium
     - The specification requires a drain tail of two ``rx_fclk`` cycles
       after the last nibble (the receiver needs one rising edge) and a
       lead-in of two cycles before the first sample.
     - ``test=bursts`` (2,048-sample burst with exactly the tail),
       ``test=resets``
   * - 17
     - An asynchronous assertion of ``core_rst_n`` changes the result port
       and SRAM inputs between clock edges, while neighbours and memories
       keep running.
     - high
     - The core reset asserts and releases on ``core_clk`` edges through its
       synchronizer, and the receiver alone keeps asynchronous assertion.
     - ``test=resets`` (``core_rst_n`` mid-traffic; result port checked
       against the valid/ready rules); later stage: timing of the reset
       paths to the ports and SRAM pins

Found by the bench and the scan simulation
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - Banks A and B fill and LOAD takes A. A fills again while B waits,
       and the next LOAD copies A, the newer window, because the older bank
       was only recorded at a window end that found the other bank not full.
     - high
     - At every window end the older bank becomes the other bank if that one
       is full, else the bank that has just filled.
     - ``test=bank_order`` (windows loaded with start counts 0, 2,048 and
       4,096 in that order)
   * - 19
     - In shift mode with ``rx_rst_n`` or ``core_rst_n`` held low, the
       receiver's reset and flush synchronizers stay cleared, since their
       reset came from the pins with no scan bypass, and chain 0 shifts
       zeros.
     - high
     - ``scan_mode`` is ORed into both synchronizers' reset nets at their
       last driver, as for every other reset.
     - ``make scan-shift-top`` (resets held asserted and released)
