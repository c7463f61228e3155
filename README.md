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

![acq_top after detailed placement](runs/acq_top_placed.png)

The design is **not signed off**. Both levels are placed with timing met at
the slow corner; clock trees, routing, GDS and the whole sign-off run are
the next stage.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 8.333 ns | setup WNS +0.988 ns (`acq_corr`), +0.159 ns (`acq_top`, estimate on the partition's view), placed with ideal clocks | runs/placement.rst |
| search pass | at most 2,080 cycles | 2,066.7 cycles (`FIGURE search_pass_cycles`) | bench `test=workload` |
| cancellation pass | at most 2,080 cycles | 2,056 cycles (`FIGURE cancel_pass_cycles`) | bench `test=workload` |
| decision path | at most 18 cycles | 12 cycles; an assertion holds 18 in every bench run | bench, every run |
| cells per partition | about 17,000 (`LANES` 8 to 14) | 16,766 at `LANES = 9` | runs/lanes.rst |
| top's own cells | about 14,000 (ceiling 28,000) | 24,548 | runs/placement.rst |
| partition utilization | 52% within two points, routed | 50.3% at placement | runs/placement.rst |
| outline | 2:1 | 3,425.28 x 1,712.34 um | runs/placement.rst |
| channels between partitions | at most 30 um | 29.76 um | runs/placement.rst |
| `core_clk` insertion and skew | 5.1 ns, 0.8 ns | not built yet | |
| `rx_fclk` skew | 0.5 ns | not built yet | |
| per-lane capture budget | within 0.6 ns either way | not built yet | |
| static IR drop | 2.5% per rail (1.0% partition, 1.5% top) | not run yet | |
| sign-off | SIGNOFF PASS at both levels | lock, design and bench pass; mutants 24 of 30 (`acq_top`) and 25 of 30 with 12 of 20 in control (`acq_corr`), below the bars of 85% and 70% and listed in signoff/pending; the rest not run | CI |

The figures of the bench come from the cases generated at `LANES = 9`; the
placement figures from `make place-top` on the same commit. Figures of the
top rest on the partition's abstract and are estimates.

## What is closed and what is open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review
table (doc/design_review.rst), the bit-accurate reference model and its
generated cases, the full RTL of both levels, the self-checking bench with
its twelve runs, the four-state reset simulation, constraints for `func`
and `shift` at both levels, and the flow through detailed placement at both
levels with the floorplan and scan check.

Open: scan chain stitching and the scan shift simulation, clock trees,
routing, GDS, the partition's final views, the whole sign-off runs, flat
timing, the per-lane capture and clock insertion reports, coverage in CI
and RTL freeze. The top's power grid check fails on the placed top with
the partition views in, and the band's rows are 64% full at placement.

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
and its self-test, `signoff run --only lock,design,bench,mutants` on both
levels, the flow of `acq_corr` through detailed placement, the floorplan
and scan check with its fault target, and `signoff run --early` on both
levels. `make place-top` places the top, and `make signoff` runs the whole
sign-off, which is not run in CI.
