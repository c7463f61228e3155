# Liparite-ACQ

Liparite-ACQ is the burst-mode multi-user CDMA acquisition engine of a
ground-station TT&C baseband chip, in IHP SG13G2 at a 120 MHz core clock.
It captures 2,048-sample windows of 25 Msps complex samples from a
forwarded-clock DDR sample port, searches them for up to 16 user codes over
code phase and Doppler, reports detections on a 32-bit result stream and
cancels each detected user from the window so that weaker users appear in
the next search. The top level `acq_top` holds the receiver, capture and
residual banks, sequencer, cancellation unit and command decoder, six SRAM
macros, and four copies of the hardened correlator partition `acq_corr`
(nine code-phase lanes, a code memory and an energy memory each).

![acq_top after routing, with the four partitions and six SRAMs (run 22, drawn by scripts/layout_picture.py as `make picture` draws it)](runs/acq_top_routed.png)

![acq_corr after routing and fill (run 22)](runs/acq_corr_routed.png)

The design is **not signed off**. The current design's whole run is run
22 (runs/closure.rst), on the RTL with the repairs of commits 67a6e14 and
4241af5 (RTL freeze, below) and the top's channel and margins of commit
38458e8: one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout
of commit 38458e8 with an empty build folder, 3 hours 22 minutes.
`acq_corr` ends SIGNOFF OPEN on its mutant bars
(runs/signoff_acq_corr_run22.txt). The top's sign-off in that run ended
FAIL on one item, since signoff/pending still held a row for the outline
goal, which the layout now meets. Commit 14d98ac removed the row, and the
top's sign-off, run again with `--record` on the same layout, ends SIGNOFF
OPEN on its mutant bar and `levels` (runs/signoff_acq_top_run22.txt).
Every timing, electrical, clock, DRC, LVS, grid, IR and goal check of the
sign-off passes at both levels, and every own report and the scan shift
simulation pass (runs/own_reports_run22.txt). The figures below are run
22's, and runs/signoff.csv holds the figures that the partition's
sign-off and the top's second sign-off wrote with `--record`.

Run 19 (commit 6ab9584, sign-off at 94c5148) laid out the repaired RTL
with the first channel and margins, and its die of 5,915,906 um2 missed
the outline frozen at RTL freeze (runs/signoff_acq_top_run19.txt). Two
trials with a lower band, runs 20 and 21, did not hold the top's cells or
its wiring (runs/closure.rst).

Run 18 (commit 19922af, 3 hours 48 minutes) was the last whole run of the
frozen RTL, and met the outline; both levels ended OPEN on it
(runs/signoff_acq_top_run18.txt, runs/signoff_acq_corr_run18.txt,
runs/own_reports_run18.txt).

