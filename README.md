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

![acq_top after routing, with the four partitions and six SRAMs (run 23, drawn by scripts/layout_picture.py as `make picture` draws it)](runs/acq_top_routed.png)

![acq_corr after routing and fill (run 23)](runs/acq_corr_routed.png)

The design is **not signed off**. The current design's whole run is run
23 (runs/closure.rst), on the RTL with the repairs of commits 67a6e14 and
4241af5 (RTL freeze, below), the top's channel and margins of commit
38458e8 and the diodes under the SRAM inputs of commit 02dfd7e: one `make
signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit aa99186
with an empty build folder, 2 hours 4 minutes. `acq_corr` ends SIGNOFF
OPEN on its mutant bars (runs/signoff_acq_corr_run23.txt), and `acq_top`
SIGNOFF OPEN on its mutant bar and `levels`
(runs/signoff_acq_top_run23.txt). Every timing, electrical, clock, DRC,
LVS, grid, IR and goal check of the sign-off passes at both levels, and
every own report, the scan shift simulation and the stricter antenna
reading of both levels' GDS pass (runs/own_reports_run23.txt). The
figures below are run 23's, and runs/signoff.csv holds the figures that
both sign-off runs wrote with `--record`.

Earlier whole runs, and the flow changes between them, are recorded in
runs/closure.rst and runs/runs.rst; doc/plan.rst (Back end as built)
describes the flow as it stands. Release 1.0 (git tag `v1.0`) is run 13,
one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
cbfbc8c. It ended OPEN on the same items, and its own clock report failed
the `core_clk` skew: 1.043 ns over the chip against 0.8 ns
(runs/own_reports_release.txt).

The project's own stricter antenna reading (`scripts/antenna_strict.py`,
`make antenna-strict`) runs a copy of the kit's antenna deck in which a
diode counts on a layer only where that layer's metal joins it to the gate.
The kit's own deck counts a diode that only a higher metal joins, and
sign-off's antenna check reads no gate across the partition's edge (its
note: 'not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of
acq_corr'). `make signoff` runs the reading on each level's GDS beside the
sign-off runs. A gate above a ratio of 220 fails it; one from 200 (the
deck's limit) to 220 is listed and stands, the allowance that 'signoff
help closing' gives for this reading; any via or other antenna rule item
fails it; `make test` runs it on six generated layouts (tests/cases/antenna), of
which three must fail. In run 23 it reads no gate above the limit in
either level's GDS (runs/own_reports_run23.txt). It is not a sign-off
check, and it reads the GDS only: a place it finds is given in its cell's
coordinates, not by net.

## Targets

Figures from run 23 (`make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit aa99186): both levels' sign-off with `--record`
(runs/signoff_acq_corr_run23.txt, runs/signoff_acq_top_run23.txt;
runs/signoff.csv holds their figures), the own reports, the stricter
antenna reading and the scan shift simulation (runs/own_reports_run23.txt).
Figures of the top rest on the partition's Liberty abstract, and the power
and IR drop on the typical corner: both are estimates in that respect.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 8.333 ns | `acq_corr` setup +0.914 ns, hold +0.050 ns; `acq_top` setup +0.256 ns (func, slow), +1.131 ns (shift, slow), hold +0.040 ns (fast) | sign-off |
| flat timing over both levels | setup and hold at least 0 | setup +0.256 ns func, +0.986 ns shift; hold +0.112 ns slow, +0.040 ns fast, in both modes | own report |
| search pass | at most 2,080 cycles | 2,066.7 cycles (`FIGURE search_pass_cycles`) | bench `test=workload` |
| cancellation pass | at most 2,080 cycles | 2,056 cycles (`FIGURE cancel_pass_cycles`) | bench `test=workload` |
| decision path | at most 18 cycles | 12 cycles; an assertion holds 18 in every bench run | bench, every run |
| cells per partition | about 17,000 (`LANES` 8 to 14) | 16,976 at `LANES = 9` | sign-off, `acq_corr` |
| top's own cells | ceiling 28,000 | 25,153 at synthesis | sign-off, `acq_top` |
| partition utilization | 52% within two points, routed | 53.6% | own floorplan report |
| outline | 2:1, at most 5,866,000 um2 (frozen) | 3,425.28 x 1,712.34 um (2.0004), 5,865,244 um2 | own floorplan report, sign-off goals |
| channels between partitions | at most 30 um | 27.84 um | own floorplan report |
| `core_clk` insertion | 5.1 ns, slow with derate | 3.23 to 3.25 ns (partitions), 3.14 ns (top's own sinks) | own clock report |
| `core_clk` skew | 0.8 ns, slow with derate | 0.688 ns over the chip; 0.192 ns inside each partition (share 0.2 ns); pin to partition pin 1.307 to 1.325 ns (share 1.4 ns); top's own sinks 0.201 ns outside the partitions' range (share 0.25 ns) | own clock report |
| `core_clk` port registers | port skew 0.5 ns | 0.137 ns | sign-off |
| clock pin slew | 150 ps, typical corner | 102.8 ps | sign-off |
| `rx_fclk` skew | 0.5 ns | 0.357 ns | own clock report |
| per-lane capture budget | within 0.6 ns either way | all 20 lane and edge figures within, at both corners (-0.203 to +0.317 ns slow, -0.092 to +0.115 ns fast) | own capture report |
| static IR drop | 1.0% partition, 1.5% top, 2.5% per rail | partition 0.089% / 0.081%, top 0.244% / 0.281%, sums 0.333% / 0.361% (VDD / VSS) | sign-off, own sum |
| DRC, LVS, grid, electrical | clean | clean at both levels | sign-off |
| power, bench workload | -- | 126.9 mW (top, each partition counted at 23.72 mW) | sign-off |
| scan | every chain shifts in mode `shift` | partition 2 chains (1,288 and 1,289 flops) and top 8 chains (1,769 to 1,771 flops, resets released and asserted) pass on the routed netlists | `make scan-shift` |
| coverage | 90% of lines and branches | top 99.57% lines, 97.21% branches; partition 100% and 96.57% | sign-off |
| mutants | 85% (control 70%) | `acq_top` 24 of 30, control 15 of 20; `acq_corr` 21 of 30, control 13 of 20 (as in runs 19 and 22; 23 of 30 and 12 of 20 on the frozen RTL in run 18) | sign-off |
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
and streaming, and the hand-off views (`make views`). In run 23 every
layout, timing, electrical, clock, logic and goal check of the sign-off
passes at both levels, and every own report passes: flat timing, the
`core_clk` and `rx_fclk` clock report, per-lane capture, SRAM read,
floorplan, IR sum, the stricter antenna reading of both levels' GDS and
the scan shift simulation.

Open, each with a row in signoff/pending or a line in runs/closure.rst:

- the mutant bars of both levels (`acq_top` 24 of 30; `acq_corr` 21 of
  30 and 13 of 20 in control logic on the repaired RTL in runs 19, 22 and 23,
  23 of 30 in the release run and in run 18, and 24 in runs 11 and 16),
  after three added tests each, and the top's `levels` check, which waits
  for the partition's PASS.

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
(synthesis), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout (batch
mode and its Python module) and Python 3 with NumPy, with the IHP SG13G2 kit under `$PDK_ROOT`.

## Tests

The test command, which `.ci/run` calls:

    make test

It checks that the committed cases are what `model/gen_cases.py` gives,
runs the model's self-checks, the unit benches, the four-state reset check
and its self-test, `signoff run --only lock,design,bench,coverage,mutants`
on both levels, the flow of `acq_corr` through detailed placement, the
floorplan check with its fault target, the scan shift simulation of the
stitched partition with its fault target, the stricter antenna reading on
six generated layouts (three must fail), and `signoff run --early` on both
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
(`make scan-shift`). The stricter antenna reading of each level's GDS
(`make antenna-corr`, `make antenna-top`) runs beside the sign-off runs. The checks that `signoff` makes are its own; the
project's reports measure only what it does not.

`make views` copies the hand-off views of both levels into build/handoff:
GDS, LEF, Liberty at the slow, typical and fast corners (mode `func`, from
the routed design and its parasitics, one session a corner), the netlist,
SPEF for each corner and the SDC of both modes, with a manifest.
