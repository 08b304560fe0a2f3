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

**Status:** both levels are signed off. The tile's whole run gave SIGNOFF
PASS on commit abd6b80 (run 9), and the top's whole run, with the tile's
views, gave SIGNOFF PASS on commit da5c63a (run 13). The project's own checks
pass on the same layouts. The RTL is frozen at commit 8246d97.

## Targets and results

The figures below name the run (see `runs/`) and the commit they come from.

| Target | Limit | Tile | Top | Run, commit |
|---|---|---|---|---|
| Setup slack at SS, 5% OCV | >= 0 | +34.6 ps | +44.4 ps | runs 9 (abd6b80) and 13 (da5c63a) |
| Hold slack at FF | >= 0 | +10.2 ps | +9.5 ps | as above |
| Flat timing across the hierarchy | >= 0 | | setup +12.1 ps, hold +9.9 ps | own check, da5c63a |
| Sustained symbol rate | >= 25.2 GSym/s | | 25.21 GSym/s | run 13 |
| Tile utilization (routed) | 62% +/- 1 | 62.31% | | run 9 |
| Channels between tiles | <= 10 um | | 6.156 / 6.210 um | floorplan check, da5c63a |
| SLVT share | <= 25% | 5.81% | 6.18% | own check on the final netlists, da5c63a |
| Idle / full-load power | <= 15% | 5.4% | 11.4% | own check, da5c63a |
| Static IR drop | 1% tile, 2% top | 0.22% | 1.85% | runs 9 and 13 |
| clk to axi_clk register skew | <= 30 ps | | 23.3 ps (SS) | own check, da5c63a |
| Scan chains | <= 300 flops | 200 | 256 | scan shift check |
| Mutants caught (all / control) | 85% / 70% | pass | 100% / 95% | run 13 |
| Lines / branches covered | 90% / 90% | | 99.7% / 99.4% | run 13 |

## Closed and open

Closed: specification, interface and review table; reference model and
cases; RTL of every unit; testbench of twelve runs; synthesis, floorplan,
bit-sliced placement, scan, clock trees, routing and GDS at both levels; the
sign-off of both levels; the project's own checks (bit-sliced sites,
floorplan, scan shift, four-state simulation, flat timing, clock skew, power
ratio). No SDC limits clock-path slew, so no clock-slew script is needed.

Open: `signoff/pending` is empty. `make signoff` has not yet been run from a
clean checkout end to end; the two signed-off runs were made on layouts that
the committed flow rebuilds, and CI rebuilt the top at da5c63a with the same
slack. The top's margins are modest (IR drop 1.85% against 2%, skew 23.3 ps
against 30 ps).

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
