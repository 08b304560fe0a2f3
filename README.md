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
levels at 952 ps (1.05 GHz) at the SS corner.

<img src="doc/images/mlse_top_route.png" alt="Routed top with its twelve tiles" width="320">

The routed top, 295.272 x 227.880 um, with its twelve tiles in two rows of
six and its own logic in the band along the north edge (commit ea2beff,
drawn by `make picture-top`).

**Status:** release 1.0.2 is the released layout of release 1.0.1 with one
functional ECO of the tile (ECO 1, `eco/README.rst`). `make signoff` from a
clean checkout of commit df8ed4f gave SIGNOFF PASS for the tile and the top
after ECO 1 (runs 32 and 33), the project's own checks passed on both the
released and the ECO's levels, and the hand-off
views of both were built. The configurations of the released levels now run
the tile's own bench, which fails on the released tile's fault that ECO 1
mends, so they end SIGNOFF OPEN with the rows of `signoff/pending` (runs
30 and 31). Commit df8ed4f is release 1.0.2.

## Targets and results

Every figure below comes from the release run on commit df8ed4f (runs 32 and
33 in `runs/`, the levels after ECO 1), from sign-off unless the last column
names an own check. The own checks that ECO 1 can move (cell mix, scan
shift, four-state, clock gates, power ratio, flat timing) ran on the ECO's
levels by `make eco-checks`, and the others on the released levels. ECO 1
changes one gate of the tile and four of its nets, and the top's own layout
is that of release 1.0 (commit ea2beff), so the layout figures are those of
the earlier releases.

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Setup slack at SS, 5% OCV | >= 0 | +35.4 ps | +49.9 ps | sign-off |
| Hold slack at FF | >= 0 | +10.2 ps | +8.7 ps | sign-off |
| Flat timing across the hierarchy | >= 0 | | setup +26.7 ps, hold +9.0 ps | own check |
| Sustained symbol rate | >= 25.2 GSym/s | | 25.21 GSym/s | sign-off (bench) |
| Outline (frozen at RTL freeze) | <= 4,059 / 67,287 um2 | 4,059 um2 | 67,287 um2 | sign-off (goals) |
| Tile utilization (routed) | 62% +/- 1 | 62.30% | | sign-off |
| Channels between tiles | <= 10 um | | 6.156 / 6.210 um | floorplan check |
| SLVT share | <= 25% | 5.81% | 6.66% | own check |
| Idle / full-load power | <= 15% | 5.4% | 11.6% (own cells), 5.7% (block) | own check |
| Static IR drop, sustained load | 1% tile, 2% top | 0.33% | 1.54% | sign-off |
| Clock gates closed in idle stretches | all, spec. 10.1 | 12 tile root gates | 77 gates | own check (gating) |
| clk to axi_clk register skew | <= 30 ps | | 7.3 ps (SS), 14.7 ps (FF) | own check |
| Bit-sliced registers at their sites | all | 472 of 472 (FFE delay line 40, path metrics 48, survivors 384) | | own check on the routed DEF |
| Scan chains | <= 300 flops | 200 | 256 | scan shift check |
| Mutants caught (all / control) | 85% / 70% | 100% / 95% | 100% / 95% | sign-off |
| Lines / branches covered | 90% / 90% | 100% / 100% | 99.7% / 99.4% | sign-off |

The block holds 223,148 placed cells: 15,841 in each tile and 33,056 in the
top's own logic, of which 3,264 are hold cells. Power at TT over the
sustained workload is 151.3 mW by sign-off.

## Closed and open

Closed: specification, interface, review table and integration notes;
reference model and cases; RTL of every unit; testbench of twelve runs,
which holds the block to the exact latencies of the specification's operating
figures and covers DONE clear in the completing cycle and `ALPHA_STATUS`
after `rst_n` alone; the tile's own bench at its pins, which holds it to the
start, round and drain figures and catches tile mutant 104 in the sign-off's
mutant check; the clock gate check, which holds all 89 clock gates of the
block to the idle figures of specification section 10.1 in every run of the
bench and catches mutants 104 and 107; ECO 1 of the tile, which mends the
fault that the tile's bench found; the counter wrap and `DROPS` saturation
test, by deposits in a bench of its own; the proof that tile mutant 100
changes no output under resets of the specification's length; synthesis,
floorplan, bit-sliced placement, scan, clock trees, routing and GDS at both
levels; the sign-off of both levels after ECO 1 in one run from a clean
checkout; the project's own checks (bit-sliced sites by group, floorplan,
scan shift, four-state simulation, clock gates, flat timing, clock skew,
power ratio of the tile, the top and the whole block); hand-off views of both
levels; reproducible layouts (a rebuild gives the same DEF, netlist, SPEF and
GDS, run record 9). No SDC limits clock-path slew, so no clock-slew script is
needed.

Open, each with its record in `runs/`:

