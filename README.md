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

<img src="doc/images/mlse_top_scan_hold_route.png" alt="Routed top with its twelve tiles, scan ports timed for hold from the shift edge" width="320">

The routed top of commit c9ea11c, 295.272 x 227.880 um: its twelve tiles in
two rows of six and its own logic in the band along the north edge, with
the pins of release 1.4 (run 134, drawn by `make picture-top`).

**Status:** the main branch is release 2.3 with its scan ports timed for
hold from the shift edge: `scan_in` and `scan_out` take a 0 ps minimum
delay in both modes, as every functional port does, with half the period
kept as the maximum. Release 2.3's layout missed hold at 16 to 24 scan
inputs against it, by up to 37.35 ps at SS (run 132). The top was laid out
again with its tile, and routed repair now also repairs hold at the slow
corner alone. The top gives SIGNOFF PASS with every scan port's hold met in
both modes at SS, TT and FF, at least +5.48 ps at the scan inputs and
+38.63 ps at the scan outputs, and every own check passes (run 134, record
50). `make signoff` from a clean clone of commit 2647196 rebuilt that layout
byte for byte, and both levels gave SIGNOFF PASS with the locked limits (runs
135 and 136), with no item pending. The integration notes give the chip's side of the scan pins (section
7.2). The tile and both hand-off LEF views are release 2.3's byte for byte.

Release 2.3 gates every scan output of the top with `scan_en`,
with release 2.2's tile, RTL, testbench, ports, pin places and chains. One
AND gate on each of the 172 scan outputs, next to the chain's end, holds the
route to the west edge at 0 in functional mode, so those routes are timed
in shift alone and the global route step no longer buffers them. The top's
own power falls from 7.595 to 7.376 mW and its SLVT share from 8.04% to
4.01% (record 48). The 0.4 mW between sign-off's power and the power script
came from sign-off's tiles simulated from RTL, where `scan_out` is tied to
0, and is gone with the gates (record 47). Both levels give SIGNOFF PASS at
870 ps with the locked limits, and no item is pending. Release 2.3 is commit
97f0d89, and its release run from a clean clone passed (runs 130 and 131,
record 49). Release 2.2 (commit f1da399), release 2.1 (1c772e0) and release
2.0 (001d597) still build. The release history (`doc/releases.rst`)
gives every release with its commit, its runs and its rebuild steps.

## 1. Targets and results

