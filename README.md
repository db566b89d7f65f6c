# Mimetite-IMD

Mimetite-IMD is the impairment engine of a satellite payload emulator for ground test, in IHP SG13G2
at 133 MHz. It takes twelve uplink carriers, gives each a programmable differential delay and a stepped
fading gain, sums them three to a transponder port, and passes each of the four ports through a
memory-polynomial amplifier model (odd orders 1, 3 and 5) whose coefficients each port fits by LMS
against a captured reference amplifier. The top level `mimetite` holds nine SRAMs and four placements
(`u_amp0` to `u_amp3`) of one hardened partition, `amp_model`, which holds the amplifier model, its LMS
updater and one SRAM. A daisy-chained 8-bit ring on its own clock configures everything.

![Top level after routing](runs/mimetite_layout.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, registers and
cycle rules in [doc/interface.rst](doc/interface.rst), and the review table in
[doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/runs.rst).

## Release 1.1

Release 1.1 is commit 7c90f86, built from one `make` of committed files. Run M5 checked it: `make
signoff` in a fresh clone with an empty `build/` rebuilt both levels from the RTL to GDS, ran
`signoff run --release` on `amp_model` and then on `mimetite`, the project's own checks (the
partition's context among them), flat timing in both modes at three corners, the hand-off and the
path and clock records (record in [runs/release-4.rst](runs/release-4.rst)). The RTL is the one of
Release 1.0. Both levels gave **SIGNOFF PASS** with the release bars, DRC and LVS included; flat
timing met setup, hold and all 40 port budget rows; the clock report passed, with the levels'
offset within 0.05 ns at both corners on both clocks. The layouts are those of run N4, built locally
from the same files: both final DEFs are byte for byte the same. Run M4, on the commit before,
passed as far as the hand-off, whose manifest stopped on insertion tables that the top's views had
written; commit 7c90f86 changes only that. The commits after 7c90f86 add records and documents and
change no RTL, constraint, flow setting or layout.

What changed since 1.0:

- The clock between the levels is balanced in each build of the top. After the top's tree, a step
  measures the mean arrival of the top's registers that talk to the partitions and of the
  partitions' registers, and puts and sizes buffers at the hub until the offset expected after
  routing is smallest (specification section Clock trees, [runs/clock-balance-1.rst](runs/clock-balance-1.rst)).
  The partition's views carry its clock insertion against the transition at its clock pins for it.
  The fixed hub buffers of the candidate of run M3, sized on one layout, are gone.
- The flow extracts with the technology LEF's cut resistances, as sign-off does; the platform's
  settings had left every via at a ten-thousandth of them in the flow's own parasitics.
- The partition is laid out and signed off with the loads and drivers that the routed top gives
  its ports (`make partition-context`, specification section Partition port budgets), and release
  sign-off checks that they still cover the routed top. Every partition output drives a buffer held
  beside its pin, and every data, ring, reset and `test_mode` input is driven by one, so the top
  loads each output with under 14 fF instead of up to 198 fF and each input sees one short stub.
- Flat timing counts the top's port delays from the top's own registers, as the top's sign-off
  does. The flat hold gap on the carrier inputs was flat timing's error (run F3).
- The top's TopMetal1 strap pitch is 50.4 um instead of 25.2, TopMetal1 carries signals, and each
  lane's multipliers are held in their lane channel. The top's global route overflow fell from
  2,688 to 167 tracks (runs L1 and N4, [runs/closure-2.rst](runs/closure-2.rst)).
- Spare cells for metal-only changes: 500 in each partition and 340 at the top, 1.5% of each
  level's cells, listed in the hand-off notes.
- The hand-off has Liberty views of mode `shift`, constraints resolved per mode and corner, and a
  tester rule for `scan_en` from a timing run of its arrival.

| figure | Release 1.0 (M2) | Release 1.1 (M5) |
|---|---|---|
| partition setup / hold (ns) | +0.409 / +0.129 | +0.281 / +0.130 |
| top setup / hold (ns) | +0.707 / +0.109 | +0.874 / +0.113 |
| flat setup (slow) / hold (fast) (ns) | +0.408 / +0.044 (+0.109 as run F3 recounts it) | +0.281 / +0.107 |
| port budget rows met, earliest arrival at a partition input (fast, ns) | 40 of 40 | 40 of 40, +0.091 |
| top boundary registers after the partitions' registers, `clk` / `ring_clk` (slow, ns) | +0.371 / -0.170 | -0.006 / -0.028 |
| the same at the fast corner (ns) | not measured | -0.038 / -0.030 |
| top global route overflow (tracks) | 2,688 | 167 |
| largest load on a partition output (slow) | 198 fF | 13.7 fF (20 fF in the constraints) |
| spare cells (partition, top) | none | 500, 340 |
| power (sign-off, `func`) | 206.8 mW | 206.8 mW |
| cell area (partition, top) | 443,205, 385,150 um2 | 455,928, 395,937 um2 |

What stays open:

- the top's global route still overflows by 167 tracks before detailed routing, which the plan
  does not allow: most of it on Metal2 and Metal4 in the south arm of the vertical channel next to
  the crossing, where the reference streams come up past the pins of both lower partitions, and at
  the channel's west mouth beside the SRAM column. Detailed routing ends without a violation;
- the clock balance takes an allowance of 0.07 ns (slow) and 0.03 ns (fast) on `clk`, for how much
  later the routed tree arrives than the estimate after the tree in runs N1 to N4. A top placed
  differently may need another; the clock report would then fail;
- the size: 31,310 cells in the partition against its estimate of 18,000, so both levels hold
  about 140,000 logic cells against the planned 85,000. Both levels meet the die-area goals;
- sign-off's DRC left the density rules out, and neither level has fill. A release run of the top
  leaves out the kit's extra rules too, as the sign-off command does above 10,000 cells;
- the surviving mutants listed in tb/mutants.rst;
- sign-off's RTL check rests some compare points on random cycles (run E1 proves the multiplier
  units);
