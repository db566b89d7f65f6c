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

## Status

Both levels are signed off. `signoff run` gave **SIGNOFF PASS** for `amp_model` and for `mimetite`,
every group in modes `func` and `shift` at every corner, DRC and LVS included (run S3, commit
a417700, records in [runs/signoff-2.rst](runs/signoff-2.rst)). Flat timing across both levels meets
setup and hold in both modes at the slow, typical and fast corners, and every partition port budget
holds in all four placements (run F2). `make signoff` rebuilt both levels from a clean checkout of
commit 7c48d36 and passed end to end, with the same DEF and GDS as run S3 (run M1,
[runs/release-1.rst](runs/release-1.rst)). The RTL is frozen at commit 0f394f6 (see the design
review document, section RTL freeze). What is open:

- the size: the partition is 32,086 cells against its estimate of 18,000 at `MEMORY_DEPTH` 2 (depth 3
  gives 42,364), so the design holds 142,227 logic cells over both levels (sign-off's
  `all_levels_cells`, run S3) against the planned 85,000, and the die is 3,038 by 2,032 um instead
  of 2,715 by 1,810 (see runs/placement-1.rst);
- the partition's setup margin is thin: +0.071 ns at the slow corner, inside the partition's array;
- six mutants of the sign-off's draw survive at the two levels; tb/mutants.rst gives the reason why
  no test reaches each of them;
- sign-off's DRC left the density rules out (its note: density was not checked), and neither level
  has metal or active fill yet;
- the RTL check is not a full proof: 336 of 11,362 compare points at the top (the carrier lanes'
  multipliers) and 256 of 6,275 in the partition rest on 20,000 random cycles.

## Targets and results

Figures name their run; runs/runs.rst gives each run's commit and record.

| target (specification) | measured | run, commit |
|---|---|---|
| throughput, at most 2 cycles per port sample (66.5 MS/s) | 2.0 cycles (66.5 MS/s), worst port | S3 (top bench `workload`), a417700 |
| carrier input to port output, at most 26 cycles plus 2d | 25 cycles, worst carrier | S3 (top bench `workload`), a417700 |
| reference to last coefficient, at most 11 cycles at depth 2 | 11 (14 at depth 3, bound 14) | tests/lms_latency, c0deff1 |
| setup at the slow corner, 0.23 ns uncertainty, 5% derates | partition +0.071 ns, top +0.749 ns, flat +0.071 ns | S3, F2, a417700 |
| hold at the fast corner | partition +0.126 ns, top +0.120 ns, flat +0.069 ns | S3, F2, a417700 |
| partition port budgets in all four placed contexts | all 40 rows met | F2, a417700 |
| partition utilization 56% | 54% after the scan swap, 56% placed | P1, 622fa5f |
| channels between partitions at most 80 um | 79.68 and 79.80 um | P1 |
| top outline about 3:2 | 1.495 | S3, tests/check_top_layout.tcl |
| partition static IR drop within its 2.0% share | 0.05% (0.56 mV) | S3 |
| top static IR drop within its 1.0% share, fed at the TopMetal2 strap ends | 0.17% (2.07 mV) | S3 |
| no DC current-density violation | worst segment at 0.17 of its limit (Metal1), both levels | S3, tests/check_current_density.py |
| clk down the vertical channel to the four partition pins at equal insertion | 0.47 ns at the hub driver, one net to all four pins | F2, a417700 |
| sign-off of both levels | SIGNOFF PASS, DRC and LVS clean | S3, a417700 |
| mutants caught (bars 85% of 30, 70% of 20 in control) | partition 28/30 and 20/20, top 29/30 and 17/20 | S3 |
| line and branch coverage, 90% | 100% and 100% at both levels | S3 |

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off, and the tools that
[tools/README.rst](tools/README.rst) lists for synthesis, layout, simulation and equivalence, with
OpenROAD-flow-scripts in `$FLOW_HOME` and the IHP SG13G2 kit in `$PDK_ROOT`. Everything else is in the
repository. Build output goes to `build/`.

The test command, which continuous integration runs through `.ci/run`, is:

    make ci

It runs the benches, coverage and mutants of both levels through `signoff`, the project's own
simulations (LMS latency, four-state reset, scan shift), synthesis and placement of both levels with the
floorplan and scan check, the equivalence proof of the placed partition netlist against the RTL, and
`signoff run --early` on both placed levels.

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
