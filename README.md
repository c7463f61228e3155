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

![acq_top after routing, with the four partitions and six SRAMs](runs/acq_top_routed.png)

![acq_corr after routing and fill](runs/acq_corr_routed.png)

The design is **not signed off**. Both levels have been taken to GDS and
through a whole `signoff run`. `acq_corr` ends SIGNOFF OPEN: every check
passes but the mutant bars, which stand in signoff/pending. `acq_top` ended
SIGNOFF FAIL on its first whole run; the misses that remain are listed below
and in signoff/pending.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 8.333 ns | `acq_corr` setup +0.785 ns, hold +0.013 ns (sign-off); `acq_top` setup -1.272 ns on the cancellation NCO (`u_cancel/theta_a`), 274 endpoints, hold +0.002 ns | runs/signoff_acq_corr.txt, runs/signoff_acq_top_second.txt |
| search pass | at most 2,080 cycles | 2,066.7 cycles (`FIGURE search_pass_cycles`) | bench `test=workload` |
| cancellation pass | at most 2,080 cycles | 2,056 cycles (`FIGURE cancel_pass_cycles`) | bench `test=workload` |
| decision path | at most 18 cycles | 12 cycles; an assertion holds 18 in every bench run | bench, every run |
| cells per partition | about 17,000 (`LANES` 8 to 14) | 16,766 at `LANES = 9` | runs/lanes.rst |
| top's own cells | about 14,000 (ceiling 28,000) | 24,439 at synthesis | runs/signoff_acq_top_first.txt |
| partition utilization | 52% within two points, routed | 53.4% | runs/route.rst |
| outline | 2:1 | 3,425.28 x 1,712.34 um | runs/placement.rst |
| channels between partitions | at most 30 um | 29.76 um | runs/own_reports_first.txt |
| `core_clk` insertion | 5.1 ns, slow with derate | 3.30 ns (partitions), 3.38 ns (top's own sinks) | runs/own_reports_first.txt |
| `core_clk` skew | 0.8 ns, slow with derate | 0.828 ns over the chip, 0.503 ns inside each partition (share 0.2 ns) | runs/own_reports_first.txt |
| `rx_fclk` skew | 0.5 ns | 0.280 ns | runs/own_reports_first.txt |
| per-lane capture budget | within 0.6 ns either way | fast corner -0.21 to -0.37 ns; slow corner -0.51 to -0.84 ns, 13 of 20 figures outside | runs/own_reports_first.txt |
| static IR drop | 2.5% per rail (1.0% partition, 1.5% top) | partition passes its 1.0%; top check fails with the grid faults below | runs/signoff_*.txt |
| scan | every chain shifts in mode `shift` | partition 2 chains (1,260 and 1,261 flops) pass on the routed netlist; top 8 chains pass on the stitched netlist | `make scan-shift` |
| coverage | 90% of lines and branches | top 99.55% lines, 97.24% branches; partition 100% and 96.82% | CI |
| sign-off | SIGNOFF PASS at both levels | `acq_corr` OPEN (mutants); `acq_top` FAIL | runs/signoff_*.txt |

Figures of the partition come from its whole run on commit 331ca89's
tree; those of the top from its first whole run, whose layout came from the
flow at commit 56b719c. The own reports read both runs' netlists and
parasitics. The typical-corner figures of the own reports are not judged.

## What is closed and what is open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review
table (doc/design_review.rst), the bit-accurate reference model and its
generated cases, the full RTL of both levels, the self-checking bench with
its twelve runs (passing from random and all-ones register starts as well),
the four-state reset simulation, constraints for `func` and `shift` at both
levels, and the flow from RTL to GDS at both levels: scan stitching with
lockup and synchronizer rules, clock trees with the SRAMs on their output
registers' leaves, the receiver's capture branch and the partition padding,
routing, antenna repair, fill and streaming. The partition is clean in
every layout, timing and logic check of the sign-off.

Open at the top. Its first whole run (runs/signoff_acq_top_first.txt)
ended SIGNOFF FAIL. The flow was mended since (multiplexer orientation,
chain ends, capture cells' supplies, repair margins, shift-mode hold
exceptions, the merged Gray bit), and the rebuilt layout was run through
the checks that had failed, except DRC (runs/signoff_acq_top_second.txt).
Crossings and routing pass there; what stays open, each with a row in
signoff/pending:

- setup at the slow corner, -1.272 ns on 274 endpoints: the cancellation
  unit's NCO accumulator, a 16-bit ripple of small cells whose delay nearly
  doubles from placement to the tree stage as hold buffers crowd the centre
  corridor;
- the VSS grid is in pieces (fill cells at the band's west end, and the
  north partitions' VSS pins), so grid, ir and lvs fail on VSS;
- clock pin slew at the typical corner (235 ps) on 12 pins of the capture
  banks' gated clock, and capacitance up to 329.5 fF on three command
  decoder registers;
- DRC, last run on the first layout, where the receiver clock multiplexer
  stood against its row's orientation;
- the core clock's skew (0.828 ns) and the per-lane capture budget at the
  slow corner, from the own reports on the first run;
- the mutant bars of both levels and the top's `levels` check, which waits
  for the partition's PASS.

## RTL freeze

The RTL is frozen at commit 46ff8fb, its last change. From here on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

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
checkout, runs `signoff run` on `acq_corr` and then `acq_top`, and then
the project's own reports (`make own-reports`: flat timing across the
hierarchy in both modes and corners, `core_clk` insertion and skew per
instance, `rx_fclk` skew, the per-lane capture report, the slack of every
SRAM read, utilization, channels, pin sides and layers, each with a fault
target) and the scan shift simulation of every chain at both levels
(`make scan-shift`). The checks that `signoff` makes are its own; the
project's reports measure only what it does not.