Every figure of the top below comes from run 134, the sign-off of the top
laid out at commit c9ea11c, and the own checks on that layout (record 50),
which `make signoff` on commit 2647196 rebuilt byte for byte (runs 135 and
136);
the tile's come from the release run of release 2.3 (run 130, record 49),
on the layout of run 108, which run 134's build holds byte for byte. The
figures come from sign-off unless the last column names an own check or
script. The scan route power comes from release 2.3's run 127 (record 48),
whose chains, in the same order, and scan output gates run 134 keeps.

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Setup slack at SS, 5% OCV, 870 ps | >= 0 | +2.84 ps | +10.79 ps | sign-off |
| Hold slack at FF | >= 0 | +4.20 ps | +3.17 ps | sign-off |
| Hold at `scan_in` and `scan_out` from a 0 ps minimum, both modes, SS / TT / FF | >= 0 | | `scan_in` +20.89 / +12.86 / +5.48 ps, `scan_out` +132.28 / +76.62 / +38.63 ps (release 2.3: -37.35 ps at `scan_in`, run 132) | sign-off, `scripts/scan_port_hold.py` |
| Window in which a scan output changes after the shift edge | stated | | 46.63 ps (FF) to 537.14 ps (SS) | sign-off, `scripts/scan_port_hold.py` |
| Minimum-period slack on the tile's clock pin at the top | >= +2 ps | view 867.181 ps | +2.82 ps | sign-off |
| Flat timing across the hierarchy, netlists | >= 0 | | setup +2.82 ps, hold +2.32 ps (+12.54 ps at SS) | own check (flat timing) |
| Flat timing across the hierarchy, tile views | >= 0 | | setup +10.74 ps, hold +3.12 ps | own check (flat timing) |
| Scan outputs in `func` | constant | | 0, gated by `scan_en` on 172 of 172 | floorplan check, scan shift check |
| Scan outputs' setup in `shift` at SS | >= 0 | | +1,932.86 ps | sign-off |
| Delay from `scan_en` to a scan output at SS | stated | | 902.62 ps (the tester waits 1 ns) | `make scan-unload` |
| Scan chains in release 2.3's order, which is release 2.2's | all | | 172 of 172 | `scripts/chain_order.py` |
| AXI outputs' hold against every candidate reference | >= 0 | | +17.23 ps | `scripts/axi_references.tcl` |
| Sustained symbol rate | >= 25.2 GSym/s | | 27.59 GSym/s | sign-off (bench) |
| Outline (frozen at RTL freeze) | <= 4,059 / 67,287 um2 | 4,059 um2 | 67,287 um2 | sign-off (goals) |
| Ports, pin sides, pin order, outline | as release 2.3 | LEF byte for byte | LEF byte for byte | hand-off LEF compared with release 2.3's build |
| Tile utilization, global route and routed | 62% +/- 1 | 62.71% and 62.71% | | floorplan check |
| Reach of every row point to an island centre | <= 20 um | 19.68 um | 19.79 um | floorplan check |
| Reach of every row point to a `clk` spare flop | <= 20 um | 19.28 um | 19.93 um | floorplan check |
| Reach of every tile free-clock cell to a free-clock spare flop | <= 20 um | 14.20 um (10 flops) | | floorplan check |
| Reach of every `u_regs` cell to an `axi_clk` spare flop | <= 20 um | | 18.04 um (7 flops) | floorplan check |
| Spare flops clocked and timed in both modes | all | 20 of 20 | 45 of 45, gate enables timed at SS and FF | own check (far gates), sign-off |
| Channels between tiles | <= 10 um | | 6.156 / 6.210 um | floorplan check |
| SLVT share | <= 25%, top <= 7.04% | 6.14% | 4.29% (release 2.3: 4.01%) | own check |
| Sustained power at TT, 870 ps | <= 165.6 mW (6.00 pJ a symbol) | 12.58 mW | 158.3 mW (block) | sign-off |
| Top's own sustained power at TT, 870 ps | <= 7.39 mW | | 7.378 mW (release 2.3: 7.376 mW); power script 7.377 mW | sign-off, by instance |
| Scan output routes' power, sign-off | internal and switching gone | | 0.0025 mW, leakage alone (release 2.2: 0.0287 mW, 0.0146 of it internal and switching) | `scripts/scan_route_power.py` |
| Sustained power at TT, 952 ps | <= 153.97 mW | | 145.10 mW (block) | own check (power script) |
| Idle / full-load power | <= 15% | 5.68% | 12.70% (own cells), 5.99% (block) | own check |
| Spare cost of each level's idle ratio | <= 0.5 points | 0.10 points | 0.37 points | own check (power script) |
| Static IR drop, sustained load | 1% tile, 2% top | 0.34% | 1.33% | sign-off |
| Hold cells (tree / global route / routed) | top <= 1,500 | 26 (21 / 5 / 0) | 1,292 (1,163 / 95 / 34), 109.16 um2, 40 of them on the scan inputs' routes; 1,255 in release 2.3 | `scripts/hold_cells_by_stage.py` |
| Clock gates closed in idle stretches | all, spec. 10.1 | every gate in 12 runs | every gate in 12 runs | own check (gating) |
| clk to axi_clk register skew | <= 30 ps | | 15.04 ps (SS), 15.51 ps (FF) | own check |
| Bit-sliced registers at their sites | all | 472 of 472 (FFE delay line 40, path metrics 48, survivors 384) | | own check on the routed DEF |
| Scan chains, spare flops included | <= 300 flops | 204 | 258 (`axi_clk` chain 173) | scan shift check |
| Mutants caught (all / control) | 85% / 70% | 100% / 95% | 100% / 95% | sign-off |
| Lines / branches covered | 90% / 90% | 100% / 100% | 99.7% / 99.4% | sign-off |