- `scan_en` is timed only by the project's own run, and its latest arrival takes more than one
  `clk` period (hand-off notes, section Scan enable);
- a four-state simulation of the partition's netlist (not one of the project's tests) shows
  `scan_out` unknown after reset, on the netlists of both M2 and M3. The project's four-state test
  runs on the RTL;
- there is still no functional or metal-only ECO script, though the spare cells are in place;
- two Metal1 rail stretches of 48 um in the partition are fed from one end (run I1).

## Release 1.0

Release 1.0 is commit 0e6e44d. Run M2 checked it: `make signoff` in a fresh clone with an empty
`build/` rebuilt both levels from the RTL to GDS and ran `signoff run` with its release bars on
`amp_model` and then on `mimetite`. Both gave **SIGNOFF PASS**, every group in modes `func` and
`shift` at every corner, DRC and LVS included, with the committed LEF and Liberty views equal to the
rebuilt ones and every figure within 2% of the committed record. The same run passed the project's
own checks (current density, top layout, scan shift on the final netlists, LMS latency, four-state
reset), flat timing across both levels at three corners with every partition port budget met in all
four placements, the clock report, and the hand-off views with their read-back (record in
[runs/release-2.rst](runs/release-2.rst), views described in [doc/handoff.rst](doc/handoff.rst)).
The RTL was frozen at commit 0f394f6; the one change since, in the partition's tap line, is listed in
the design review document, section RTL freeze. The commits after 0e6e44d add records, documents and
the ring crossing's testbench properties, and change no RTL, constraint, flow setting or layout.

What is closed since run S3: the partition's setup margin (+0.071 ns to +0.409 ns at the slow corner,
run M2) at its cause, the operand select in front of the multipliers; the flow's IR estimate, which
now agrees with sign-off's within a factor of 1.5 that its inputs explain (run I1); bounds on every
scan port in mode `shift` and a reason for every exception (run C1); proofs of the multiplier units
one by one (run E1); rebuilds by content; the path and clock records; and the hand-off views and
notes.

Release 1.0 stays reproducible from its commit.

## Targets and results

Figures name their run; runs/runs.rst gives each run's commit and record.

