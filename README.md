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

![acq_top after routing, with the four partitions and six SRAMs (run 8 layout, drawn by scripts/layout_picture.py as `make picture` draws it)](runs/acq_top_routed.png)

![acq_corr after routing and fill](runs/acq_corr_routed.png)

The design is **not signed off**, and release 1.0 has not been made. Both
levels have been taken to GDS and through a whole `signoff run` each:
`acq_corr` ends SIGNOFF OPEN on its mutant bars alone (clean checkout of
commit 729f9b3); `acq_top` ends SIGNOFF FAIL on run 8's layout, with
capacitance on two nets failed and setup, clock slew, the mutant bar and
`levels` open (runs/signoff_acq_top_run8.txt). Every open item, and the
failed one, stands in signoff/pending.

A release run (`make signoff` from a clean checkout of commit 2432520)
signed `acq_corr` off OPEN on its mutants alone again
(runs/signoff_acq_corr_2432520.txt), but the rebuilt top routed with
-1.90 ns of setup, from a chain of 27 rebuffer cells that the tree stage's
repair had strung, and its ECO stage then stopped in legalization; the
release therefore did not happen (runs/closure.rst, release attempt). The
ECO stage now removes such chains (commit aabd18d): on that rebuilt top, a
trial of it read setup -0.409 ns on 28 endpoints, with hold, clocks (port
skew and clock slew), electrical, grid and IR passing in a sign-off run
that was still partial when recorded
(runs/signoff_acq_top_chain_trial_partial.txt).

Run 6 (runs/closure.rst) took two causes of that trial's misses out: the
sequencer compares all six pairs of energies side by side (commit
adfc56a), and the top's global routing no longer withholds tracks on the
top metals (commit 980ac95 keeps 0.1 on Metal4 and Metal5 only). A trial
of it routed clean but read setup -1.704 ns before the ECO stage (flow
figure), 4.2 ns of the worst path in a 42-bit comparison ripple, and the
ECO's leaf delays then failed legalization.

Run 7 (runs/closure.rst) builds each comparison as a six-level tree
(commit 5b42306, proved equal by scripts/equiv_rtl.sh, bench unchanged),
puts the ECO's leaf delay buffers into free row stretches (commit
41f261b), and gives the tree stage a fallback padding and the removal of
rebuffer chains (commit 9e50ab8). Its figures, all the flow's: tree stage
-0.262 ns, global routing -0.676 ns with no overflow, detailed routing
clean in 2 h 54 min, and setup -0.773 ns (TNS -10.3 ns) with hold -0.000 ns
at the fast corner before the ECO stage. That ECO's locked legalization
failed on six cells; the stage now legalizes again with the routed cells
free when that happens (commit 5bf9802). With that, run 7 went to GDS
(flow of commit 729f9b3) and through sign-off: the first ECO pass left
setup at -0.062 ns (flow figure), but the second pass's repair timed its
new nets by wire-load models and inserted a `buf_1` on a 796 um net, and
moved three leaf delay buffers 263 to 300 um to their loads, so sign-off
reads setup -1.202 ns, hold -0.144 ns and a typical clock slew of 174 ps
(runs/closure.rst, run 7). A release attempt from a clean checkout of
729f9b3 built byte-equal databases to run 7's up to the first ECO pass
and was stopped in the second; a whole run at this flow takes about 7
hours.

Run 8 (runs/closure.rst) changed only the top's second ECO pass (commit
47b7510): it keeps the first pass's leaf delays in place and times new
nets by placement. On run 7's first-pass database it gives sign-off setup
-0.749 ns (TNS -6.54 ns on 23 endpoints), hold +0.036 ns and a typical
clock slew of 162 ps on 7 pins, but two nets fail the 300 fF capacitance
limit (367 and 313 fF): the pass's hold repair put a delay cell on each
193 to 243 um from the net's driver, since the centre corridor's rows have
no room nearer. The setup miss comes from the placement estimate reading
the path's routed nets 25 to 45% short; the second pass now scales its
estimate by the ratio it measures against the extraction (commit
89b80e9), which has been judged on its repair alone, not yet routed.