Release 1.0 (git tag `v1.0`) is run 13, one `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit cbfbc8c. It ended
OPEN on the same items, but its own clock report failed the `core_clk`
skew: 1.043 ns over the chip (limit 0.8 ns), 0.300 ns inside each
partition (share 0.2 ns) and the top's own sinks 0.358 ns outside the
partitions' range (share 0.25 ns) (runs/own_reports_release.txt). Run 18
is not tagged.

From the release to run 18, five flow changes (runs/closure.rst, runs 15
to 18):

- the first ECO pass at the top delays a leaf only below the latest
  register as the tree left it, once, where one buffer's delay fits
  (commit cfc59d2);
- the partition's clock tree is built and balanced on Metal4's wire
  resistance and capacitance instead of the platform's clock wire model,
  which read the long gated branches 0.09 to 0.15 ns later than the plain
  leaves against the extraction (commit ca61c16): the skew inside each
  partition fell from 0.300 to 0.146 ns;
- each gate that a partition input reaches gets an antenna diode beside
  it, not only the pin (commit e5fd788);
- the top's second ECO pass repairs setup to 0.2 ns, since rerouting moved
  paths by 0.155 ns (commit 609c376);
- at the top's tree stage, a core clock register that the tree builder
  hung on a leaf more than 150 um away, or on an early inner branch, moves
  to a near leaf of its gate, and a gated tree that comes early gets a
  buffer ahead of its gate (commit 19922af). In run 16 twelve fill clock
  registers hung on two leaves a millimetre away and were the chip's
  latest sinks: the skew over the chip was 0.885 ns and the top's match
  0.286 ns; in run 18 they are 0.556 ns and 0.111 ns.

What changed from run 8 to the release (runs/closure.rst, diode trial and
runs 10 to 13):

- The partition protects its own inputs with a diode each, and the top
  puts diodes only beside its own gates that a partition drives (commit
  9f00886). Before, the top put 1,456 diodes beside the partition pins, all
  in the centre corridor where the four partitions' pins meet, which took
  7.9% of its rows. With them gone the corridor is 70.6% full after global
  routing instead of 75.0%, the top's detailed routing took 24 minutes
  instead of 3 hours 12 minutes, and the first ECO pass 48 minutes instead
  of 1 hour 41 minutes.
- The top leaves the antenna rounds after detailed routing to its first
  ECO pass, which repairs antennas after its own routing anyway.
- On that layout the two ECO passes left no new cell far from its net in
  a way that sign-off could see: setup (+0.115 ns), clock pin slew
  (106.7 ps) and capacitance (255 fF largest) pass, the three misses of
  run 8.
- A third ECO pass repairs hold in mode shift (commit 4cacb67): run 11
  missed it by 0.008 ns on two receiver FIFO read paths, which cross clocks
  in mode func, where the first two passes time the top.

An own run of a stricter copy of the kit's antenna deck, which 'signoff
help closing' gives and sign-off does not run, flagged gates behind 26
partition inputs in run 11's GDS, the release's layout (16 above a ratio
of 220, up to 453), against 72 in run 8's (runs/closure.rst, run 11), and
gates at 6 places in runs 16 and 17 (2 inside a partition at 225, 4 at
the top at 201 to 204; that help lets a ratio up to 220 stand), after the
partition's diodes beside its input gates. Run 18's GDS reads the same:
6 places, 2 inside u_corr2 at 225 and 4 at the top at 200 to 201. Run
19's GDS (own run, 17:50 to 18:08) flags 8 gates at 4 places: one inside
the partition at 239, and three at the top at 201, 219 and 249. Run 22's
GDS (own run, 22:38 to 22:58) flags one place, 2 gate shapes inside the
partition at 239 without a diode, and none in the top's own layout. The
deck's report gives a place inside the partition in the partition's own
cell, so each such place stands in all four copies; the records of runs 18
and 19 read them as cells of u_corr2 alone, which was wrong. It is not a
project check and is listed here as a known weakness.

## Targets

Figures from run 22 (layout, the partition's sign-off, the own reports
and the scan shift from a clean checkout of commit 38458e8, the top's
sign-off run again at commit 14d98ac): both levels' sign-off with
`--record` (runs/signoff_acq_corr_run22.txt,
runs/signoff_acq_top_run22.txt; runs/signoff.csv holds their figures),
the own reports and the scan shift simulation (runs/own_reports_run22.txt).
Figures of the top rest on the partition's Liberty abstract, and the power
and IR drop on the typical corner: both are estimates in that respect.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 8.333 ns | `acq_corr` setup +0.913 ns, hold +0.055 ns; `acq_top` setup +0.241 ns (func, slow), +0.565 ns (shift, slow), hold +0.033 ns (fast) | sign-off |
| flat timing over both levels | setup and hold at least 0 | setup +0.241 ns func, +0.402 ns shift; hold +0.192 ns slow, +0.041 ns fast, in both modes | own report |
| search pass | at most 2,080 cycles | 2,066.7 cycles (`FIGURE search_pass_cycles`) | bench `test=workload` |
| cancellation pass | at most 2,080 cycles | 2,056 cycles (`FIGURE cancel_pass_cycles`) | bench `test=workload` |
| decision path | at most 18 cycles | 12 cycles; an assertion holds 18 in every bench run | bench, every run |
| cells per partition | about 17,000 (`LANES` 8 to 14) | 16,976 at `LANES = 9` | sign-off, `acq_corr` |
| top's own cells | ceiling 28,000 | 25,153 at synthesis | sign-off, `acq_top` |
| partition utilization | 52% within two points, routed | 53.6% | own floorplan report |
| outline | 2:1, at most 5,866,000 um2 (frozen) | 3,425.28 x 1,712.34 um (2.0004), 5,865,244 um2 | own floorplan report, sign-off goals |
| channels between partitions | at most 30 um | 27.84 um | own floorplan report |
| `core_clk` insertion | 5.1 ns, slow with derate | 3.23 to 3.27 ns (partitions), 3.14 ns (top's own sinks) | own clock report |
| `core_clk` skew | 0.8 ns, slow with derate | 0.634 ns over the chip; 0.196 to 0.197 ns inside each partition (share 0.2 ns); pin to partition pin 1.310 to 1.337 ns (share 1.4 ns); top's own sinks 0.197 ns outside the partitions' range (share 0.25 ns) | own clock report |
| `core_clk` port registers | port skew 0.5 ns | 0.132 ns | sign-off |
| clock pin slew | 150 ps, typical corner | 88.3 ps | sign-off |
| `rx_fclk` skew | 0.5 ns | 0.156 ns | own clock report |
| per-lane capture budget | within 0.6 ns either way | all 20 lane and edge figures within, at both corners (-0.056 to +0.331 ns slow, -0.040 to +0.124 ns fast) | own capture report |
| static IR drop | 1.0% partition, 1.5% top, 2.5% per rail | partition 0.089% / 0.080%, top 0.240% / 0.251%, sums 0.329% / 0.332% (VDD / VSS) | sign-off, own sum |
| DRC, LVS, grid, electrical | clean | clean at both levels | sign-off |
| power, bench workload | -- | 127.1 mW (top, each partition counted at 23.73 mW) | sign-off |
| scan | every chain shifts in mode `shift` | partition 2 chains (1,288 and 1,289 flops) and top 8 chains (1,769 to 1,771 flops, resets released and asserted) pass on the routed netlists | `make scan-shift` |
| coverage | 90% of lines and branches | top 99.57% lines, 97.21% branches; partition 100% and 96.57% | sign-off |
| mutants | 85% (control 70%) | `acq_top` 24 of 30, control 15 of 20; `acq_corr` 21 of 30, control 13 of 20 (as in run 19; 23 of 30 and 12 of 20 on the frozen RTL in run 18) | sign-off |
| sign-off | SIGNOFF PASS at both levels | `acq_corr` OPEN (mutants); `acq_top` OPEN (mutants, levels) | sign-off |

## What is closed and what is open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review
table (doc/design_review.rst), the bit-accurate reference model and its
generated cases, the full RTL of both levels, the self-checking bench
(passing from random and all-ones register starts as well), the four-state
reset simulation, constraints for `func` and `shift` at both levels, and
the flow from RTL to GDS at both levels: scan stitching with lockup and
synchronizer rules, clock trees with gate hoisting, wide-net splitting and
partition leaf balancing, the power grid, routing, routed ECO passes (two
in mode func, and at the top a third in mode shift), antenna repair, fill
and streaming, and the hand-off views (`make views`). In run 22 every
layout, timing, electrical, clock, logic and goal check of the sign-off
passes at both levels, and every own report passes: flat timing, the
`core_clk` and `rx_fclk` clock report, per-lane capture, SRAM read,
floorplan, IR sum and the scan shift simulation.

Open, each with a row in signoff/pending or a line in runs/closure.rst:

- the mutant bars of both levels (`acq_top` 24 of 30; `acq_corr` 21 of
  30 and 13 of 20 in control logic on the repaired RTL in runs 19 and 22,
  23 of 30 in the release run and in run 18, and 24 in runs 11 and 16),
  after three added tests each, and the top's `levels` check, which waits
  for the partition's PASS;
- the stricter antenna reading (above), not a sign-off check.

## RTL freeze

The RTL is frozen at commit 46ff8fb. From there on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit. One
change followed: commit df977ea, a carry-select oscillator step in the
cancellation unit, for a -2.10 ns setup path in the top's tree-stage report
(same function, doc/plan.rst, RTL freeze). A second, commit adfc56a, makes
the sequencer's four-way selection compare all six pairs side by side, for
the -0.409 ns winner path of the chain trial (same function, proved by a
Yosys equivalence run, doc/plan.rst). A third, commit 5b42306, writes the
six comparisons as trees of (greater, equal) pairs, for the -1.70 ns winner
path of run 6's routed trial (same function, proved by
scripts/equiv_rtl.sh, doc/plan.rst).

Two repairs followed, each for tests that failed on the frozen design's
behaviour at its ports (commit messages give the findings):

- commit 67a6e14, the partition: the chip stream keeps its fetched code
  word in a register, and the peak report's two code reads wait for a cycle
  without a code fetch, so that a new sweep's first pass may start at the
  earliest cycle that the partition timing allows (the partition's unit
  bench, `make corr-unit`, runs two sweeps 0 to 30 cycles apart);
- commit 4241af5, the top: the receiver flush is pulsed only once the core
  has seen `rx_fclk` stopped for 8 core cycles, through a new clock toggle
  and its two-stage synchronizer, so no sample framed while the clock runs
  is lost and the flush's asynchronous clear never meets a running
  receiver; a receiver reset ends the burst; and a `LOAD` with capture
  disabled and no full bank ends at once (bench runs `bursts`, `resets` and
  `collisions`, which hold the new tests, and the single runs
  `+test=frame_gaps`, `reset_in_burst`, `held_sample` and `load_idle`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also uses OpenROAD-flow-scripts
(synthesis), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout's Python
module and Python 3 with NumPy, with the IHP SG13G2 kit under `$PDK_ROOT`.

## Tests

The test command, which `.ci/run` calls:

    make test

It checks that the committed cases are what `model/gen_cases.py` gives,
runs the model's self-checks, the unit benches, the four-state reset check
and its self-test, `signoff run --only lock,design,bench,coverage,mutants`
on both levels, the flow of `acq_corr` through detailed placement, the
floorplan check with its fault target, the scan shift simulation of the
stitched partition with its fault target, and `signoff run --early` on both
levels (the top on the placed partition's views).

`make signoff`, outside CI, builds both levels to GDS from a clean
checkout, runs `signoff run` on `acq_corr` while the top is built and then
on `acq_top` (`SIGNOFF_FLAGS=--record` records both in runs/signoff.csv),
and then
the project's own reports (`make own-reports`: flat timing across the
hierarchy in both modes and corners, `core_clk` insertion and skew per
instance, `rx_fclk` skew, the per-lane capture report, the slack of every
SRAM read, utilization, channels, pin sides and layers, the static IR drop
of both levels per rail, each with a fault target) and the scan shift
simulation of every chain at both levels
(`make scan-shift`). The checks that `signoff` makes are its own; the
project's reports measure only what it does not.

`make views` copies the hand-off views of both levels into build/handoff:
GDS, LEF, Liberty at the slow, typical and fast corners (mode `func`, from
the routed design and its parasitics, one session a corner), the netlist,
SPEF for each corner and the SDC of both modes, with a manifest.
