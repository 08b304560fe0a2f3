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

<img src="doc/images/mlse_top_revb_route.png" alt="Routed top of revision B with its twelve tiles" width="320">

The routed top of revision B (release 2.0), 295.272 x 227.880 um: its twelve
tiles in two rows of six and its own logic in the band along the north edge,
with the pins of release 1.4 (commit 1a54504, run 92, drawn by `make
picture-top`).

**Status:** release 2.0 is revision B of the top. ECO 2 of release 1.4, a
live flag for dropped error events (`STATUS[2]`) and an interrupt cause for
it (`IRQ_ENABLE[1]`), is now part of the RTL, the testbench and the
documents (interface description, section 3.4; specification, sections 8 and
13). The top is laid out again with all 494 spare cells of release 1.3 free,
the clock of its 18 far spare flops behind one gate per column on the
column's `clk` reset copy, and two more spare flops on `axi_clk` by the
register file (specification, section 12). The tile's layout is release
1.3's. Both levels give SIGNOFF PASS at 870 ps with the locked limits (runs
84 and 92, record 38). One target is open: the register file's reach to its
`axi_clk` spare flops, which three attempts missed (signoff/pending).

## Targets and results

Every figure below comes from the sign-off of the tile (run 84, commit
2740653, the layout of release 1.3) and of the top (run 92, commit
1a54504), and from `make own-checks` on those layouts (record 38), from
sign-off unless the last column names an own check.

| Target | Limit | Tile | Top, release 2.0 | Source |
|---|---|---|---|---|
| Setup slack at SS, 5% OCV, 870 ps | >= 0 | +1.45 ps | +6.08 ps | sign-off |
| Hold slack at FF | >= 0 | +4.34 ps | +13.82 ps | sign-off |
| Flat timing across the hierarchy, netlists | >= 0 | | setup +1.29 ps, hold +4.38 ps | own check (flat timing) |
| Flat timing across the hierarchy, tile views | >= 0 | | setup +4.35 ps, hold +13.94 ps | own check (flat timing) |
| Far tiles' scan outputs, flat setup | >= 0 | | +4.94 ps (netlists), +14.66 ps (views) | own check (flat timing) |
| Sustained symbol rate | >= 25.2 GSym/s | | 27.59 GSym/s | sign-off (bench) |
| Outline (frozen at RTL freeze) | <= 4,059 / 67,287 um2 | 4,059 um2 | 67,287 um2 | sign-off (goals) |
| Ports, pin sides, pin order, outline | as release 1.4 | | equal, every pin at its place | `scripts/lef_pins.py` on the hand-off LEF |
| Tile utilization, routed | 62% +/- 1 | 62.61%, cell area 2,331.8 um2 with 14.14 um2 of islands | | floorplan check |
| Spare-cell reach of every row point to an island centre | <= 20 um | 19.68 um | 19.79 um | floorplan check |
| Reach of every row point to a free `clk` spare flop | <= 20 um | | 19.93 um | floorplan check |
| Reach of every `u_regs` cell to a free `axi_clk` spare flop | <= 20 um | | **134.19 um, open** (105 of 1,111 cells over 20 um) | floorplan check, signoff/pending |
| Far spare flops clocked and timed in both modes | all | | 18 of 18, gate enables +146.3 ps hold at FF | own check (far gates), sign-off |
| Channels between tiles | <= 10 um | | 6.156 / 6.210 um | floorplan check |
| SLVT share | <= 25% | 6.09% | 6.35% | own check |
| Sustained power at TT, 870 ps | <= 165.6 mW (6.00 pJ a symbol) | 12.54 mW | 157.96 mW (block) | sign-off |
| Sustained power at TT, 952 ps | <= 153.97 mW | 11.46 mW | 145.11 mW (block) | own check (power script) |
| Idle / full-load power | <= 15% | 5.54% | 12.33% (own cells), 5.85% (block) | own check |
| Spare cost of the top's idle ratio | <= 0.5 points | | 0.36 points (12.33% with, 11.96% without) | own check (power script) |
| Static IR drop, sustained load | 1% tile, 2% top | 0.33% | 1.33% | sign-off |
| Top hold cells | reported | | 1,722 (2,087 in release 1.3) | flow netlist |
| Clock gates closed in idle stretches | all, spec. 10.1 | every gate in 12 runs | every gate in 12 runs | own check (gating) |
| clk to axi_clk register skew | <= 30 ps | | 25.41 ps (SS), 6.29 ps (FF) | own check |
| Bit-sliced registers at their sites | all | 472 of 472 (FFE delay line 40, path metrics 48, survivors 384) | | own check on the routed DEF |
| Scan chains, spare flops included | <= 300 flops | 201 | 258 (`axi_clk` chain 168) | scan shift check |
| Mutants caught (all / control) | 85% / 70% | 100% / 95% | 100% / 95% | sign-off |
| Lines / branches covered | 90% / 90% | 100% / 100% | 99.7% / 99.4% | sign-off |

