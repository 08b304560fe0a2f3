<!-- ------------------------------------------------------------------------ -->
<!-- README.md  Allspice-MLSE block overview                                  -->
<!-- ------------------------------------------------------------------------ -->

# Allspice-MLSE

Allspice-MLSE is a PAM4 maximum-likelihood sequence estimation decoder for
the compliance checker of a sampling-oscilloscope acquisition ASIC. Twelve
identical decoder tiles (`mlse_tile`) each equalize, decode and check one
record segment at two symbols per cycle, and the top (`mlse_top`) holds the
AXI4-Lite register file, the LMS update of the 1+αD target, pattern seeds,
error counters and the error-event stream. It is built as two hardened ASAP7
levels at 870 ps (1.149 GHz) at the SS corner, and the same layout serves a
part at 952 ps (1.05 GHz).

<img src="doc/images/mlse_top_eco2_route.png" alt="Routed top of release 1.4 with its twelve tiles" width="320">

The routed top of release 1.4, 295.272 x 227.880 um: the layout of release
1.3 with ECO 2 wired into its spare cells, its twelve tiles in two rows of
six and its own logic in the band along the north edge (commit f0d855c,
run 72, drawn by `make picture-top-eco`).

**Status:** release 1.4 makes ECO 2, a metal-only change of the released
top of release 1.3 that adds a live flag for dropped error events
(`STATUS[2]`) and an interrupt cause for it (`IRQ_ENABLE[1]`), built from 28
of the top's spare cells and new wires alone (interface description,
section 3.4; specification, section 13). The tile, the release 1.3
databases and every limit are unchanged, and `make` still rebuilds release
1.3. The edited top passed its own sign-off configuration at 870 ps, with
its frozen table holding ports, pins, outline, placement, base layers and
the clock tree (one reclocked spare flop excepted) to the release, and no
cell added, removed, moved or resized (run 72, record 35). Its masks differ
from release 1.3 in M2 to M7 and V1 to V6 alone. The release run of release
1.4 from a clean clone of commit 97e9728 gave SIGNOFF PASS for all three
(runs 73 to 75, record 36).

## Targets and results

Every figure below comes from the sign-off runs 61 (tile) and 62 (top) of
commit 16cac49 at 870 ps, run 72 of the edited top on the layout of commit
f0d855c, and the own checks of each (records 33 and 35), from sign-off
unless the last column names an own check.