| target (specification) | measured | run, commit |
|---|---|---|
| throughput, at most 2 cycles per port sample (66.5 MS/s) | 2.0 cycles (66.5 MS/s), worst port | M5 (top bench `workload`), 7c90f86 |
| carrier input to port output, at most 26 cycles plus 2d | 25 cycles, worst carrier | M5 (top bench `workload`), 7c90f86 |
| reference to last coefficient, at most 11 cycles at depth 2 | 11 (14 at depth 3, bound 14) | M5 (tests/lms_latency), 7c90f86 |
| setup at the slow corner, 0.23 ns uncertainty, 5% derates | partition +0.281 ns, top +0.874 ns, flat +0.281 ns | M5, 7c90f86 |
| hold at the fast corner | partition +0.130 ns, top +0.113 ns, flat +0.107 ns | M5, 7c90f86 |
| partition port budgets in all four placed contexts | all 40 rows met | M5 (flat timing), 7c90f86 |
| partition utilization 56% | 54% after the scan swap, 56% placed; 58.2% routed (cells and SRAM over the core) | P1, 622fa5f; M5 |
| channels between partitions at most 80 um | 79.68 and 79.80 um | P1, 622fa5f |
| top outline about 3:2 | 1.495 | M5 (tests/check_top_layout.tcl), 7c90f86 |
| partition static IR drop within its 2.0% share | 0.045% (0.54 mV) | M5, 7c90f86 |
| top static IR drop within its 1.0% share, fed at the TopMetal2 strap ends | 0.19% (2.32 mV) | M5, 7c90f86 |
| no DC current-density violation | worst segment at 0.20 of its limit (a Metal1 rail of the top) | M5 (tests/check_current_density.py), 7c90f86 |
| equal clock insertion at the four partition pins | within 0.001 ns on both clocks, 0.47 ns at the slow corner | M5 (clock report), 7c90f86 |
| the top's registers at the partitions clocked with the partitions' registers, within 0.05 ns | -0.006 ns (`clk`) and -0.028 ns (`ring_clk`) slow, -0.038 and -0.030 ns fast | M5 (clock report), 7c90f86 |
| SRAM clock pins at most 0.5 ns before their capture registers | 0.05 to 0.42 ns at the slow corner | M5 (clock report), 7c90f86 |
| sign-off of both levels | SIGNOFF PASS with the release bars, DRC and LVS clean | M5, 7c90f86 |
| mutants caught (bars 85% of 30, 70% of 20 in control) | partition 28/30 and 20/20, top 29/30 and 17/20 | M5, 7c90f86 |
| line and branch coverage, 90% | 100% and 100% at both levels | M2, 0e6e44d |
| detailed routing starts from no global route overflow | 167 tracks at the top, 2 in the partition: not met | N4 and M5, 7c90f86 |

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off, and the tools that
[tools/README.rst](tools/README.rst) lists for synthesis, layout, simulation and equivalence, with
OpenROAD-flow-scripts in `$FLOW_HOME` and the IHP SG13G2 kit in `$PDK_ROOT`. Everything else is in the
repository. Build output goes to `build/`.

The test command, which continuous integration runs through `.ci/run`, is:

    make ci

It runs the benches, coverage and mutants of both levels through `signoff`, the benches again with
the ring crossing's stability properties bound to every ring node (`tb/ring_crossing_checks.sv`),
the project's own simulations (LMS latency, four-state reset, scan shift), synthesis and placement
of both levels with the floorplan and scan check, the equivalence proof of the placed partition
netlist against the RTL, and `signoff run --early` on both placed levels.

Each stage depends on a stamp of its inputs' content (sources, constraints, hooks, settings and, for
the top, the partition's views) in `build/<level>/stamps/`, so a stage is redone exactly when what it
reads has changed, and a fresh checkout over an existing `build/` redoes nothing.

Other targets: `make place` (both levels through placement), `make route`, `make gds` and `make views`
for the layout stages, `make handoff` for the hand-off views of both levels in `build/handoff/`
(see [doc/handoff.rst](doc/handoff.rst)), `make record`, which writes the routed levels' main figures
into `runs/signoff.csv` (commit it after a layout change, since a release run compares with it), and
`make partition-context`, which writes the partition's port loads and drivers from the routed top
(`make partition-context-check` tests that the committed ones still cover it), `make
congestion-LEVEL`, which draws the global route's congestion, and `make signoff RELEASE_RUN=name`,
which rebuilds every level from a clean checkout to GDS, runs the
sign-off command with its release bars, the project's own checks, flat timing, the hand-off and the
run's path and clock records (`build/records/`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, synchronizers, clock gate, SRAM wrappers, ring node), `amp_model/`, `mimetite/` |
| `model/` | bit-accurate, cycle-level reference model |
| `tb/`, `tests/` | benches of both levels, the project's own tests and checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout settings and hook scripts (floorplan, macros, pins, power grid, scan, clock tree, routing) |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `*.limits.toml` are the specification's locked limits |
| `tools/` | everything that names the tools, with their versions |
| `doc/`, `runs/` | documents; run table and records |