The block holds 222,555 placed cells: 15,922 in each tile (9,872 RVT,
5,081 LVT, 969 SLVT) and 31,491 in the top's own logic, of which 1,722 are
hold cells. The islands add 130 cells to
each tile and 496 to the top. The far gates take the spare cost of the top's
idle ratio from 3.0 points in release 1.3 to 0.36, since the far drivers,
delay lines, leaves and flops see no edge after reset. The thinnest setup
margin of the block is the tile's +1.45 ps on an FFE product inside it
(+1.29 ps in flat timing); the top's own worst is +6.08 ps on the result
counting of `u_count`, and the AXI input that set release 1.3's +1.24 ps
is no longer the worst (record 38).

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
seen to fail on a moved cell, and its hand-off views (record 35), all of
which stay in commit 97e9728.

For release 2.0: the leaf trace of release 1.4's hold loss at the clk reset
synchronizer, whose capture leaf ECO 2's reroute took 3.18 ps later (record
37); ECO 2 in the RTL, the testbench and the documents, and its stage,
patches and configuration out of main; the far gates on the column reset
copies; the two `axi_clk` spare flops; the band lines' trim, which counts
the later leaves of a line; the `axi_clk` leaves at their registers; the
pins fixed at release 1.4's places from a table written from its view; the
floorplan check's reach per clock and far-gate structure, seen to fail on
release 1.3's top; the power script's spare cost, seen to fail on release
1.3's top; `make far-gates`, seen to fail on release 1.3's top; the LEF pin
comparison, seen to fail on two swapped pins (record 38).

Open, each with its record in `runs/`:

- Not every cell of the register file lies within 20 um of an `axi_clk`
  spare flop: 105 of its 1,111 cells stand farther, up to 134.19 um, at its
  address inverters beside the AXI pins at x = 217 um. Held in a placement
  region within the flops' reach, the register file met the target and
  closed with the pin placer's pins, but with release 1.4's pins the routed
  hold repair took setup at SS to -21.3 ps on its address inputs, and
  holding its registers alone left 66 cells out and missed setup by 4.9 ps.
  The item stands in `signoff/pending`, and the floorplan check prints it as
  OPEN (record 38).
- Routed hold repair runs at FF alone and cannot see setup at SS, so where
  its buffers go on a shared input it can take a long branch under the
  margin; the stage then stops. This ended three of revision B's layouts
  (record 38).

- The tile's Liberty view states a minimum period of 869.958 ps, its worst
  register-to-register setup path timed at 305 ps of clock slew, the last
  point of the clock pin's table. The top's sign-off reads +0.04 ps of
  minimum-period slack on the tile's clock pin at 870 ps, where the same
  path keeps +1.27 to +1.38 ps at the slews that the top delivers, +1.29 ps
  in flat timing and +1.45 ps in the tile's sign-off. A change inside the
  tile that costs more than 0.04 ps on that path fails the top's sign-off
  first. Release 2.0 does not lay the tile out again, so this stays (record
  34).
- The tile's spare flops all sit behind its root clock gate, so its
  free-clock logic (port registers and segment control) has no spare flop
  that is clocked while the gate is shut; the next tile layout is to take
  the flop of the islands nearest its pin areas from the free clock
  (integration notes, section 12.5).