| Target | Limit | Tile | Top, release 1.3 | Edited top, release 1.4 | Source |
|---|---|---|---|---|---|
| Setup slack at SS, 5% OCV, 870 ps | >= 0 | +1.45 ps | +1.24 ps | +1.24 ps | sign-off |
| Hold slack at FF | >= 0 | +4.34 ps | +13.27 ps | +10.99 ps | sign-off |
| Flat timing across the hierarchy, netlists | >= 0 | | setup +1.21 ps, hold +4.38 ps | setup +1.21 ps, hold +4.38 ps | own check (flat timing) |
| Flat timing across the hierarchy, tile views | >= 0 | | setup +1.21 ps, hold +13.37 ps | setup +1.21 ps, hold +11.03 ps | own check (flat timing) |
| Far tiles' scan outputs, flat setup | >= 0 | | +13.37 ps (netlists), +14.09 ps (views) | +13.58 ps, +13.65 ps | own check (flat timing) |
| Cells added, removed, moved or resized by the ECO | 0 | | | 0, 0, 0, 0 (116 nets rerouted) | sign-off (frozen, goals) |
| Sustained symbol rate | >= 25.2 GSym/s | | 27.59 GSym/s | 27.59 GSym/s | sign-off (bench) |
| Outline (frozen at RTL freeze) | <= 4,059 / 67,287 um2 | 4,059 um2 | 67,287 um2 | 67,287 um2 | sign-off (goals) |
| Tile utilization, routed and at global route | 62% +/- 1 | 62.61% and 62.61%, cell area 2,331.8 um2 with 14.14 um2 of islands | | | floorplan check |
| Spare-cell islands, reach of every row point | <= 20 um | 10 islands, 19.68 um | 38 islands, 19.79 um | 19.79 um; 26.27 um to an island with a free flop | floorplan check |
| Channels between tiles | <= 10 um | | 6.156 / 6.210 um | 6.156 / 6.210 um | floorplan check |
| SLVT share | <= 25% | 6.09% | 6.01% | 6.01% | own check |
| Sustained power at TT, 870 ps | <= 165.6 mW (6.00 pJ a symbol) | 12.54 mW | 158.3 mW (block) | 158.3 mW (block) | sign-off |
| Sustained power at TT, 952 ps | <= 153.97 mW | 11.46 mW | 145.40 mW (block) | 145.40 mW (block) | own check (power script) |
| Idle / full-load power | <= 15% | 5.54% | 14.33% (own cells), 5.97% (block) | 14.30%, 5.97% | own check |
| Static IR drop, sustained load | 1% tile, 2% top | 0.33% | 1.45% | 1.45% | sign-off |
| Top hold cells | reported | | 2,087 (2,221 in release 1.2) | 2,087 | flow netlist |
| Clock gates closed in idle stretches | all, spec. 10.1 | 12 tile root gates | 77 gates | 77 gates | own check (gating) |
| clk to axi_clk register skew | <= 30 ps | | 22.0 ps (SS), 13.9 ps (FF) | 27.69 ps (SS), 23.88 ps (FF) | own check |
| Bit-sliced registers at their sites | all | 472 of 472 (FFE delay line 40, path metrics 48, survivors 384) | | | own check on the routed DEF |
| Scan chains, spare flops included | <= 300 flops | 201 | 258 | 258 (axi_clk chain 166) | scan shift check |
| Mutants caught (all / control) | 85% / 70% | 100% / 95% | 100% / 95% | 100% / 95% | sign-off |
| Lines / branches covered | 90% / 90% | 100% / 100% | 99.7% / 99.4% | 99.7% / 99.4% | sign-off |

The block holds 222,818 placed cells: 15,922 in each tile (9,872 RVT,
5,081 LVT, 969 SLVT) and 31,754 in the top's own logic, of which 2,087 are
hold cells. The islands add 130 cells to each tile and 494 to the top, of
which ECO 2 uses 28. The top's idle ratio rose from 10.95% to 14.33% in
release 1.3, of which 3.0 points are the spare cells and the clock cells
that serve only the spare flops outside the band (0.273 mW in idle; 11.34%
without them, specification section 12). The setup slacks of +1.45 ps
(tile) and +1.24 ps (top) are the thinnest margins of the block: the
tile's sits on an FFE product inside it, the top's on an AXI input that
hold repair at FF pads against the fast corner's reference register
(record 32). ECO 2 taps no net of the AXI input paths within 50 ps of their
clock, and sign-off reads that path at +1.239 ps on the edited top against
+1.242 ps on the release (record 35).

## Closed and open

Closed: specification, interface, review table and integration notes;
reference model and cases; RTL of every unit, with the tile's cut-off fix
(ECO 1 of release 1.0.2) in the RTL; testbench of twelve runs and the tile's
own bench of four, both frozen since release 1.1; the clock gate check; the
counter wrap and `DROPS` saturation test; the proof that tile mutant 100
changes no output under resets of the specification's length; synthesis,
floorplan, bit-sliced placement, scan, clock trees, routing, power recovery,
routed repair and GDS at both levels; the sign-off of both levels in one run
from a clean checkout; the project's own checks (bit-sliced sites by group,
floorplan, scan shift, four-state simulation, clock gates, flat timing,
clock skew, power ratio of the tile, the top and the whole block); the
power of each level by cause (record 17); the flow's hold view, which now
reads what sign-off reads (record 18); hand-off views of both levels. No SDC
limits clock-path slew, so no clock-slew script is needed.

