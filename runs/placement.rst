Placement of both levels
========================

Both levels were taken from ORFS synthesis through the project's own
stages to detailed placement with ``make place-top`` (which places
``acq_corr`` first and writes its views), 4 threads, at ``LANES = 9``.
Timing is at the slow corner with the 5% derate, the specification's
uncertainty, scan flops and clock gates in, and ideal clocks. The top is
timed against the placed partition's Liberty view, so its slack leaves out
paths inside the partitions and is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - ``acq_corr``
     - ``acq_top``
   * - cells at synthesis (without ABC buffers)
     - 16,766 (16,092)
     - 24,548 (22,628), own cells
   * - setup WNS, slow
     - +0.988 ns
     - +0.159 ns
   * - setup TNS
     - 0
     - 0
   * - hold WNS, slow / fast, before the tree
     - -0.584 / -0.241 ns
     - -0.523 / -0.224 ns
   * - utilization at placement
     - 50.3%
     - 64.3% of the band's rows
   * - outline
     - core 1,680.00 x 635.04 um, die 1,687.68 x 642.60 um
     - die 3,425.28 x 1,712.34 um, band 404.46 um

Worst setup endpoints (``reports/3_dpl.setup_end.txt``)::

  acq_corr  group core_clk  u_energy/u_memory/read_data[10]/D       required 7.75  arrival 6.76  slack 0.99
  acq_top   group core_clk  u_sequencer/winner_nbr_lo[1]/D          slack 0.16
  acq_top   group rx_fclk   u_rx_capture/rise_frame/D               slack 0.66

The partition's worst path is the energy memory's read into its output
register, as planned. The top's worst path runs from the partitions' held
peak outputs through the four-way selection into the sequencer.

SRAM read slack, from each macro's A_DOUT to the register beside it
(``reports/3_dpl.sram.txt``)::

  acq_corr  u_code/u_memory/u_macro                    1.025
  acq_corr  u_energy/u_memory/u_macro                  0.988
  acq_top   u_capture_banks/g_bank[0].u_even/u_macro   1.025
  acq_top   u_capture_banks/g_bank[0].u_odd/u_macro    1.019
  acq_top   u_capture_banks/g_bank[1].u_even/u_macro   1.016
  acq_top   u_capture_banks/g_bank[1].u_odd/u_macro    0.436
  acq_top   u_residual/u_even/u_macro                  1.016
  acq_top   u_residual/u_odd/u_macro                   1.016

Every read has positive slack. Bank B's odd macro is 0.6 ns worse than the
rest because legalization in the crowded east end of the band pushed one of
its output registers away from the macro after the registers had been moved
under the output pins. The top's own cells are 22,628 against the plan's
estimate of 14,000 (the cancellation unit and the sequencer are about 5,600
cells each, the result FIFO 3,700), and the band's rows are already 64%
full at placement, so routing at the band is the next risk.

Not run or not met at this stage: the clock trees, routing, hold repair,
scan stitching (flops are swapped and their shift enable is connected, the
chains are open), the top's power grid check (``check_power_grid`` reports
every instance unconnected on the placed top with the partition views in,
and passes with them removed; the cause is not found yet), and three slew
misses of 0.01 ns on bank A's odd macro address pins.

Layout pictures: ``acq_corr_placed.png`` and ``acq_top_placed.png`` in this
folder, made by ``make picture``.