The block holds 222,381 placed cells: 15,932 in each tile (9,789 RVT,
5,165 LVT, 978 SLVT) and 31,197 in the top's own logic (31,159 in release
2.3), of which 1,292 are hold cells and 172 are scan output gates. The spare cells are 140 in each tile (130 in islands, 10 free-clock
flops) and 501 in the top (494 in islands, 7 `axi_clk` flops).

## 2. Closed and open

Closed: the specification, interface, review table and integration notes;
the reference model and cases; the RTL of every unit, with ECO 1 and ECO 2
in it; the testbench of twelve runs and the tile's own bench of four;
synthesis, floorplan, bit-sliced placement, scan with its outputs gated by
`scan_en`, clock trees, routing, power recovery, routed repair and GDS at
both levels; the sign-off of both
levels in one run from a clean checkout; the project's own checks
(bit-sliced sites by group, floorplan, scan shift, four-state simulation,
clock gates, counter limits, mutant proof, flat timing, clock skew, far
gates, scan reorder on the gated top, scan unload delay, and the power ratio
of the tile, the top and the whole block); the
hand-off views of both levels. No SDC limits clock-path slew, so no
clock-slew script is needed. The items that each release closed are listed
in the release history.

Open, each with its figure and its record in `runs/` or its document:

- Hold keeps little in hand at the top: +3.17 ps at sign-off and +2.32 ps flat, since routed hold repair keeps 2 ps on register-to-register ends; ports and the registers behind tile outputs keep more (records 43 and 50).
- The top's own power meets its 7.39 mW target by 0.012 mW (7.378 mW, run 134). The buffers that release 2.2's global route step no longer inserts drew 0.297 mW, but the cells that carry their loads again draw 0.078 mW more (record 48); the scan inputs' hold cells add 0.002 mW (record 50).
- The scan inputs' hold from the shift edge is met in timing alone: the scan shift check changes them at the falling clock edge without cell delays, so no simulation exercises it (record 50). The tile's own scan pins keep a minimum of half the period in the tile's constraints; the top's paths to them are timed flat.
- The scan inputs stay timed in `func`, through the SI pin's setup check that the kit's Liberty gives without a condition. An exception on them failed sign-off's crossing and constrained checks (run 126); the global route step now adds no cell on their routes (record 48).
- The scan shift check's assertion that every scan output reads 0 while `scan_en` is low runs 200 cycles with the bench's other inputs floating, so after the first edge most chain ends are unknown and the 0 comes from four-state logic; no formal proof of the gates was made. The flow's exception on the scan outputs rests on it and on the floorplan check's trace of each gate to `scan_en` (record 48).
- Sign-off's activity run simulates the tiles from RTL, so it reads no toggling on any tile output that the RTL ties; with the gates, the scan outputs were the only such difference that record 47 found.
- The trace runs of the hold cells reached global route only and were not routed (runs 112 to 114, record 43).
- Scan patterns of releases before 2.1 do not fit releases 2.1 to 2.3, whose chains hold the ten free-clock flops of each tile and the seven `axi_clk` flops of the top (integration notes, section 12.1). Release 2.3's chains are release 2.2's in order.
- The AXI outputs' hold depends on how much clock path they share with the reference register, which moved them by up to 14.06 ps between port registers within 1 ps of the mean on release 2.1's layout. Routed hold keeps 16.1 ps on them, and they read at least +17.23 ps against every candidate on the layout of run 134 (records 43 and 50).
- The flow's own timing sessions keep the layout tool's model of inputs that switch together, which flat timing turns off, and read up to 34.9 ps below flat timing on the top's own paths (record 27).
- Sign-off reads some AXI inputs' hold up to 14.45 ps above the fast corner alone, which was not traced (record 28).
- Four timer property names that three own-check scripts use are refused by the installed OpenROAD, so those scripts run in the layout tool (record 21).
- Top mutant 108 (107 before ECO 2 was in the RTL) survives the sign-off's mutant check. The clock gate check catches it, but it changes no port in any run, and no proof was made (Allspice-MLSE testbench, section 3).
- The clock gate check reads the gate enables and `record_active` inside the design, so it does not count for the sign-off's mutants or coverage, and its cut-off window is one cycle looser than the specification where a beat follows the cut (Allspice-MLSE testbench, section 7).
- The tile's own bench does not count in a `--release` run, where the tile's control mutants read 18 of 20 with mutant 104 a survivor, above the 14 that the limit asks (Allspice-MLSE testbench, section 8).
- The flat design's completeness check catches a top net driven by a tile's output pin and left out of the top's parasitics only in flat timing's sessions on the tile views, not in the clock skew check (record 22).
- The floorplan check reads the DEF, which writes a firm placement as FIXED, and does not judge the islands' clearances from the bit-sliced columns, taps and pins, which the stage keeps (record 31).
- The tile's empty south-west corner and north-east edge come from its placement density of 0.70 against 0.59 needed (records 11 and 13).
- The sign-off command's mutant check stopped once in CI on commit 21803b8 with "Text file busy" when it started one of its own run scripts. It is a fault of the command and has not come back in later CI runs (release history, section 12).
- The design has 222,381 placed cells with 12 tiles against the requirements' figure of about 325,000, since the tile came out at 15,000 cells against an estimate of 25,000, 12 is the largest tile count accepted, and no logic was added to reach a size (record 1).