For release 1.2: the layout scripts keep to OpenROAD's commands and options,
with the layout tool's own options in `tools/` and the layouts unchanged
(record 21); the flat design's completeness check fails on damaged
parasitics (record 22); the tile's IR drop rise of release 1.1 was traced to
the east ends of its rails and mended by a quarter-pitch strap offset
(record 23); the release 1.1 layouts were timed at 870 ps by path class
(record 24); four layouts of the grade are recorded, with the offset of
global-route estimates at the grade (record 25); the power script runs at
952 ps with the block budget (`--max-block-mw`), seen to fail once at a
budget of 100 mW; the final SPEF carries no date; `make signoff` and
`make ci` from clean clones of the release commit d369af8 (record 26).

For release 1.3: flat timing reads every gate one switching input at a
time, as the kit's Liberty is characterized and sign-off reads it, which
settled the full adder's 24 ps difference between the two tile links, and
the top's power recovery keeps 10 ps instead of 40 (record 27); the four
readings of hold at the top's ports were traced to the port budget's
reference register, and the flow repairs routed hold in a session of the
fast corner alone, with 14 ps of margin at the top (record 28); the report
excerpts carry every check and item of both modes (record 29); spare-cell
islands at both levels, tried first on a tile with sign-off's equivalence,
LVS, DRC and constraint checks (record 30), held by the floorplan check,
seen to fail on a moved island and a floating input (record 31), and listed
in the hand-off views; the spare flops outside the top's band on leaves of
their own (record 32); `make signoff` from a clean clone (record 33).

For release 1.4: the tile view's minimum period was traced to the tile's
worst register-to-register setup path, an FFE product, timed at the clock
pin's slew limit of 305 ps (record 34). ECO 2 on the released top: the
patches to copies of the RTL and the benches (`eco/`), the scripted stage
`flow/eco_top.tcl` with its tap report, FF hold on the new paths and SS
setup on the edited database, the edited top's sign-off configuration with
its frozen table, its equivalence proof, the release's own checks on it
(the floorplan check exempts the listed used cells and was seen to fail on
a used cell left off the list), the layer comparison of the two GDS,
seen to fail on a moved cell, and its hand-off views (record 35).

Open, each with its record in `runs/`:

- The tile's Liberty view states a minimum period of 869.958 ps, its worst
  register-to-register setup path timed at 305 ps of clock slew, the last
  point of the clock pin's table. The top's sign-off reads +0.04 ps of
  minimum-period slack on the tile's clock pin at 870 ps, where the same
  path keeps +1.27 to +1.38 ps at the slews that the top delivers, +1.29 ps
  in flat timing and +1.45 ps in the tile's sign-off. A change inside the
  tile that costs more than 0.04 ps on that path fails the top's sign-off
  first. Release 1.4 changes no base layout, so this stays (record 34).
- ECO 2 takes the edited top's worst hold at FF from +13.27 to +10.99 ps,
  on the clk reset synchronizer, whose capture leaf is the one that the
  reclocked spare flop left; how that leaf's arrival moved was not traced.
  The clk to axi_clk skew rose to 27.69 ps at SS against 30 ps, now set by
  the DROPPED flop at the band's east end against `irq`. The tap on
  `drop_count[2]` keeps 5.5 ps of its 30.9 ps, and the flow's own final
  report, in its session of both corners, reads +0.14 ps there (record 35).
- Two spare flops are used, so points near islands 4_2 and 16_2 (146 um2 of
  rows) have no free spare flop within 20 um, and the worst distance to a
  free flop is 26.27 um. Scan patterns of release 1.3 do not fit a part
  with ECO 2, since two chains change length (integration notes, section 13).

- The top's `axi_clk` port budgets count from one of two registers that lie
  equally near the mean arrival at FF, 0.5 ps from it and within 0.01 ps of
  each other, and an AXI output padded against one reads about 12 ps lower
  against the other. The routed hold margin of 14 ps covers this; the
  constraints are not changed (record 28). The stage summaries of the
  routed repair and the final step still read hold in a session of both
  corners, 10 to 14 ps above the fast corner alone on the AXI outputs.
- Hold repair at FF alone pads the AXI inputs, which took the top's worst
  setup at SS from +10.1 to +1.2 ps; the stage stops if setup at SS falls
  below its margin of 0 ps (record 32). The tile's worst setup, +1.45 ps,
  lies on an FFE product inside it. Both are the block's thinnest margins.