- The released tile (release 1.0.1 RTL) fails the tile bench's
  `+test=cutoff` with 15 errors: when `enable` falls for one cycle during a
  segment, the beat accepted at the next edge starts a segment with no seed
  and no drain. No record of the block can reach it, since a tile's `enable`
  falls only at the record's end or with the tile's reset. ECO 1 mends it.
  The released configurations keep the failing run, so their coverage and
  mutant checks and the top's levels check stand in `signoff/pending`
  (record 16).
- Top mutant 107 survives the sign-off's mutant check. It leaves the seed
  unit's matrix gate open after a record of no segment, which the clock gate
  check catches, but it changes no port in any run, and the sign-off's bench
  may not read inside the design. No proof was made (`tb/README.rst`,
  section 3).
- The clock gate check reads the gate enables and `record_active` inside the
  design, so it is a check of its own and does not count for the sign-off's
  mutants or coverage.
- The tile's own bench is an extra bench of the sign-off, which counts it
  for coverage and mutants but not in a `--release` run. There, only the
  block's bench counts, and the tile's control mutants read 18 of 20 with
  mutant 104 a survivor, above the 14 that the limit asks.
- Hold repair at global route pads endpoints that already meet the flow's
  margin, which gives about half of the top's 3,264 hold cells (record 10).
- The tile's empty south-west corner and north-east edge come from its
  placement density of 0.70 against 0.59 needed. A density of 0.62 filled
  them and passed the tile's sign-off, but moved the tile's scan-output arcs
  so that the top's flat setup fell to +2.8 ps, and was not adopted
  (records 11 and 13).
- The sign-off command's mutant check stopped once in CI on commit 21803b8
  with "Text file busy" when it started one of its own run scripts, and
  failed the tile's bench target. It is a fault of the command, not of the
  design or the bench, and it has not come back in later CI runs.
- The design has 223,148 placed cells with 12 tiles, against the
  requirements' figure of about 325,000. The tile came out at 15,000 cells
  against an estimate of 25,000, 12 is the largest tile count accepted, and
  no logic was added to reach a size (first runs record).

## Releases

Release 1.0.2 is commit df8ed4f. It adds the clock gate check, the tile's
own bench, and ECO 1, which mends the fault that the tile's bench found in
the released tile. The RTL in `rtl/` and the layout scripts are those of
release 1.0.1, and ECO 1 is a patch to a copy of the RTL and a scripted
change on the released routed tile (`eco/README.rst`). From a clean checkout
of it, `make signoff` gave SIGNOFF PASS for both levels after ECO 1 and
SIGNOFF OPEN for the released levels, with the rows of `signoff/pending`,
passed the own checks on both, and wrote the hand-off views of both (runs
30 to 33, record 16). Chip integration takes the ECO's views from
`make eco-views`. The commits after it change only documents, records and
the script that writes the report excerpts.

Release 1.0.1 is commit 2e07803. It changes no design file, constraint or
layout script against release 1.0, and adds the exact-latency checks of the
bench, the DONE-clear, `ALPHA_STATUS` and counter-limit cases, and the proof
of tile mutant 100. From a clean checkout of it, `make signoff` gave SIGNOFF
PASS for both levels and passed the own checks, the counter-limit test and
the proof (runs 25 and 26, record 15), and `make ci` passed in 9.7 minutes.
The commits after it change only documents and records.

Release 1.0 is commit ea2beff. From a clean checkout of it, `make signoff`
rebuilt both levels from synthesis to GDS, gave SIGNOFF PASS for the tile
and the top, passed the project's own checks and built the hand-off views
(runs 21 and 22).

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
| `make ci` | bench, coverage and mutants of the released and the ECO's tile and of the top, counter limits, clock gate check, mutant proof, synthesis, both levels through final layout, ECO 1 on the routed tile, early, routed and frozen sign-off checks, floorplan check, equivalence of both tiles and the top, hand-off views |
| `make signoff` | every level from a clean checkout to GDS, ECO 1 included, the whole sign-off of each released and ECO level, the project's own checks and the hand-off views |
| `make views` | the hand-off views of both released levels (`make eco-views`: after ECO 1) |
| `make eco-tile`, `make eco-top` | ECO 1 on the released tile, and the top with the new tiles, under `build/eco` |
| `make eco-checks` | the project's own checks that ECO 1 can move, on the ECO's levels |
| `make gating-check` | the clock gate check in the idle stretches of the bench's runs |
| `make counter-limits` | the counter wrap and `DROPS` saturation test |
| `make proof-mutants` | the proof that tile mutant 100 changes no output |
| `make picture-top` | the picture of the routed top |
| `make cases` | the model's test cases |

Documents: `doc/specification.rst` (the block specification with its
floorplan and clocking), `doc/interface.rst` (ports and registers),
`doc/integration.rst` (integration notes for the chip),
`doc/design_review.rst` (review findings and their coverage),
`tb/README.rst` (testbench runs), `tests/proofs/README.rst` (proofs of
surviving mutants), `eco/README.rst` (functional ECOs). Runs: `runs/`.
