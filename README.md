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

## Release 2.0, in development

The main branch is Release 2.0 in development, and it is not signed off: the top has no routed
layout yet, and no release run has been made. Release 2.0 is an area-recovery spin of the block at
the same function, throughput, latencies and sign-off as Release 1.3, with the clip flag of Release
1.2 in the base design. The figures of the release sections and of the targets table below come
from the runs and commits that they name, which are those of Releases 1.0 to 1.3, unless this
section gives them.

**Clip flags in the base design.** The four flags are ordinary registers of the top's RTL, so the
flow's scan swap and stitch put them on the top's `clk` chains like every other flop (specification,
section Release 1.2: clip flags), which closes Release 1.2's open item. The top's bench runs the
`clip_flag` test inside its `delay_fill` run. The clip flag ECO applied only to the routed database
of Release 1.1 and is retired from main's build: `make fill-mimetite` fills the top itself,
`signoff/mimetite.toml` reads `build/mimetite/filled.gds` with the kit's density rules (`[decks]
density = true`), and the hand-off takes the top's filled GDS. The ECO's scripts and patch stay in
`eco/`, outside main's build and CI. They run at commit 059bcb9 (Release 1.3), whose Makefile
includes `eco/eco.mk` and whose `make signoff` applies them, with the ECO's configuration and views of
that commit.

**Fixes from the review of Release 1.3** (run F4, [runs/fill-3.rst](runs/fill-3.rst)). The flow's
extraction takes Via3's 20 ohm from the technology LEF's live line instead of 0.68 ohm from a comment,
and stops on any cut layer without a value. On one routed partition this moved the flow's worst setup
slack from +0.3358 to +0.3344 ns. Fill is drawn as rectangles only (27,389 polygons with more than four
corners before, 0 now, a check that the fill stage applies), and the clock keep-out of the fill acts
on the metal layers above and below each clock wire as well. That cut the fill's bound on the
partition's `clk` arrival at the slow corner from +49.6 to +13.3 ps (mean) and cost 0.4 to 5.0 points
of fill density per layer. The top's figure of 0.13 ns has not been measured again.

**Area by unit** (run A1, specification, section Area by unit). The four multiply-accumulate arrays
are 43% of the block's standard-cell area and registers 31%. Synthesis settings save about 1% of the
partition (high effort), and no multiplier or adder setting changes the result.

**Where the area could come from** (specification, section Release 2.0: area recovery). The
multiply-accumulate array is busy in every cycle, because it forms every slot B estimate. A sweep can
take two estimates (those in `y_hat` at the edge of its start and the edge before), so a schedule that
forms only the products that can be used needs five lanes of six at depth 2. The operand multiplexers
and held partial sums take nearly all of that lane back, so the array keeps its schedule. The analysis
was reviewed before any RTL (design review, section Release 2.0 change review): the review confirmed
the decision and showed seven faults in the argument, all fixed in the text. Other arithmetic forms
and removing the tap line's operand register were synthesized and not kept (run A2,
[runs/area-2.rst](runs/area-2.rst)), and high effort lost its gain at placement.

**Floorplan** (run U1, [runs/outline-1.rst](runs/outline-1.rst)). Dies 2.7% and 3.5% smaller, with a
lower partition and a narrower SRAM column, overflowed the top's global route by 363 and 3,247 tracks
where the port sums leave the column, so the die stays at 3,038.4 by 2,032.38 um. The partition keeps
Release 1.3's outline and core, where its placed cells stand at 57.4%, inside the floorplan check's
tolerance. A core one row and six sites inside the outline put them at 56.4% (run V1), but it took
the margin that the fill needs, and the partition's density rules for Activ, Metal2 and Metal3
failed, so it was taken back.

Figures of main (local runs, not a release run):

| check | result | run |
|---|---|---|
| `signoff lock` | LOCK PASS, the bench and model are the locked ones | merge of the clip flags |
| `make function-mimetite` (bench, coverage, mutants) | 16 of 16 bench items, lines and branches 100%, mutants 28 or 29 of 30 and 18 of 20 in control | merge of the clip flags |
| `make function-amp_model` | 16 of 16 bench items, lines and branches 100%, mutants 28 of 30 and 20 of 20 in control | merge of the clip flags |
| scan shift on the placed top | 11,436 scan flops on the chains, the four flags among them, every bit intact | merge of the clip flags |
| four-state reset, RTL | pass at both levels | merge of the clip flags |
| partition sign-off, whole (not `--release`), core inside the outline | 29 checks passed, `rebuilt` passed after the views were renewed; the density rules failed on Activ, Metal2 and Metal3 | V1, [runs/layout-1.rst](runs/layout-1.rst) |
| partition sign-off, whole (not `--release`), Release 1.3's core | **SIGNOFF PASS**, 30 checks (`rebuilt` passed again after the views were renewed); setup +0.300 ns, hold +0.135 ns, 456,162 um2 of cells, 29.91 mW | V2, [runs/layout-1.rst](runs/layout-1.rst) |
| partition density DRC (`make density-amp_model`) | every rule passes but the pending TopMetal2 row | V2 |
| top layout | stops before detailed routing: the global route ends one to five tracks over its derated capacity at the hub's north-west corner or beside `u_amp1`'s north-west corner, with either partition | V1, V2 |
| partition sign-off with the release bars, scan inputs at 30 ns in mode `shift` | **SIGNOFF PASS**, 31 checks; setup +0.300 ns, hold +0.135 ns | H1, [runs/flat-timing-3.rst](runs/flat-timing-3.rst) |
| flat timing, both modes at three corners, on main's design with the top routed past the congestion limit in a scratch build (not a layout that main builds) | every session met (flat setup +0.299 ns, hold +0.115 ns, no slew, capacitance or fanout violator), 40 of 40 `func` and 48 of 48 `shift` budget rows | H1 |
| the project's own checks, audited for figures written without a verdict | only the fill's timing bound was such a check; it now fails on a negative slack with fill | J1, [runs/checks-1.rst](runs/checks-1.rst) |

What stays open for Release 2.0:

- the top's global route ends one to five tracks over its derated capacity, at places that move with
  small changes (the hub's north-west corner, the horizontal channel's west mouth beside `u_amp1`),
  while the router reports free tracks there. Release 1.3's top, with the same floorplan, ended with
  none. Detailed routing starts only from none, so the top has no routed layout, no sign-off run and
  no hand-off views, and `make signoff` stops at the top's detailed route. In the scratch build of run
  H1, with that limit raised, the detailed router ended with no violation from the global route 3
  tracks over;
- the die-area goal of 5,560,000 um2 (`signoff/mimetite.toml`) is missed with the die of Release 1.3,
  6,175,180 um2, after the three attempts above, and stands in `signoff/pending`;
- the top's rows of the committed record `runs/signoff.csv` and its committed views in
  `views/mimetite/` are those of Release 1.1's top, and must be renewed (`make record`, `make
  handoff-copies`) from the first routed Release 2.0 top. The partition's were renewed in run V2;
- the partition's placed cells stand at 57.4% of its core, not the 56% that the outline should follow
  from. Holding them at 56% needs an outline about 3% larger, or fill that reaches the density
  minimums with a smaller margin;
- flat timing stands in `signoff/pending` under `flat-timing`: main's top has no routed layout, so
  `make flat-timing` has nothing of main to time. Run H1 timed main's design with the top routed past
  the congestion limit in a scratch build, and met;
- power on the sustained workload, the latencies and throughput of Release 2.0 are not measured yet;
- a change of `align_delay` in traffic leaves one set trainable whose older tap comes from before the
  change, so one sweep applies a wrong step (design review G6), as the specified model does;
- the top bench reports its verdict by a `BENCH FAIL` line, which sign-off reads, but a direct
  simulator run of it exits 0 even when it fails (unchanged since Release 1.1);
- two own figures have no verdict, because the specification gives them no limit (run J1): the fill
  comparison's own distance from sign-off's timing with the drivers its parasitics leave out, and the
  `scan_en` slacks behind the hand-off's tester rule.

## Rebuilding a release

Each release is rebuilt from its own commit, not from main. Clone the repository into a clean folder,
check out the release's commit and run that commit's `make signoff` with an empty `build/`:

    git clone REPOSITORY mimetite-1.2
    cd mimetite-1.2
    git checkout 0abe937
    make signoff RELEASE_RUN=rebuild-1.2

| release | commit | release run and record |
|---|---|---|
| 1.0 | 0e6e44d | M2, [runs/release-2.rst](runs/release-2.rst) |
| 1.1 | a1b07f0 | M6, [runs/release-5.rst](runs/release-5.rst) |
| 1.2 | 0abe937 | M8, [runs/release-6.rst](runs/release-6.rst) |
| 1.3 | 059bcb9 | M10, [runs/release-7.rst](runs/release-7.rst) |

At 0abe937 and 059bcb9, `make signoff` rebuilds Release 1.1 from the RTL and then makes the clip flag
ECO on it, as runs M8 and M10 did. The rebuild uses the tools installed on the machine, and the
tools notes of each commit list the versions that its release run used.

## Release 1.3

Release 1.3 is the tape-out database of Release 1.2, with fill at both levels. It is commit
059bcb9, checked by run M10 ([runs/release-7.rst](runs/release-7.rst)). A hardened block is a sealed
GDS that the chip's fill does not enter, and run D1 showed that the unfilled block breaks 12 of the
kit's density rules. The netlist, cells, wires and vias are those of Release 1.2, and the final DEFs
of the partition and the patched top are unchanged. Fill changes the masks of every layer it
touches, Activ and GatPoly included, so Release 1.3 is a full-mask release of the same design, not a
metal-only one.

Fill is a stage of its own after each level's final database (specification, section Fill).
[flow/fill_query.tcl](flow/fill_query.tcl) lists the outline, the SRAMs and partitions with the
layers that they use, the pins and the clock wires from the database, and
[flow/fill.py](flow/fill.py) cuts the free area of each layer of a copy of the GDS into fill shapes
(`make fill-amp_model`, and at 059bcb9 `make fill-mimetite_clip_flag`). The partition fills Activ,
GatPoly and Metal1 to TopMetal1 in its own GDS, so all four placements are alike. The top fills its
own area outside the partitions, outside the SRAMs on Activ to Metal4, and TopMetal2 over everything. Fill
keeps 0.6 um from any drawn metal, 2.0 um from clock wires, 1.0 um from pins and 3.0 um on the top
metals, and Activ fill goes only where no cell stands, since filler cells take every free site of
the rows. The fill of the patched top runs after the ECO's routing, so it keeps the same distance
from the patch's wires as from all others.

At 059bcb9, `signoff/mimetite_clip_flag.toml` reads the filled GDS and runs the kit's density rules
(`[decks] density = true`) within its release run. `signoff/amp_model.toml` reads the partition's
filled GDS, and `make density-amp_model` runs the density rules on the partition alone, where only
TopMetal2's global rule fails, as listed in `signoff/pending`: the partition draws no TopMetal2,
which belongs to the top's grid. Release 1.1's `signoff/mimetite.toml` stayed the ECO's start and had
no fill of its own, but its GDS held the filled partition view. `make signoff` fills both levels,
runs all of these, and then measures the fill's effect on timing (`make fill-parasitics`, flat timing
with the fill's parasitics in `make flat-timing-fill`) and the density of each layer
(`make fill-density`).

Run M10 ran `make signoff` in a fresh clone of 059bcb9 with an empty `build/`: **SIGNOFF PASS** with
the release bars for `amp_model` and for `mimetite_clip_flag`, whose DRC ran the density rules over
the whole block, and `mimetite` (Release 1.1). The partition's density run failed on its pending
TopMetal2 row only, and every later step passed. Continuous integration passed on another fresh
clone of 059bcb9, 11 of 11. A first start on 9c5423e (run M9) was stopped after the partition's
sign-off to take two script fixes into the release. The commits after 059bcb9 add records and
documents only.

![Fill on Metal2 (red) and Metal3 (green) in a 60 by 40 um window of the partition; fill hatched, run M10](runs/amp_model_fill.png)

| figure | Release 1.2 (M8; D1, D2) | Release 1.3 (M10) |
|---|---|---|
| block Activ, global (35% to 55%) | 29.99% | 36.30% |
| block Metal1 to Metal5, global (35% to 60%) | 25.87, 12.32, 14.75, 13.58, 17.93% | 45.86, 42.25, 44.64, 48.99, 55.42% |
| block TopMetal1, TopMetal2, global (25% to 70%) | 17.13%, 31.51% | 43.13%, 51.63% |
| block GatPoly, global (at least 15%) | 17.23% | 17.31% |
| 800 um windows below 25% on Metal1 to Metal5 | 5, 35, 30, 31, 35 | none |
| partition Activ, Metal1 to Metal5, TopMetal1 | 31.89%; 27.02 to 9.58%; 15.48% | 35.86%; 45.13, 37.19, 39.89, 44.43, 50.40%; 46.30% |
| partition TopMetal2 | 0.00% | 0.00% (pending: the top's layer) |
| density rules failed, top / partition | 12 / 12 | 0 / 1 (TM2.c, pending) |
| DRC and LVS, top and partition | clean | clean, with fill |
| partition setup / hold, sign-off (ns) | +0.286 / +0.115 | unchanged |
| partition setup / hold with fill, bound (ns) | none | +0.181 / +0.143 |
| top setup / hold, sign-off (ns) | +0.915 / +0.069 | unchanged |
| top `func` setup / hold with fill, bound (ns) | none | +0.667 / +0.111 |
| flat setup (slow) / hold (fast) (ns) | +0.285 / +0.068 | unchanged; with fill +0.180 / +0.110, 40 of 40 budget rows met |
| wire capacitance added by the fill, slow | none | partition +9.6%, top +15.0% |
| power (sign-off, `func`) | 205.9 mW | 205.9 mW (fill not modelled) |

The fill's effect is a bound: each level's fill is added to a copy of its database as a grounded
net, extracted at the slow and fast corners and timed against the sign-off's constraints, and
floating fill adds less (hand-off notes, section Release 1.3). The sign-off's own parasitics come
from the DEF and do not see fill, so its slack figures are those of Release 1.2.

What stays open for Release 1.3, besides the items of Releases 1.2 and 1.1 below:

- the partition alone breaks TM2.c (TopMetal2 at 0.0% against 25%), listed in `signoff/pending`;
  the top's density run covers the partitions' area and passes;
- GatPoly fill goes only where Activ fill leaves room, 0.08% of the block, since GatPoly meets its
  own rule without it;
- the fill's timing effect is measured at the slow and fast corners only, and the clock keep-out
  acts on the clock's own layer, so fill on the layers above and below still delays the top's clocks
  by about 0.13 ns at the slow corner;
- the timing views and SPEF have no fill, so a chip that times the block with its views must allow
  for the bound above;
- the flow's own routed extraction takes Via3's resistance from a comment of the technology LEF
  (0.68 instead of 20 ohm); sign-off's extraction and this release's figures are not affected, and
  the final databases were left as they are;

Three of these items are fixed after Release 1.3 and are in no release yet (run F4,
[runs/fill-3.rst](runs/fill-3.rst)). The flow's extraction takes Via3's 20 ohm from the LEF's live
line and stops on a cut layer or via that the LEF gives no resistance. The fill is drawn as
rectangles, and the fill stage stops on a fill polygon with more than four corners, on fill closer
than its gap and on fill narrower than its minimum width. The clock keep-out of the fill covers the
metal layers above and below each clock wire too. On a local build of the partition, the fill's
bound on its `clk` arrival at the slow corner fell from +49.6 to +13.3 ps, and Metal2 is left at
35.6% against the 35% limit. The top has not been built with them: at six threads its global route
stopped one track over the limit.

## Release 1.2

Release 1.2 is commit 0abe937. It adds a sticky clip flag per port in bit 2 of `shift[p]`: it reads
1 once the port's combiner has clamped a component of a combined sample, and a write with bit 2 at 1
clears it (interface, section Clip flags). The change came after hand-off, so it is a metal-only
ECO on the routed top of Release 1.1, and the partition is untouched. At 0abe937 the frozen RTL and
scripts of Release 1.1 stay as they are, and `make` still rebuilds the 1.1 database. The RTL,
reference model and testbench changes are the patch `eco/clip_flag.patch`, which make applies to a
copy in `build/mimetite_clip_flag/src`. `eco/clip_flag.tcl` wires the patch into 40 of the top's
spare cells on the routed database and routes it, with no base-layer cell added, removed, moved or
resized (record of run K1 in [runs/eco-1.rst](runs/eco-1.rst)). Release 2.0 takes the change into
the base RTL and removes these files. The change was reviewed before the ECO, and the seven faults
found, all in the documents, are in the design review document, section Release 1.2 change review.

The ECO has its own sign-off configuration, `signoff/mimetite_clip_flag.toml`, with the same locked
limits, the patched RTL and its synthesized netlist, and a `[frozen]` table that holds `base_layers`,
`pins`, `pin_order` and `outline` to Release 1.1's routed top. At 0abe937, `make signoff` builds
Release 1.1 and then the ECO (`make eco-signoff`): `signoff run --release` on the ECO, the project's
checks of the patched top (layout, current density, scan shift with Release 1.1's chains, four-state
reset of the patched RTL), the worst paths through the patch (`make eco-paths`), flat timing, the
hand-off of Release 1.2 in `build/handoff_mimetite_clip_flag/` (`make handoff-eco`) and its records.

Run M8 checked it ([runs/release-6.rst](runs/release-6.rst)): `make signoff` in a fresh clone of
0abe937 with an empty `build/` rebuilt Release 1.1 from the RTL, made the ECO on it, and gave
**SIGNOFF PASS** with the release bars for `amp_model`, `mimetite` (Release 1.1) and
`mimetite_clip_flag` (Release 1.2), DRC, LVS and `frozen` included; every later step passed (the
project's checks, flat timing with all 40 port budget rows met, hand-off, path and clock records).
The patched top's final DEF and GDS are byte for byte those of the local run K1. The first candidate,
85614af (run M7), failed only the ECO's record check: its committed row lacked `port_rate_msps`,
since it was recorded without the goals. The commits after 0abe937 add records and documents only.

![The clip flag patch on the routed top: its nets highlighted, run M8](runs/clip_flag_patch.png)

| figure | Release 1.1 (M6) | Release 1.2 (M8) |
|---|---|---|
| top setup / hold, sign-off (ns) | +0.942 / +0.069 | +0.915 / +0.069 |
| top setup, mode `func` (ns) | +0.942 | +0.942 |
| recovery from `rst_n`, mode `shift`, slow (ns) | +0.946 | +0.915 |
| worst path through the patch, setup slow / hold fast (ns) | none | +0.999 / +0.130 |
| worst register path elsewhere, setup slow / hold fast (ns) | +0.942 / +0.068 | +0.942 / +0.068 |
| flat setup (slow) / hold (fast), `shift` setup (ns) | +0.285 / +0.068, +0.944 | +0.285 / +0.068, +0.913 |
| port budget rows met | 40 of 40 | 40 of 40 |
| power (sign-off, `func`) | 205.8 mW | 205.9 mW |
| cells synthesized, placed cell area (um2) | 17,408, 391,978 | 17,449, 391,978 |
| spare cells left at the top | 340 | 300 |
| cells added, removed, moved, resized / nets rerouted | none / none | 0, 0, 0, 0 / 105 |
| throughput, latency (top bench) | 2.0 cycles a sample, 25 cycles | 2.0 cycles a sample, 25 cycles |
| control mutants caught (top) | 17 of 20 | 18 of 20 |

The top's worst setup-type slack falls from +0.942 to +0.915 ns on a path that is not a register
path: the recovery check from port `rst_n` in mode `shift`, which loses 0.031 ns. The flags' reset
pins tap reset nets of the register block, and the buffers upstream carry up to 5.9 fF more (record
of run M8). Mode `func` keeps its worst path and slack.

In Release 1.2 the four flags are plain flops on no scan chain, so that Release 1.1's chains and
scan patterns stay valid. A scan test leaves the flags and the patch's 36 other cells untested, and
only register reads test them. The new test `mimetite_tb +test=clip_flag` runs inside the `delay_fill` run, since the
sign-off command takes at most 12 runs of a bench, and it fails on the RTL of Release 1.1 (118
errors).

What stays open for Release 1.2, besides the items of Release 1.1 below:

- the flags are on no scan chain (closed in Release 2.0, whose flags are on the chains);
- the patched top had no fill, like Release 1.1: run D2 ([runs/density-2.rst](runs/density-2.rst))
  ran the kit's density rules on it, and the same 12 rules failed as in run D1, each marker within
  0.1 point of its Release 1.1 figure (Release 1.3 adds the fill);
- `make eco-paths` compares register paths only; port paths, such as the `rst_n` recovery above, are
  judged by sign-off's slack items alone (Release 2.0 has no ECO and no such report);
- the top bench reports its verdict by a `BENCH FAIL` line, which sign-off reads, but a direct
  simulator run of it exits 0 even when it fails (unchanged since Release 1.1);
- the four-state reset simulation of the ECO runs on the patched RTL, not on the final netlist (in
  Release 2.0 it runs on the top's RTL, which holds the flags, as for every other register).

## Release 1.1

Release 1.1 is commit a1b07f0, built from one `make` of committed files. Run M6 checked it: `make
signoff` in a fresh clone with an empty `build/` rebuilt both levels from the RTL to GDS, ran
`signoff run --release` on `amp_model` and then on `mimetite`, the project's own checks (the
partition's context among them), flat timing in both modes at three corners, the hand-off and the
path and clock records (record in [runs/release-5.rst](runs/release-5.rst)). The RTL is the one of
Release 1.0. Both levels gave **SIGNOFF PASS** with the release bars, DRC and LVS included; flat
timing met setup, hold and all 40 port budget rows; the clock report passed, with the levels'
offset within 0.05 ns at both corners on both clocks. The global routes of both levels end without
overflow, and the detailed route stage stops on any. The layouts are those of run O2, built locally
from the same files: both final DEFs are byte for byte the same. A first candidate, commit 7c90f86
(run M5, [runs/release-4.rst](runs/release-4.rst)), passed the same run but reached detailed
routing with 167 tracks of global route overflow at the top and 2 in the partition; the commits
after it narrow the supply via stacks, leave the antenna diodes off the pin buffer stubs and add the
stop (runs O1 and O2, [runs/closure-3.rst](runs/closure-3.rst)). The commits after a1b07f0 add
records, documents, a four-state run of the final netlists and a density run, and change no RTL,
constraint, flow setting or layout.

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
- At both levels the via stacks from the TopMetal1 straps down to the rails are two cuts wide
  instead of ten across the strap, which had closed about nine Metal2 and nine Metal4 tracks at
  each; the top's antenna diodes sit only on the long partition nets, not on the stubs between the
  partition pins and their buffers, which had filled the rows at the pins; and detailed routing
  starts only from a global route without overflow. The overflow fell from 167 tracks to none at
  the top and from 2 to none in the partition, and the top's static drop rose from 0.19% to 0.35%
  of its 1.0% share (runs O1 and O2, [runs/closure-3.rst](runs/closure-3.rst)).
- Spare cells for metal-only changes: 500 in each partition and 340 at the top, 1.5% of each
  level's cells, listed in the hand-off notes.
- The hand-off has Liberty views of mode `shift`, constraints resolved per mode and corner, and a
  tester rule for `scan_en` from a timing run of its arrival.

| figure | Release 1.0 (M2) | Release 1.1 (M6) |
|---|---|---|
| partition setup / hold (ns) | +0.409 / +0.129 | +0.286 / +0.115 |
| top setup / hold (ns) | +0.707 / +0.109 | +0.942 / +0.069 |
| flat setup (slow) / hold (fast) (ns) | +0.408 / +0.044 (+0.109 as run F3 recounts it) | +0.285 / +0.068 |
| port budget rows met, earliest arrival at a partition input (fast, ns) | 40 of 40 | 40 of 40, +0.141 |
| top boundary registers after the partitions' registers, `clk` / `ring_clk` (slow, ns) | +0.371 / -0.170 | -0.007 / -0.010 |
| the same at the fast corner (ns) | not measured | +0.012 / +0.007 |
| global route overflow, top / partition (tracks) | 2,688 / not recorded | 0 / 0 |
| largest load on a partition output (slow) | 198 fF | 12.2 fF (20 fF in the constraints) |
| spare cells (partition, top) | none | 500, 340 |
| power (sign-off, `func`) | 206.8 mW | 205.8 mW |
| static IR drop, top / partition | 0.17% / 0.04% | 0.35% / 0.12% (0.19% / 0.05% in M5) |
| cell area (partition, top) | 443,205, 385,150 um2 | 456,149, 391,978 um2 |

The top's worst hold, +0.069 ns at the fast corner in its own sign-off, is into an address pin of
fading table 0's SRAM; flat timing's, +0.068 ns, is on the removal check from the ring reset
synchronizer to the ring tail's registers. Run M5 had +0.113 and +0.107 ns.

What stays open:

- the global routes end without overflow only after the reroutes that follow the repairs of the
  global route stage: the first route of the partition leaves 3 tracks and that of the top 1, in
  the south arm of the vertical channel where the reference streams pass the lower partitions'
  pins, whose vertical tracks stay in use nearly to the last. A later change there may need the
  stop before detailed routing to be met again;
- the clock balance takes an allowance of 0.07 ns (slow) and 0.03 ns (fast) on `clk`, for how much
  later the routed tree arrives than the estimate after the tree in runs N1 to N4. A top placed
  differently may need another; the clock report would then fail;
- the size: 31,310 cells in the partition against its estimate of 18,000, so both levels hold
  about 140,000 logic cells against the planned 85,000. Both levels meet the die-area goals;
- neither level has fill, and the release's DRC left the density rules out. Run D1
  ([runs/density-1.rst](runs/density-1.rst), `make density-LEVEL` of its time) ran them on the unfilled
  layouts: the block is below the lower limits on Activ (30.0% against 35%), Metal1 to Metal5
  (12.3% to 25.9% against 35%) and TopMetal1 (17.1% against 25%), globally and in up to 35 of the
  800 um windows. A release run of the top leaves out the kit's extra rules too, as the sign-off
  command does above 10,000 cells;
- the surviving mutants listed in tb/mutants.rst;
- sign-off's RTL check rests some compare points on random cycles (run E1 proves the multiplier
  units);
- `scan_en` is timed only by the project's own run, and its latest arrival takes more than one
  `clk` period (hand-off notes, section Scan enable);
- the four-state test of `make signoff` runs on the RTL, whose `scan_out` does not show the ends of
  the chains stitched in layout. On the final netlists (`make four-state-netlist`, run X1,
  [runs/four-state-1.rst](runs/four-state-1.rst)) the partition passes with its data inputs at zero,
  and the top fails: `scan_out[6]` ends on a combiner's sample register, which holds the delay
  line SRAM's unknown output until the first carrier beat. No other output is unknown;
- there is still no functional or metal-only ECO script, though the spare cells are in place (Release
  1.2 adds the first);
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
| throughput, at most 2 cycles per port sample (66.5 MS/s) | 2.0 cycles (66.5 MS/s), worst port | M6 (top bench `workload`), a1b07f0 |
| carrier input to port output, at most 26 cycles plus 2d | 25 cycles, worst carrier | M6 (top bench `workload`), a1b07f0 |
| reference to last coefficient, at most 11 cycles at depth 2 | 11 (14 at depth 3, bound 14) | M6 (tests/lms_latency), a1b07f0 |
| setup at the slow corner, 0.23 ns uncertainty, 5% derates | partition +0.286 ns, top +0.942 ns, flat +0.285 ns | M6, a1b07f0 |
| hold at the fast corner | partition +0.115 ns, top +0.069 ns, flat +0.068 ns | M6, a1b07f0 |
| partition port budgets in all four placed contexts | all 40 rows met | M6 (flat timing), a1b07f0 |
| partition utilization 56% | 54% after the scan swap, 56% placed; 58.2% routed (cells and SRAM over the core) | P1, 622fa5f; M6 |
| Release 2.0: partition outline from its placed cells at 56% | 57.4% placed in Release 1.3's core (open); 56.4% with the core moved out, which failed the density rules | V1, V2 |
| Release 2.0: die at most 5,560,000 um2 | 6,175,180 um2, open after three attempts (`signoff/pending`) | A2, U1 |
| channels between partitions at most 80 um | 79.68 and 79.80 um | P1, 622fa5f |
| top outline about 3:2 | 1.495 | M6 (tests/check_top_layout.tcl), a1b07f0 |
| partition static IR drop within its 2.0% share | 0.12% (1.43 mV) | M6, a1b07f0 |
| top static IR drop within its 1.0% share, fed at the TopMetal2 strap ends | 0.35% (4.17 mV) | M6, a1b07f0 |
| no DC current-density violation | worst segment at 0.20 of its limit (a Metal1 rail of the top); worst via at 0.08 (two cuts under a TopMetal1 strap) | M6 (tests/check_current_density.py), a1b07f0 |
| equal clock insertion at the four partition pins | within 0.001 ns on both clocks, 0.47 ns at the slow corner | M6 (clock report), a1b07f0 |
| the top's registers at the partitions clocked with the partitions' registers, within 0.05 ns | -0.007 ns (`clk`) and -0.010 ns (`ring_clk`) slow, +0.012 and +0.007 ns fast | M6 (clock report), a1b07f0 |
| SRAM clock pins at most 0.5 ns before their capture registers | 0.11 to 0.41 ns at the slow corner | M6 (clock report), a1b07f0 |
| sign-off of both levels | SIGNOFF PASS with the release bars, DRC and LVS clean | M6, a1b07f0 |
| mutants caught (bars 85% of 30, 70% of 20 in control) | partition 28/30 and 20/20, top 29/30 and 17/20 | M6, a1b07f0 |
| line and branch coverage, 90% | 100% and 100% at both levels | M6, a1b07f0 |
| detailed routing starts from no global route overflow | 0 tracks at both levels, and the detailed route stage stops on any | O2 and M6, a1b07f0 |
| Release 1.2 clip flag as a metal-only ECO: no base-layer change | `frozen`: 0 changes to base layers, pins, pin order and outline (0 cells added, removed, moved or resized, run K1, whose final DEF M8 repeats) | M8, 0abe937 |
| sign-off of the patched top | SIGNOFF PASS with the release bars, DRC and LVS clean; flat timing and 40 of 40 budget rows met | M8, 0abe937 |
| patched top: throughput and latency unchanged | 2.0 cycles a sample, 25 cycles | M8 (top bench `workload`), 0abe937 |
| Release 1.3 fill: the kit's density rules on the whole block | every rule passes in the top's release DRC; the partition alone fails only TM2.c (TopMetal2, the top's layer; pending) | M10, 059bcb9 |
| the margins cover the fill's effect at both corners | bound with grounded fill: partition setup +0.181 ns, top +0.667 ns, flat +0.180 ns at the slow corner; flat hold +0.110 ns at the fast corner; 40 of 40 budget rows met | M10, 059bcb9 |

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

Other targets: `make place` (both levels through placement), `make route`, `make gds`, `make fill`
and `make views` for the layout stages, `make handoff` for the hand-off views of both levels in
`build/handoff/` (see [doc/handoff.rst](doc/handoff.rst)), `make handoff-copies`, which copies the
abstracts and timing views into `views/`, `make record`, which writes the routed levels' main figures
into `runs/signoff.csv` (commit both after a layout change, since a release run compares with them),
`make partition-context`, which writes the partition's port loads and drivers from the routed top
(`make partition-context-check` tests that the committed ones still cover it), and `make
congestion-LEVEL`, which draws the global route's congestion. `make signoff RELEASE_RUN=name`
rebuilds every level from a clean checkout to its filled GDS, runs the sign-off command with its
release bars (the top's DRC with the kit's density rules over the whole block), the project's own
checks, flat timing, the hand-off and the run's path and clock records (`build/records/`), and then
measures the fill's effect on timing and the density of each layer. Flat timing fails on a negative
setup or hold slack in any mode and corner, on any slew, capacitance or fanout violator of the flat
design, and on a partition port budget missed in either mode (specification, section Partition port
budgets). The fill's timing bound fails on a negative slack with fill, and `make flat-timing-fill`
runs flat timing and the clock report's flat sessions on the fill's parasitics with the same
verdicts. `make four-state-netlist` runs
the four-state benches on both levels' final netlists with their data inputs at zero. It is outside
`make signoff` and fails on the top (run X1). `make density-amp_model` runs the sign-off's DRC with
the kit's density rules on the filled partition alone. `make fill-LEVEL`, `make fill-parasitics`,
`make flat-timing-fill`, `make fill-density` and `make fill-picture` draw and measure the fill. `make area-units` synthesizes every unit
of both levels alone and writes the area table of each level into `build/area/` (specification, section
Area by unit, run A1), and `make area-trials` tries the synthesis settings that may save area on the
partition and its multiply-accumulate array. `make routed-timing-LEVEL` reports a routed level's
slack as the flow's final step extracts it, and `ROUTED_TIMING_RESISTANCES` can name another script
of cut resistances to compare with.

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