- The top's own idle ratio is 14.33% against 15%. The spare cells and the
  clock cells of the spare flops outside the band take 3.0 points of it
  (specification, section 12), more than the plan's 0.5 points, since those
  flops need leaves, drivers and delay lines of their own.
- The flow's own timing sessions keep the layout tool's model of inputs that
  switch together, which flat timing turns off; on the top's own paths it
  reads up to 34.9 ps below flat timing (record 27).
- The flow reads the top's setup lower than sign-off does on the far tiles'
  scan outputs, whose port budget it takes from a different reference
  register (record 18), and sign-off reads some AXI inputs' hold up to
  14.45 ps above the fast corner alone; the latter was not traced (record
  28).
- Four property names of the timer that three own-check scripts use are
  refused by the installed OpenROAD (record 21); the scripts run in the
  layout tool.
- Top mutant 107 survives the sign-off's mutant check. It leaves the seed
  unit's matrix gate open after a record of no segment, which the clock gate
  check catches, but it changes no port in any run, and the sign-off's bench
  may not read inside the design. No proof was made (`tb/README.rst`,
  section 3).
- The clock gate check reads the gate enables and `record_active` inside the
  design, so it is a check of its own and does not count for the sign-off's
  mutants or coverage. Its cut-off window is one cycle looser than the
  specification where a beat follows the cut.
- The tile's own bench is an extra bench of the sign-off, which counts it
  for coverage and mutants but not in a `--release` run. There, only the
  block's bench counts, and the tile's control mutants read 18 of 20 with
  mutant 104 a survivor, above the 14 that the limit asks.
- The completeness check of the flat design (flat timing and clock skew)
  catches a top net driven by a tile's output pin and left out of the top's
  parasitics only in the flat timing's sessions on the tile views, not in
  the clock skew check (record 22).
- The floorplan check reads the DEF, which writes a firm placement as
  FIXED, and does not judge the islands' clearances from the bit-sliced
  columns, taps and pins, which the stage keeps (record 31).
- The tile's empty south-west corner and north-east edge come from its
  placement density of 0.70 against 0.59 needed (records 11 and 13).
- The sign-off command's mutant check stopped once in CI on commit 21803b8
  with "Text file busy" when it started one of its own run scripts. It is a
  fault of the command, and it has not come back in later CI runs.
- The design has 222,818 placed cells with 12 tiles, against the
  requirements' figure of about 325,000. The tile came out at 15,000 cells
  against an estimate of 25,000, 12 is the largest tile count accepted, and
  no logic was added to reach a size (first runs record).

## Releases

Release 1.4 makes ECO 2 on the released top of release 1.3: a live flag for
dropped error events (`STATUS[2]`, DROPPED) and an interrupt cause for it
(`IRQ_ENABLE[1]`), built from 28 spare cells of the top and new wires, with
every instance, its cell and its site as in release 1.3 (interface
description, section 3.4; specification, section 13; integration notes,
section 13). The tile, the RTL, the testbench and the layout scripts of
release 1.3 are unchanged; the ECO is kept as patches in `eco/` and the
scripted stage `flow/eco_top.tcl`, and `make signoff` builds release 1.3 and
then the edited top under `build/eco`. The edited top's masks differ from
release 1.3 in M2 to M7 and V1 to V6 alone. Its sign-off power at TT over
the sustained workload is 158.3 mW at 870 ps, and the power script gives
145.40 mW at 952 ps. A part without ECO 2 is served by the views of release
1.3.

Release 1.4 is commit 97e9728. To rebuild it: `git checkout 97e9728`, then
`make signoff` from a clean checkout with `build/` empty; the edited top and
its views are then under `build/eco/mlse_top`. From a clean clone of
97e9728, `make signoff` exited 0 after 43 minutes with SIGNOFF PASS for the
tile, the release top and the edited top, the own checks of both tops
passed and the hand-off views of both were written, with the layouts of
runs 61, 62 and 72 byte for byte (runs 73 to 75, record 36), and `.ci/run`
passed in 9.4 minutes. The commit after 97e9728 adds only the release run's
record.