## Targets

Figures from one sign-off run of each level and the project's own
reports on them: `acq_corr` from the release attempt's whole run from a
clean checkout of commit 729f9b3 (runs/signoff_acq_corr_729f9b3.txt);
`acq_top` from run 8's layout, built in the working build by the flow of
commit 47b7510 (run 7's databases of commit 729f9b3 up to the first ECO
pass, byte-equal to a clean checkout's, then the top's second pass of
47b7510) and signed off with `--record` (runs/signoff_acq_top_run8.txt,
whose rows in runs/signoff.csv are the top's); own reports in
runs/own_reports_run8.txt.
This is not yet the one whole run from a clean checkout that the release
needs. Figures of the top rest on the partition's Liberty abstract, and the
power and IR drop on the typical corner: both are estimates in that
respect.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 8.333 ns | `acq_corr` setup +0.846 ns, hold +0.046 ns; `acq_top` setup -0.749 ns on 23 endpoints (`energy_shift` into the sequencer's thresholds), TNS -6.54 ns, hold +0.036 ns | sign-off |
| flat timing over both levels | setup and hold at least 0 | setup -0.748 ns; hold +0.101 ns slow, +0.038 ns fast; shift setup +0.281 ns | own report |
| search pass | at most 2,080 cycles | 2,066.7 cycles (`FIGURE search_pass_cycles`) | bench `test=workload` |
| cancellation pass | at most 2,080 cycles | 2,056 cycles (`FIGURE cancel_pass_cycles`) | bench `test=workload` |
| decision path | at most 18 cycles | 12 cycles; an assertion holds 18 in every bench run | bench, every run |
| cells per partition | about 17,000 (`LANES` 8 to 14) | 16,766 at `LANES = 9` | sign-off, `acq_corr` |
| top's own cells | ceiling 28,000 | 25,662 at synthesis | sign-off, `acq_top` |
| partition utilization | 52% within two points, routed | 53.6% | own floorplan report |
| outline | 2:1 | 3,425.28 x 1,712.34 um (2.0004) | own floorplan report |
| channels between partitions | at most 30 um | 29.76 um | own floorplan report |
| `core_clk` insertion | 5.1 ns, slow with derate | 3.39 to 3.40 ns (partitions), 3.90 ns (top's own sinks) | own clock report |
| `core_clk` skew | 0.8 ns, slow with derate | 1.207 ns over the chip; 0.302 ns inside each partition (share 0.2 ns); pin to partition pin 1.518 to 1.530 ns (share 1.4 ns) | own clock report |
| `core_clk` port registers | port skew 0.5 ns | within (sign-off's clocks check passes it) | sign-off |
| clock pin slew | 150 ps, typical corner | 162 ps on 7 of 3,848 pins (loads of one leaf delay buffer about 300 um from them) | sign-off |
| `rx_fclk` skew | 0.5 ns | 0.245 ns | own clock report |
| per-lane capture budget | within 0.6 ns either way | all 20 lane and edge figures within, at both corners (+0.003 to +0.535 ns slow, -0.024 to +0.185 ns fast) | own capture report |
| static IR drop | 1.0% partition, 1.5% top, 2.5% per rail | partition 0.073% / 0.089%, top 0.232% / 0.243%, sums 0.305% / 0.332% (VDD / VSS) | sign-off, own sum |
| DRC, LVS, grid, electrical | clean | DRC, LVS and grid clean at both levels; electrical clean in the partition, at the top 367.2 and 312.7 fF on two nets (limit 300 fF) | sign-off |
| power, bench workload | -- | 129.4 mW (top, each partition counted at 22.8 mW) | sign-off |
| scan | every chain shifts in mode `shift` | partition 2 chains (1,260 and 1,261 flops) and top 8 chains (1,740 to 1,742 flops, resets released and asserted) pass on the routed netlists | `make scan-shift` |
| coverage | 90% of lines and branches | top 99.55% lines, 97.24% branches; partition 100% and 96.82% | CI |
| mutants | 85% (control 70%) | `acq_top` 24 of 30, control 17 of 20; `acq_corr` 23 of 30, control 12 of 20 | sign-off |
| sign-off | SIGNOFF PASS at both levels | `acq_corr` OPEN (mutants); `acq_top` FAIL | sign-off |

## What is closed and what is open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review
table (doc/design_review.rst), the bit-accurate reference model and its
generated cases, the full RTL of both levels, the self-checking bench
(passing from random and all-ones register starts as well), the four-state
reset simulation, constraints for `func` and `shift` at both levels, and
the flow from RTL to GDS at both levels: scan stitching with lockup and
synchronizer rules, clock trees with gate hoisting, wide-net splitting and
partition leaf balancing, the power grid, routing, two passes of a routed
ECO stage, antenna repair, fill and streaming. The partition is clean in
every layout, timing and logic check of the sign-off. The top's power grid,
IR drop, LVS and DRC checks are clean, its hold passes, and its per-lane capture
budget, `rx_fclk` skew, SRAM reads and floorplan pass the own reports.

Open, each with a row in signoff/pending or a line in runs/closure.rst:

- setup at the top, -0.749 ns on 23 endpoints, from the second ECO pass's
  repair, whose placement estimate read the worst path's nets 25 to 45%
  short (run 8); the estimate is now scaled by a measured ratio, not yet
  routed;
- capacitance at the top, 367.2 and 312.7 fF on two nets (limit 300 fF),
  from hold delay cells that the locked legalization moved 193 to 243 um
  away in the full centre corridor (run 8); a legalization that kept them
  within 20 um by moving neighbours left the pass's routing unconverged
  (run 9, stopped) and was taken out again: the corridor has no room near
  them;
- clock slew at the typical corner (162 ps on 7 pins), the loads of one of
  the first ECO pass's leaf delays, which found room only about 300 um
  from them;
- the mutant bars of both levels, after three added tests each, and the
  top's `levels` check, which waits for the partition's PASS;
- in the own reports: the `core_clk` skew over the chip (1.207 ns) and its
  shares, and flat timing, which equals sign-off's;
- the release: a whole `make signoff` takes about 9 hours at this flow,
  most of it in detailed routing and the two ECO passes' routing, and did
  not fit a session.

Run 9 (runs/closure.rst) routed the second pass with a legalization that
kept new cells within 20 um by moving neighbours (commit 46648bd); its
routing did not converge (15,493 violations after seven iterations) and
was stopped, and that legalization is taken out again (commit 6bfc724).
Trial T2 and T3 ran one ECO pass with the scaled estimate on run 7's routed
database: every way of keeping new cells near their nets moved
neighbours in the full corridor and stalled global or detailed routing,
while with run 8's legalization one pass routed clean but read setup
-1.548 ns and hold -2.021 ns (T3, flow figures), from cells carried up
to 224 um. Run
10, the top rebuilt with `buf_8` leaves, was in detailed routing's antenna
rounds when these figures were written; it has no sign-off yet.

The second ECO pass now holds the earlier pass's leaf delays and times new
nets by a scaled placement estimate (commits 47b7510 and 89b80e9). The
clock slew and capacitance misses need room near their cells in the centre
corridor (runs/closure.rst, runs 8 and 9, trial T2). The top's tree now
drives its leaves with `buf_8` in place of `buf_16`, which left 2.2 points
more of the band's rows free and read setup -0.500 ns at global routing
instead of -0.676 ns (runs/closure.rst, tree trial); run 10 rebuilds the
top with it in the working build.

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
