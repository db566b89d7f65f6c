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

Both levels are built at full size from a clean checkout through GDS, and the partition's hand-off
views exist. `amp_model` is signed off: `signoff run signoff/amp_model.toml` gave SIGNOFF PASS on its
routed build (run S2). The top's DRC (50 min with the extra rules) and LVS pass, but its whole sign-off
run has not been made, so **the assembled design is not signed off**. What is open:

- the top's whole sign-off run, and the output buffer that the stitcher leaves off `scan_out[8]`;
- the top's clock trunk loops west along the horizontal channel before it reaches the hub (insertion 3.8 ns);
- flat timing shows `u_amp3/ring_out_valid` driving 10 gates at the top, over the fanout limit of 8;
- the top's IR drop with feed points only at the TopMetal2 strap ends, as the plan feeds it;
- the size: the partition is 32,012 cells against its estimate of 18,000 at `MEMORY_DEPTH` 2 (depth 3
  gives 42,364), so the design holds about 156,000 placed cells against the planned 85,000 and the
  die is 3,038 by 2,032 um instead of 2,715 by 1,810 (see runs/placement-1.rst);
- RTL freeze is not declared yet.

## Targets and results

Figures name their run; runs/runs.rst gives each run's commit and record.

| target (specification) | measured | run, commit |
|---|---|---|
| throughput, at most 2 cycles per port sample (66.5 MS/s) | 2.0 cycles (66.5 MS/s), worst port | top bench `workload`, c0deff1 |
| carrier input to port output, at most 26 cycles plus 2d | 25 cycles, worst carrier | top bench `workload`, c0deff1 |
| reference to last coefficient, at most 11 cycles at depth 2 | 11 (14 at depth 3, bound 14) | tests/lms_latency, c0deff1 |
| setup at the slow corner, 0.23 ns uncertainty, 5% derates | partition +0.062 ns, flat +0.062 ns, top alone +0.78 ns (flow) | S1, F1, R1 |
| hold at the fast corner | partition +0.131 ns, flat +0.119 ns | S1, F1 |
| partition port budgets in all four placed contexts | all 40 rows met | F1 |
| partition utilization 56% | 54% after the scan swap, 56% placed | P1, 622fa5f |
| channels between partitions at most 80 um | 79.68 and 79.80 um | P1 |
| top outline about 3:2 | 1.495 | R1, tests/check_top_layout.tcl |
| partition static IR drop within its 2.0% share, no DC electromigration violation | passes sign-off; worst Metal1 segment at 0.11 of its DC limit | S1 |
| top static IR drop within its 1.0% share | not run through sign-off yet | open |
| partition sign-off | SIGNOFF PASS | S2, 60039c6 |
| top DRC and LVS (no waiver) | pass | R1, decks alone |
| mutants caught (bars 26 of 30, 14 of 20 in control) | partition 28/30 and 20/20, top 30/30 and 17/20 | 03cce91 |
| line and branch coverage, 90% | 100% and 100% at both levels | 03cce91 |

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

Other targets: `make place` (both levels through placement), `make route`, `make gds` and `make views`
for the layout stages, and `make signoff`, which rebuilds every level from a clean checkout to GDS and
runs the sign-off command and the project's own checks.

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