Release 1.3 adds 10 spare-cell islands to each tile and 38 to the top (13
RVT cells each: gates with their inputs tied and outputs open, and one scan
flop on a chain), so that a change of a few gates and one register near any
point of either level can be made in the wires and vias alone
(specification, section 12; integration notes, section 12). It settles the
top's margins of release 1.2 at their causes: the power recovery keeps
10 ps instead of 40 (record 27), and routed hold is repaired at the fast
corner alone with 14 ps of margin instead of 15 ps in a session of both
corners (record 28). The RTL, the testbench, the outlines, the 870 ps grade
and every limit are unchanged. Sign-off power at TT over the sustained
workload is 158.3 mW at 870 ps, and the power script gives 145.40 mW at
952 ps.

Release 1.3 is commit cebbb07; its layouts are those of commit 16cac49,
which only documents and records follow. To rebuild it: `git checkout
cebbb07`, then `make signoff` from a clean checkout with `build/` empty.
From a clean clone of cebbb07, `make signoff` exited 0 after 31 minutes with
SIGNOFF PASS for both levels, the own checks passed and the hand-off views
were written, with the same layouts and figures as runs 61 and 62 (runs 63
and 64, record 33), and `.ci/run` passed in 11.7 minutes. The commit after
cebbb07 adds only the release run's record.

Release 1.2 closes the design of release 1.1 at 870 ps (1.149 GHz) at SS,
so that one layout serves a 1.05 GHz and a 1.15 GHz part. The RTL, the
testbench, the limits and the outlines are unchanged. The periods of the
constraints and design files, the tile's `scan_out` budget (half the period
plus 215 ps for the top's route), the supply straps of both levels and the
top's setup and hold margins changed (records 21 to 25). Sign-off power at
TT over the sustained workload is 159.0 mW at 870 ps (27.59 GSym/s,
5.76 pJ a symbol) and the power script gives 146.07 mW at 952 ps.

Release 1.2 is commit d369af8 and stays buildable from it. To rebuild it:
`git checkout d369af8`, then `make signoff` from a clean checkout with
`build/` empty; its layouts carry no spare cells. From a clean
checkout of it, `make signoff` exited 0 after 28 minutes with SIGNOFF
PASS for both levels, the own checks passed and the hand-off views were
written (runs 48 and 49, record 26), and `make ci` passed in 10.0 minutes.
Commit af3d4a7, named as release 1.2 first, signs off the same layouts
(runs 46 and 47) but fails `make ci` at its design file check, since its
design files wrote the periods as 0.870 and 1.740 where their generator
writes 0.87 and 1.74; d369af8 writes them as the generator does. The
commit after d369af8 adds only the release run's record and excerpts.

Release 1.1 is commit 1bd2cc7. To rebuild it: `git checkout 1bd2cc7`, then
`make signoff` from a clean checkout with `build/` empty; it closes at
952 ps. It lays both levels out again from the RTL with ECO 1 folded in
(`rtl/tile_segment.sv`), with the testbench frozen. Its flow reads the
parasitics that sign-off extracts, pads only hold ends that miss, recovers
power by threshold voltage on routed wires and repairs slew, setup and hold
there, and aims the tile's clock tree at 50 ps of slew (records 17 to 19).
Sign-off power at TT over the sustained workload fell from 151.3 to
142.07 mW, 6.1%. From a clean checkout of it,
`make signoff` exited 0 after 31 minutes with SIGNOFF PASS for both levels,
the own checks passed and the hand-off views were written (runs 40 and 41,
record 20), and `make ci` passed in 11.8 minutes. The commit after it adds
only the release run's record and excerpts.

Release 1.0.2 is commit df8ed4f. It added the clock gate check, the tile's
own bench, and ECO 1, which mended the fault that the tile's bench found in
the released tile, as a patch to a copy of the RTL and a scripted change on
the released routed tile. From a clean checkout of it, `make signoff` gave
SIGNOFF PASS for both levels after ECO 1 and SIGNOFF OPEN for the released
levels (runs 30 to 33, record 16). To rebuild it: `git checkout df8ed4f`,
then `make signoff` from a clean checkout, with `build/` empty; its ECO
targets (`make eco-views`) write the ECO's hand-off views under
`build/eco`.

