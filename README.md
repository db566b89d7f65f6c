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

What is open:

- the size: the partition is 31,286 cells against its estimate of 18,000 at `MEMORY_DEPTH` 2, so
  the design holds 139,435 logic cells over both levels (sign-off's `all_levels_cells`, run M2)
  against the planned 85,000, and the die is 3,038 by 2,032 um instead of 2,715 by 1,810. Both
  levels meet the specification's die-area goals (909,060 and 6,175,183 um2);
- sign-off's DRC left the density rules out (its note: density was not checked), and neither level
  has metal or active fill. The block expects chip-level fill;
- six mutants of the sign-off's draw survive at the two levels; tb/mutants.rst gives the reason why
  no test reaches each of them;
- sign-off's RTL check still rests 263 of 6,719 compare points in the partition and 336 of 11,362 at
  the top on 20,000 random cycles. Run E1 proves each multiplier unit equal to its RTL, alone and cut
  from the placed and final netlists, except the multiply-accumulate array, which is proved alone
  only. This stands beside sign-off's result and changes none of it;
- the partition is laid out and signed off with 20 fF on every output, but the top's wires to the
  hub registers and lockup latches load most of them with more: 147 of the 156 output pins of the
  four placements carry over 20 fF, up to 198 fF on `u_amp3/scan_out[4]` and 194 fF on
  `u_amp3/out_data[4]` (run M2, slow corner). The top times the partitions through their Liberty
  views at the real loads, and flat timing met every port budget with them, but the partition's own
  sign-off does not see these loads. Its constraints and its sign-off configuration should carry
  the top's loads;
- `scan_en` is constant in both modes, so its own distribution is timed in neither. A capture mode,
  or a tester rule for the settling of `scan_en`, is not specified;
- the repository has no functional or metal-only ECO script. The routed repair runs inside the flow
  (see the hand-off notes, section on changing the routed build);
- two Metal1 rail stretches of 48 um in the partition are fed from one end (run I1). Their drop is a
  fortieth of the partition's share, and closing them would move the partition's supply pins.

## Targets and results

Figures name their run; runs/runs.rst gives each run's commit and record.

| target (specification) | measured | run, commit |
|---|---|---|
| throughput, at most 2 cycles per port sample (66.5 MS/s) | 2.0 cycles (66.5 MS/s), worst port | M2 (top bench `workload`), 0e6e44d |
| carrier input to port output, at most 26 cycles plus 2d | 25 cycles, worst carrier | M2 (top bench `workload`), 0e6e44d |
| reference to last coefficient, at most 11 cycles at depth 2 | 11 (14 at depth 3, bound 14) | M2 (tests/lms_latency), 0e6e44d |
| setup at the slow corner, 0.23 ns uncertainty, 5% derates | partition +0.409 ns, top +0.707 ns, flat +0.408 ns | M2, 0e6e44d |
| hold at the fast corner | partition +0.129 ns, top +0.109 ns, flat +0.044 ns | M2, 0e6e44d |
| partition port budgets in all four placed contexts | all 40 rows met | M2 (flat timing), 0e6e44d |
| partition utilization 56% | 54% after the scan swap, 56% placed; 56.7% routed (cells and SRAM over the core) | P1, 622fa5f; M2 |
| channels between partitions at most 80 um | 79.68 and 79.80 um | P1, 622fa5f |
| top outline about 3:2 | 1.495 | M2 (tests/check_top_layout.tcl), 0e6e44d |
| partition static IR drop within its 2.0% share | 0.04% (0.47 mV) | M2, 0e6e44d |
| top static IR drop within its 1.0% share, fed at the TopMetal2 strap ends | 0.17% (2.05 mV) | M2, 0e6e44d |
| no DC current-density violation | worst segment at 0.13 of its limit (Metal1), both levels | M2 (tests/check_current_density.py), 0e6e44d |
| equal clock insertion at the four partition pins | within 0.001 ns (`clk`) and 0.005 ns (`ring_clk`), 0.48 ns at the slow corner | M2 (clock report), 0e6e44d |
| SRAM clock pins at most 0.5 ns before their capture registers | 0.18 to 0.41 ns at the slow corner | M2 (clock report), 0e6e44d |
| sign-off of both levels | SIGNOFF PASS with the release bars, DRC and LVS clean | M2, 0e6e44d |
| mutants caught (bars 85% of 30, 70% of 20 in control) | partition 28/30 and 20/20, top 29/30 and 17/20 | M2, 0e6e44d |
| line and branch coverage, 90% | 100% and 100% at both levels | M2, 0e6e44d |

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
`make signoff RELEASE_RUN=name`, which rebuilds every level from a clean checkout to GDS, runs the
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