## 3. Hand-off views

`make views` writes the views of each level from its final layout into
`build/LEVEL/handoff/`, as files named after the level, never committed:
GDS (the top's with the tiles merged in), a LEF abstract with pins,
obstructions and supply pins (VDD and VSS on M5 in the tile, on M9 at the
top), a netlist of the logic without taps, fill and decap and one of every
cell with its supply connections, the SPEF of the final extraction, Liberty
at SS, TT and FF, SDC of the func and shift modes, and the spare-cell list
(140 cells in the tile, 501 at the top). Each Liberty corner is written in a
session of its own, from constraints without input drivers, with the
level's derates in its setup and hold checks (integration notes, section
11).

## 4. Building and testing

The test command is `make ci`. It needs the installed EDA tools, which
`tools/README.rst` lists with their versions and the step each one runs, and
the machine's `signoff` command, which is the project's sign-off and a tool
that the project needs. CI runs it through `.ci/run`, which also needs
`FLOW_HOME` to hold the ASAP7 platform.

The main branch is built by `make signoff`. Release 2.3 is built from its
commit in the same way, and releases 2.2,
2.1 and 2.0 still build from commits f1da399, 1c772e0 and 001d597 in the same way
(release history, section 2).

The main make targets are listed below.

| Command | What it does |
|---|---|
| `make ci` | bench, coverage and mutants of the tile and the top, counter limits, clock gate check, mutant proof, synthesis, both levels through final layout, early and routed sign-off checks, floorplan check, equivalence of the tile and the top, and hand-off views |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each level, the project's own checks and the hand-off views |
| `make far-gates` | the top's far spare gates and flops timed in both modes at SS and FF |
| `make scan-unload` | the delay from `scan_en` to every scan output at SS |
| `make reorder-gate` | the scan reorder run again on the gated top, which must keep every gate |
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
`doc/releases.rst` (releases, their runs and rebuild steps),
`eco/README.rst` (the method of a metal-only change, and ECO 2 of release 1.4, whose scripts run at commit 97e9728 and are outside the build and CI),
`tb/README.rst` (testbench runs), `tests/proofs/README.rst` (proofs of
surviving mutants). Runs: `runs/`.