Release 1.0.1 is commit 2e07803. It changed no design file, constraint or
layout script against release 1.0, and added the exact-latency checks of the
bench, the DONE-clear, `ALPHA_STATUS` and counter-limit cases, and the proof
of tile mutant 100 (runs 25 and 26, record 15).

Release 1.0 is commit ea2beff (runs 21 and 22).

## Hand-off views

`make views` writes the views of each level from its final layout into
`build/LEVEL/handoff/`. They are built, never committed.

| View | Tile | Top | Corners, modes |
|---|---|---|---|
| GDS | `mlse_tile.gds` | `mlse_top.gds`, tiles merged in | |
| LEF abstract with pins, obstructions and supply pins | `mlse_tile.lef` (VDD, VSS on M5) | `mlse_top.lef` (VDD, VSS on M9) | |
| Netlist of the logic, without taps, fill and decap | `mlse_tile.v` | `mlse_top.v` | |
| Netlist of every cell, with supply connections | `mlse_tile.physical.v` | `mlse_top.physical.v` | |
| SPEF from the final extraction | `mlse_tile.spef` | `mlse_top.spef` | |
| Liberty timing model | `mlse_tile_{SS,TT,FF}.lib` | `mlse_top_{SS,TT,FF}.lib` | SS, TT, FF |
| SDC | `mlse_tile.{func,shift}.sdc` | `mlse_top.{func,shift}.sdc` | func, shift |
| Spare cells: instance, cell, x, y, orientation | `mlse_tile.spare_cells.tsv` (130) | `mlse_top.spare_cells.tsv` (494) | |

`make eco-views` writes the same views of the edited top of ECO 2 into
`build/eco/mlse_top/handoff/`, from its final database and with the tile's
views of release 1.3. Its spare-cell list leaves out the 28 cells that ECO 2
uses and holds 466.

Each Liberty corner is written in a session of its own, from constraints
without input drivers, and carries the level's derates in its setup and hold
checks. `doc/integration.rst` describes their use.

## Building and testing

The test command is `make ci`. It needs the installed EDA tools, which
`tools/README.rst` lists with their versions and the step each one runs, and
the machine's `signoff` command, which is the project's sign-off and a tool
that the project needs.

| Command | What it does |
|---|---|
| `make ci` | bench, coverage and mutants of the tile and the top, counter limits, clock gate check, mutant proof, synthesis, both levels through final layout, early and routed sign-off checks, floorplan check, equivalence of the tile and the top, hand-off views, ECO 2 through routing with its equivalence proof, and the bench and mutants of the patched RTL |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each level, the project's own checks and the hand-off views, then the same for the edited top of ECO 2 |
| `make eco-top` | ECO 2 on the released top's routed database, its final files and GDS, under `build/eco/mlse_top` |
| `make equiv-top-eco` | the proof that the edited top equals the patched RTL |
| `make eco-checks` | the project's own checks on the edited top |
| `make eco-masks`, `make eco-views` | the changed layers of the edited top's GDS, and its hand-off views |
| `make views` | the hand-off views of both levels |
| `make own-checks` | the project's own checks on the final layouts |
| `make gating-check` | the clock gate check in the idle stretches of the bench's runs |
| `make counter-limits` | the counter wrap and `DROPS` saturation test |
| `make proof-mutants` | the proof that tile mutant 100 changes no output |
| `make picture-top` | the picture of the routed top |
| `make cases` | the model's test cases |

Documents: `doc/specification.rst` (the block specification with its
floorplan and clocking), `doc/interface.rst` (ports and registers),
`doc/integration.rst` (integration notes for the chip),
`doc/design_review.rst` (review findings and their coverage),
`eco/README.rst` (the ECOs and the patched bench's checks),
`tb/README.rst` (testbench runs), `tests/proofs/README.rst` (proofs of
surviving mutants). Runs: `runs/`.
