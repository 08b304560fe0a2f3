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

<img src="doc/images/mlse_tile_route.png" alt="Routed decoder tile" width="120">

The routed tile, 42.228 x 96.120 um (commit abd6b80).

**Status:** the tile is signed off (SIGNOFF PASS, run 9). The top is routed
to GDS and is not signed off: its whole run (run 10) passed 27 checks and
failed on static IR drop, two lists of unused AXI bits (since listed with
their reasons) and its runs record. The block as a whole is therefore not
signed off. The RTL is frozen at commit 8246d97.

## Targets and results

The figures below name the run (see `runs/`) and the commit they come from.

| Target | Limit | Tile | Top | Run, commit |
|---|---|---|---|---|
| Setup slack at SS, 5% OCV | >= 0 | +34.6 ps | +36.7 ps | sign-off runs 9 (abd6b80) and 10 (246da76) |
| Hold slack at FF | >= 0 | +10.2 ps | +6.1 ps | as above |
| Flat timing across the hierarchy | >= 0 | | setup +14.0 ps, hold +9.6 ps | own check, 6a989ee |
| Sustained symbol rate | >= 25.2 GSym/s | 25.21 GSym/s | | bench, 8246d97 |
| Tile utilization (routed) | 62% +/- 1 | 62.31% | | run 9, abd6b80 |
| Channels between tiles | <= 10 um | | 6.156 / 6.210 um | floorplan check, 246da76 |
| SLVT share | <= 25% | 3.75% | 2.94% | synthesis and final netlists |
| Idle / full-load power | <= 15% | 5.4% | 10.8% | own check, 6a989ee |
| Static IR drop | 1% tile, 2% top | 0.22% | 5.65% (miss) | runs 9 and 10 |
| clk to axi_clk register skew | <= 30 ps | | 21.7 ps | own check, 6a989ee |
| Scan chains | <= 300 flops | 200 | 256 | scan shift check |
| Mutants caught | 85% / 70% | pass | 30/30, 19/20 | bench runs, 6a989ee |

## Closed and open

Closed: specification, interface and review table; reference model and
cases; RTL of every unit; testbench of twelve runs; synthesis, floorplan,
bit-sliced placement, scan, clock tree, routing and GDS at both levels; tile
sign-off; the project's own checks (bit-sliced sites, floorplan, scan shift,
four-state simulation, flat timing, clock skew, power ratio).

Open items stand in `signoff/pending` with their figures: the top's static
IR drop of 5.65% against 2%, and the top's runs record. The own checks (flat
timing, clock skew, power ratio, scan shift, four-state simulation,
bit-sliced sites, floorplan) pass on the layout of commit 6a989ee, which
the flow rebuilds. The top's whole sign-off (run 10) ran on the layout of
commit 246da76, before the top's clock and repair changes that closed the
power ratio and the skew. `make signoff` has not yet been run from a clean
checkout end to end.
No SDC limits clock-path slew, so no clock-slew script is needed.

The design has about 225,000 placed cells with 12 tiles, against the
requirements' figure of about 325,000. The tile came out at 15,000 cells
against an estimate of 25,000, and 12 is the largest tile count accepted, so
the count stays at 12 (first runs record).

## Building and testing

The test command is `make ci`. It needs the installed EDA tools, which
`tools/README.rst` lists with their versions and the step each one runs, and
the machine's `signoff` command, which is the project's sign-off and a tool
that the project needs.

| Command | What it does |
|---|---|
| `make ci` | bench, coverage and mutants, synthesis, both levels through final layout, early and routed sign-off checks, floorplan check, equivalence |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each level and the project's own checks |
| `make cases` | the model's test cases |

Documents: `doc/specification.rst` (the block specification with its
floorplan and clocking), `doc/interface.rst` (ports and registers),
`doc/design_review.rst` (review findings and their coverage),
`tb/README.rst` (testbench runs). Runs: `runs/`.
