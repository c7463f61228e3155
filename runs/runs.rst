Runs
====

One row per run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with the 5% derate and the specification's uncertainty,
with scan flops and clock gates in and ideal clocks. Hold is before the
clock tree, so the misses there are at the SRAM inputs and are left for
hold repair after the tree. Routed rows give sign-off's figures, with
propagated clocks. Area is the core area of the level.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS slow / fast (ns)
     - overflow
     - DRC
     - core area (um2)
   * - `lanes`_
     - f49eb63
     - ``acq_corr``
     - synthesis, LANES 8 to 14
     - --
     - --
     - --
     - --
     - --
     - --
   * - `placement`_
     - e20c13c
     - ``acq_corr``
     - detailed placement
     - +0.988
     - 0
     - -0.584 / -0.241
     - not run
     - not run
     - 1,066,867 (1,680.00 x 635.04)
   * - `placement`_
     - e20c13c
     - ``acq_top``
     - detailed placement
     - +0.159
     - 0
     - -0.523 / -0.224
     - not run
     - not run
     - die 3,425.28 x 1,712.34

   * - `route`_
     - 331ca89
     - ``acq_corr``
     - routed, sign-off
     - +0.785
     - 0
     - -- / +0.013
     - 0
     - clean
     - 1,066,867
   * - `route`_
     - 56b719c
     - ``acq_top``
     - routed, sign-off
     - -3.588
     - -262.8
     - -0.829 (shift) / --
     - 0
     - 37 NWell and implant faults at the receiver clock multiplexer
     - 5,753,500

   * - `closure`_
     - 53c6ca4 (tree); layout from the flow before f1e73f3
     - ``acq_corr``
     - routed, sign-off, whole run (runs/signoff_acq_corr.txt)
     - +0.844
     - 0
     - -- / +0.011
     - 0
     - clean
     - 1,066,867
   * - `closure`_
     - layout from the flow at f1e73f3, run on the tree of 0dffb2b
     - ``acq_top``
     - routed with the first ECO stage, sign-off, whole run (runs/signoff_acq_top_closure.txt)
     - -0.416
     - -14.44
     - -- / +0.033
     - 0
     - clean
     - 5,753,500

   * - `closure`_ run 4
     - a4d725b (ECO stage) on the closure layout
     - ``acq_top``
     - routed ECO, sign-off, whole run, not recorded (runs/signoff_acq_top_run4.txt)
     - -0.086
     - -0.61
     - -0.123 / -0.074
     - 0
     - clean
     - 5,753,500
   * - `closure`_ run 5
     - a4d725b (ECO stage, second pass) on run 4
     - ``acq_top``
     - routed ECO, sign-off, whole run, recorded (runs/signoff_acq_top_run5.txt)
     - -0.080
     - -0.46
     - -0.044 / -0.053
     - 0
     - clean
     - 5,753,500
   * - `closure`_ run 8
     - 47b7510
     - ``acq_top``
     - second ECO pass by estimate (flow's figures)
     - +0.051
     - 0
     - +0.041 (estimate)
     - --
     - --
     - 5,753,500
   * - `closure`_ run 8
     - 47b7510
     - ``acq_top``
     - second ECO pass, GDS; sign-off (runs/signoff_acq_top_run8.txt), FAIL: electrical; open: slack, clocks, mutants, levels
     - -0.749
     - -6.54
     - +0.036 (sign-off's hold)
     - --
     - 0 (sign-off)
     - 5,753,500
   * - `closure`_ trial T1
     - 47b7510 (trial script)
     - ``acq_top``
     - one ECO pass by plain estimate on run 7's routed database, extracted (flow's figures)
     - -0.321
     - -1.31
     - +0.056 / -0.013
     - --
     - 0 (router)
     - 5,753,500
   * - `closure`_ run 8 fixes
     - 46648bd
     - ``acq_top``
     - second ECO pass with scaled estimate and near legalization, on run 7's first-pass database, stopped before routing (flow's figures, estimate)
     - +0.057
     - 0
     - +0.041 (estimate)
     - --
     - --
     - 5,753,500
   * - `closure`_ release attempt
     - 2432520, clean checkout, ``make signoff``
     - ``acq_corr``
     - routed, two ECO passes, sign-off, whole run, not recorded (runs/signoff_acq_corr_2432520.txt)
     - +0.846
     - 0
     - -- / +0.046
     - 0
     - clean
     - 1,066,867
   * - `closure`_ run 8
     - 47b7510
     - ``acq_top``
     - second ECO pass by estimate (flow's figures)
     - +0.051
     - 0
     - +0.041 (estimate)
     - --
     - --
     - 5,753,500
   * - `closure`_ run 8
     - 47b7510
     - ``acq_top``
     - second ECO pass, GDS; sign-off (runs/signoff_acq_top_run8.txt), FAIL: electrical; open: slack, clocks, mutants, levels
     - -0.749
     - -6.54
     - +0.036 (sign-off's hold)
     - --
     - 0 (sign-off)
     - 5,753,500
   * - `closure`_ trial T1
     - 47b7510 (trial script)
     - ``acq_top``
     - one ECO pass by plain estimate on run 7's routed database, extracted (flow's figures)
     - -0.321
     - -1.31
     - +0.056 / -0.013
     - --
     - 0 (router)
     - 5,753,500
   * - `closure`_ run 8 fixes
     - 46648bd
     - ``acq_top``
     - second ECO pass with scaled estimate and near legalization, on run 7's first-pass database, stopped before routing (flow's figures, estimate)
     - +0.057
     - 0
     - +0.041 (estimate)
     - --
     - --
     - 5,753,500
   * - `closure`_ release attempt
     - 2432520, clean checkout, ``make signoff``
     - ``acq_top``
     - routed; ECO stopped in legalization (DPL-0036); flow's figures
     - -1.904
     - -229.9
     - +0.146 / +0.035
     - 0
     - not run
     - 5,753,500
   * - `closure`_ chain trial
     - aabd18d's ECO on the release attempt's routed top
     - ``acq_top``
     - two ECO passes, flow's figures on the extraction
     - -0.409
     - -4.03
     - +0.168 / +0.033
     - 0
     - not run
     - 5,753,500
   * - `closure`_ run 6
     - e5ee9c8, on the release attempt's partition stages
     - ``acq_top``
     - tree stage (flow's figures)
     - -0.149
     - -0.18
     - +0.220 / +0.051
     - --
     - --
     - 5,753,500
   * - `closure`_ run 6
     - adfc56a flow with 0.1 above Metal3
     - ``acq_top``
     - global route (flow's figures)
     - -6.578
     - -514.2
     - +0.083 / -0.036
     - 0
     - --
     - 5,753,500
   * - `closure`_ run 6
     - e5ee9c8
     - ``acq_top``
     - global route (flow's figures)
     - -0.857
     - -14.9
     - +0.052 / -0.078
     - 0
     - --
     - 5,753,500
   * - `closure`_ run 6
     - e5ee9c8
     - ``acq_corr``
     - sign-off, whole run (OPEN on mutants)
     - +0.846
     - 0
     - -- / +0.046
     - 0
     - clean
     - 1,066,867
   * - `closure`_ run 6
     - e5ee9c8
     - ``acq_top``
     - detailed route, stopped at iteration 42 (2 violations)
     - --
     - --
     - --
     - 0
     - 2 (router)
     - 5,753,500
   * - `closure`_ trial J
     - 980ac95's adjustments on run 6's tree stage
     - ``acq_top``
     - global route (flow's figures); first detailed pass clean in 96 min
     - -1.025
     - -19.4
     - +0.017 / -0.054
     - 0
     - 0 (router)
     - 5,753,500
   * - `closure`_ run 7
     - 9e50ab8
     - ``acq_top``
     - tree stage (flow's figures)
     - -0.262
     - -0.80
     - +0.084 / +0.050
     - --
     - --
     - 5,753,500
   * - `closure`_ run 7
     - 9e50ab8
     - ``acq_top``
     - global route (flow's figures)
     - -0.676
     - -5.54
     - +0.033 / -0.053
     - 0
     - --
     - 5,753,500
   * - `closure`_ run 7
     - 9e50ab8
     - ``acq_top``
     - detailed route, before the ECO stage (flow's figures on the extraction)
     - -0.773
     - -10.3
     - +0.129 / -0.000
     - 0
     - 0 (router)
     - 5,753,500

   * - `closure`_ run 7
     - 729f9b3
     - ``acq_top``
     - first ECO pass, extracted (flow's figures)
     - -0.062
     - -0.11
     - -0.180 / -0.091
     - --
     - 0 (router)
     - 5,753,500
   * - `closure`_ run 7
     - 729f9b3
     - ``acq_top``
     - second ECO pass, GDS; sign-off (runs/signoff_acq_top_run7.txt), FAIL: clocks; open: slack, mutants, levels
     - -1.202
     - -21.73
     - -0.144 / -0.084
     - --
     - 0 (sign-off)
     - 5,753,500
   * - `closure`_ run 8
     - 47b7510
     - ``acq_top``
     - second ECO pass by estimate (flow's figures)
     - +0.051
     - 0
     - +0.041 (estimate)
     - --
     - --
     - 5,753,500
   * - `closure`_ run 8
     - 47b7510
     - ``acq_top``
     - second ECO pass, GDS; sign-off (runs/signoff_acq_top_run8.txt), FAIL: electrical; open: slack, clocks, mutants, levels
     - -0.749
     - -6.54
     - +0.036 (sign-off's hold)
     - --
     - 0 (sign-off)
     - 5,753,500
   * - `closure`_ trial T1
     - 47b7510 (trial script)
     - ``acq_top``
     - one ECO pass by plain estimate on run 7's routed database, extracted (flow's figures)
     - -0.321
     - -1.31
     - +0.056 / -0.013
     - --
     - 0 (router)
     - 5,753,500
   * - `closure`_ run 8 fixes
     - 46648bd
     - ``acq_top``
     - second ECO pass with scaled estimate and near legalization, on run 7's first-pass database, stopped before routing (flow's figures, estimate)
     - +0.057
     - 0
     - +0.041 (estimate)
     - --
     - --
     - 5,753,500
   * - `closure`_ run 9
     - 46648bd
     - ``acq_top``
     - second ECO pass with the legalization bounded to 20 um, on run 7's first-pass database; repair by estimate, detailed routing stopped unconverged (15,493 violations after seven iterations)
     - +0.057 (estimate)
     - 0
     - +0.041 (estimate)
     - --
     - 15,493 (router, stopped)
     - 5,753,500
   * - `closure`_ trial T2
     - 46648bd (trial scripts)
     - ``acq_top``
     - one ECO pass with scaled estimate on run 7's routed database; four legalization variants, each stopped after legalization or in global routing
     - +0.054 (estimate)
     - 0
     - +0.040 (estimate)
     - --
     - --
     - 5,753,500
   * - `closure`_ tree trial
     - 6bfc724 (``buf_4`` variant: trial setting)
     - ``acq_top``
     - tree stage and global routing from run 7's stitched database, ``buf_8`` (``buf_4``) leaf buffers
     - -0.500 (-0.560)
     - -4.50 (-5.93)
     - +0.065 / -0.052 (-0.023 / -0.095)
     - 0 (0)
     - --
     - 5,753,500
   * - `closure`_ release attempt
     - 729f9b3
     - ``acq_corr``
     - clean checkout, whole run (runs/signoff_acq_corr_729f9b3.txt), OPEN: mutants; the top byte-equal to run 7 up to the first ECO pass, stopped in the second
     - +0.846
     - 0
     - +0.046 (sign-off's hold)
     - --
     - 0 (sign-off)
     - 1,066,870
   * - `closure`_ trial T3
     - 46648bd (trial scripts)
     - ``acq_top``
     - one ECO pass with the scaled estimate and run 8's legalization on run 7's routed database, routed clean; extracted
     - -1.548 (flow)
     - -41.88
     - -2.021 / -1.601 (flow)
     - --
     - 0 (router)
     - 5,753,500
   * - `closure`_ run 10
     - 6bfc724
     - ``acq_top``
     - ``buf_8`` leaves from the floorplan: detailed routing 3 h 12 min, first ECO pass extracted; stopped at the second pass
     - -0.023 (flow)
     - -0.023
     - +0.020 / -0.021 (flow)
     - 0
     - 0 (router)
     - 5,753,500
   * - `closure`_ diode trial
     - 9f00886 (A, B: trial settings)
     - ``acq_top``
     - global routing without the diodes at the partition pins (A), tree stage without inner ``buf_16`` (B), the partition's own input diodes from the floorplan (C)
     - -0.438 (A), -3.168 tree stage (B), -0.531 (C)
     - -3.89 (A), -3.95 (C)
     - +0.016 / -0.070 (A), -0.072 / -0.110 (C)
     - 0
     - --
     - 5,753,500
   * - `closure`_ run 11
     - 9f00886
     - ``acq_corr``
     - the partition with its input diodes, whole sign-off (runs/signoff_acq_corr_run11.txt), OPEN: mutants
     - +0.845
     - 0
     - +0.049 (sign-off's hold)
     - --
     - 0 (sign-off)
     - 1,066,870
   * - `closure`_ run 11
     - 9f00886
     - ``acq_top``
     - whole top on those views to GDS, sign-off (runs/signoff_acq_top_run11.txt): detailed routing 24 min; FAIL on two stale pending rows, open: hold in mode shift, mutants, levels
     - +0.115
     - 0
     - +0.194 / -0.008 (shift, fast)
     - 0
     - 0 (sign-off)
     - 5,753,495
   * - `closure`_ run 12
     - 4cacb67
     - ``acq_top``
     - run 11 with a third ECO pass in mode shift, to GDS, sign-off (runs/signoff_acq_top_run12.txt): OPEN, mutants and levels
     - +0.115
     - 0
     - +0.201 / +0.042
     - 0
     - 0 (sign-off)
     - 5,753,495
   * - `closure`_ run 13, release 1.0
     - cbfbc8c
     - ``acq_corr``
     - release run: make signoff SIGNOFF_FLAGS=--record from a clean checkout, 3 h 6 min in all; sign-off (runs/signoff_acq_corr_release.txt): OPEN, mutants (23 of 30, control 12 of 20); databases identical to run 11's
     - +0.845
     - 0
     - +0.049 (sign-off's hold)
     - --
     - 0 (sign-off)
     - 1,066,870
   * - `closure`_ run 13, release 1.0
     - cbfbc8c
     - ``acq_top``
     - the same release run; sign-off (runs/signoff_acq_top_release.txt): OPEN, mutants and levels; own reports (runs/own_reports_release.txt) fail on core_clk skew alone; databases identical to run 12's
     - +0.115
     - 0
     - +0.201 / +0.042
     - 0
     - 0 (sign-off)
     - 5,753,495
   * - `closure`_ run 14
     - trial
     - ``acq_top``
     - run 12's routed database, ECO leaf delays under a ceiling taken once; stopped in the third pass, the second pass's database read by a scratch session: one leaf 3.51 ns late
     - +0.115 (flow)
     - 0
     - +0.090 / +0.004 (flow)
     - --
     - --
     - 5,753,495
   * - `closure`_ run 15
     - cfc59d2
     - ``acq_top``
     - trial from run 12's routed database: each leaf delayed once, under the tree's ceiling; sign-off (runs/signoff_acq_top_run15.txt): OPEN, mutants and levels, DRC and LVS clean; own clock report: skew over the chip 0.696 ns, partitions' 0.300 ns still over their share (runs/own_reports_run15.txt)
     - +0.039
     - 0
     - +0.197 / +0.042
     - --
     - --
     - 5,753,495
   * - `closure`_ run 16
     - e5fd788
     - ``acq_corr``
     - make signoff from a clean checkout: the tree on Metal4's clock wire model, a diode beside each input gate; sign-off (runs/signoff_acq_corr_run16.txt): OPEN, mutants (24 of 30, control 12 of 20); routed sinks spread 0.146 ns
     - +0.807
     - 0
     - +0.052 (sign-off's hold)
     - --
     - 0 (sign-off)
     - 1,066,870
   * - `closure`_ run 16
     - e5fd788
     - ``acq_top``
     - the same run; the second ECO pass left -0.099 ns at the flow's reading, sign-off read +0.055 ns (runs/signoff_acq_top_run16.txt): OPEN, mutants and levels; own clock report: skew over the chip 0.885 ns, top's match 0.286 ns
     - +0.055
     - 0
     - +0.178 / +0.039
     - 0
     - 0 (sign-off)
     - 5,753,495
   * - `closure`_ run 17
     - 609c376
     - ``acq_top``
     - trial from run 16's first ECO pass: second pass repairs setup to 0.2 ns; sign-off (runs/signoff_acq_top_run17.txt): OPEN, mutants and levels; own reports fail core_clk skew over the chip (0.876 ns) and the top's match (0.278 ns) alone (runs/own_reports_run17.txt)
     - +0.209
     - 0
     - +0.179 / +0.041
     - 0
     - 0 (sign-off)
     - 5,753,495
   * - `closure`_ run 18
     - 19922af
     - ``acq_corr``
     - make signoff SIGNOFF_FLAGS=--record from a clean checkout; the partition's stages are those of run 16 (identical databases); sign-off (runs/signoff_acq_corr_run18.txt): OPEN, mutants (23 of 30, control 12 of 20: two survivors that run 16 proved equivalent were not settled within the time limit)
     - +0.807
     - 0
     - +0.052 (sign-off's hold)
     - --
     - 0 (sign-off)
     - 1,066,870
   * - `closure`_ run 18
     - 19922af
     - ``acq_top``
     - the same run: far and early core clock registers to a near leaf of their gate, a buffer ahead of the early gated tree; sign-off (runs/signoff_acq_top_run18.txt): OPEN, mutants and levels; every own report and the scan shift pass (runs/own_reports_run18.txt): skew over the chip 0.556 ns, top's match 0.111 ns
     - +0.170
     - 0
     - +0.167 / +0.043
     - 0
     - 0 (sign-off)
     - 5,753,495
   * - `closure`_ run 19
     - 94c5148
     - ``acq_corr``
     - the repaired RTL (chip stream word register, code reads that wait for a fetch): make signoff SIGNOFF_FLAGS=--record from a clean checkout of 6ab9584, the sign-off run again at 94c5148 (runs/signoff_acq_corr_run19.txt): OPEN, mutants (21 of 30, control 13 of 20)
     - +0.913
     - 0
     - +0.055 (sign-off's hold)
     - --
     - 0 (sign-off)
     - 1,077,817
   * - `closure`_ run 19
     - 94c5148
     - ``acq_top``
     - the same run: receiver flush only after rx_fclk stops, receiver reset ends the burst, LOAD with capture disabled ends; sign-off (runs/signoff_acq_top_run19.txt): FAIL on goals (die area 5,915,906 um2, at most 5,866,000), OPEN on mutants and levels; every own report and the scan shift pass (runs/own_reports_run19.txt)
     - +0.167
     - 0
     - +0.141 / +0.041
     - 0
     - 0 (sign-off)
     - 5,803,678

   * - `closure`_ run 20 (trial)
     - 94c5148 with the partition's band setting at 410 um (not landed)
     - ``acq_top``
     - the partition one row taller so that the top's die is 5,842,455 um2; the partition routed (flow: setup +0.875 ns, hold +0.050 ns); the top stopped in detailed placement, 65 cells not placed in its 385.56 um band (DPL-0036)
     - --
     - --
     - --
     - --
     - --
     - 5,842,455 (die)

   * - `closure`_ run 21 (trial)
     - 94c5148 with the band setting at 410 um and a one-row keep-out along the partitions' edges (not landed)
     - ``acq_top``
     - the top on run 20's partition, to global routing: every cell placed (row utilization 65.6%), but global routing needed 12% more wire than run 19 and read setup -2.110 ns with 145 slew misses; stopped
     - -2.110 (global route)
     - -29.88
     - -0.090 (fast, global route)
     - 0
     - --
     - 5,842,455 (die)

   * - `closure`_ run 22
     - 38458e8
     - ``acq_corr``
     - the top's channel at 27.84 um and margins at 3.84 um, the partition's shape unchanged: make signoff SIGNOFF_FLAGS=--record from a clean checkout (runs/signoff_acq_corr_run22.txt): OPEN, mutants (21 of 30, control 13 of 20)
     - +0.913
     - 0
     - +0.055 (sign-off's hold)
     - --
     - 0 (sign-off)
     - 1,077,817
   * - `closure`_ run 22
     - 38458e8, the top's sign-off again at 14d98ac
     - ``acq_top``
     - the same run: die 3,425.28 x 1,712.34 um (5,865,244 um2) with run 19's band of 404.46 um; sign-off FAIL only on the outline's pending row, which the layout no longer needs, then with the row removed OPEN on mutants and levels (runs/signoff_acq_top_run22.txt); every own report and the scan shift pass (runs/own_reports_run22.txt)
     - +0.241
     - 0
     - +0.192 / +0.041
     - 0
     - 0 (sign-off)
     - 5,800,419

   * - `closure`_ run 23
     - aa99186
     - ``acq_corr``
     - a diode under each SRAM input that no tie cell drives (186): make signoff SIGNOFF_FLAGS=--record from a clean checkout (runs/signoff_acq_corr_run23.txt): OPEN, mutants (21 of 30, control 13 of 20); stricter antenna reading: no gate above the limit
     - +0.914
     - 0
     - +0.201 / +0.050 (sign-off's hold)
     - --
     - 0 (sign-off)
     - 1,077,817
   * - `closure`_ run 23
     - aa99186
     - ``acq_top``
     - the same run, with 270 diodes under the top's SRAM inputs: OPEN on mutants and levels (runs/signoff_acq_top_run23.txt); every own report, the scan shift and the stricter antenna reading (no gate above the limit) pass (runs/own_reports_run23.txt)
     - +0.256
     - 0
     - +0.112 / +0.040
     - 0
     - 0 (sign-off)
     - 5,800,419

.. _lanes: lanes.rst
.. _route: route.rst
.. _placement: placement.rst
.. _closure: closure.rst