- Scan patterns of release 1.3 or 1.4 do not fit the top of revision B,
  whose chains hold the two registers of ECO 2 and the two `axi_clk` spare
  flops (integration notes, section 12.1).
- The top's `axi_clk` port budgets count from one of two registers that lie
  equally near the mean arrival at FF, 0.5 ps from it and within 0.01 ps of
  each other, and an AXI output padded against one reads about 12 ps lower
  against the other. The routed hold margin of 14 ps covers this; the
  constraints are not changed (record 28). The stage summaries of the
  routed repair and the final step still read hold in a session of both
  corners, 10 to 14 ps above the fast corner alone on the AXI outputs.
- The tile's worst setup, +1.45 ps, lies on an FFE product inside it, the
  block's thinnest margin.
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
- Top mutant 108 (107 before ECO 2 was in the RTL) survives the sign-off's
  mutant check. It leaves the seed unit's matrix gate open after a record of
  no segment, which the clock gate check catches, but it changes no port in
  any run, and the sign-off's bench may not read inside the design. No proof
  was made (`tb/README.rst`, section 3).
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
- The design has 222,555 placed cells with 12 tiles, against the
  requirements' figure of about 325,000. The tile came out at 15,000 cells
  against an estimate of 25,000, 12 is the largest tile count accepted, and
  no logic was added to reach a size (first runs record).

## Releases

Release 2.0 is revision B of the top. ECO 2 of release 1.4 is in the RTL,
the testbench and the counter-limit bench, as its three patches applied
unchanged. The top is laid out again with 496 free spare cells: the 18 far
spare flops are clocked behind one gate per column, enabled by the column's
`clk` reset copy with `scan_en` as test enable, and the two band islands
nearest the register file each hold a second flop on `axi_clk` (interface
description, section 3.4; specification, sections 12 and 13; integration
notes, section 12). The tile's layout, the outline, the ports and their
places, the 870 ps grade and every limit are those of release 1.4. Sign-off
power at TT over the sustained workload is 157.96 mW at 870 ps, and the
power script gives 145.11 mW at 952 ps.

Release 2.0 is commit 001d597. To rebuild it: `git checkout 001d597`, then
`make signoff` from a clean checkout with `build/` empty. From a clean clone
of 001d597, `make signoff` exited 0 after 28 minutes with SIGNOFF PASS for
both levels, every own check passed (the register file's reach printed as
open, as listed) and the hand-off views of both levels were written. The
tile's files matched release 1.3's and the top's those of run 92 byte for
byte, and the top's LEF view matched release 1.4's (runs 93 and 94, record
39), and `.ci/run` passed in 8.9 minutes. The commits after 001d597 add
records and documents alone.

Release 1.4 is commit 97e9728, and it stays buildable from there: `git
checkout 97e9728`, then `make signoff` from a clean checkout with `build/`
empty builds release 1.3's layouts and the edited top of ECO 2 under
`build/eco/mlse_top`, with the ECO's stage, patches and sign-off
configuration of that commit. It made ECO 2 on the released top of release
1.3 from 28 spare cells and new wires, with every instance, its cell and its
site as in release 1.3; the edited top's masks differ from release 1.3 in M2
to M7 and V1 to V6 alone. From a clean clone of 97e9728, `make signoff`
exited 0 after 43 minutes with SIGNOFF PASS for the tile, the release top
and the edited top (runs 73 to 75, record 36), and `.ci/run` passed in 9.4
minutes.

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
| Spare cells: instance, cell, x, y, orientation | `mlse_tile.spare_cells.tsv` (130) | `mlse_top.spare_cells.tsv` (496) | |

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
| `make ci` | bench, coverage and mutants of the tile and the top, counter limits, clock gate check, mutant proof, synthesis, both levels through final layout, early and routed sign-off checks, floorplan check, equivalence of the tile and the top, and hand-off views |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each level, the project's own checks and the hand-off views |
| `make far-gates` | the top's far spare gates and flops timed in both modes at SS and FF |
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
`eco/README.rst` (the method of a metal-only change, and ECO 2 of release 1.4),
`tb/README.rst` (testbench runs), `tests/proofs/README.rst` (proofs of
surviving mutants). Runs: `runs/`.
