.. ----------------------------------------------------------------------------
.. r19_power_recovery.rst  Power recovery of release 1.1, attempt by attempt
.. ----------------------------------------------------------------------------

==========================================
Power recovery of release 1.1
==========================================

1. Method
=========

Each attempt below was a layout of both levels from synthesis to the final
step, judged by ``scripts/power_ratio.py --breakdown`` over the sustained
workload at TT (the layout tool's power report with the bench's activity,
as in record 17) and by the flow's final timing report, which reads the
parasitics that sign-off extracts (record 18). Sign-off's own power figure
was taken on the adopted layouts. The reference is the layout of the RTL
with ECO 1 folded in (commit bb567cd), laid out by the release flow, since
that change moves every cell of both levels.

The attempts were layouts of uncommitted working trees: attempts 2 and 3
on commit ee5e39f, 4 to 7 on commit a0795db, each with the changes named
below; the adopted one is committed with the release (record 20).

Block figures in this record are the layout tool's sum over the top's own
cells and each tile instance with its own activity. Sign-off's block figure
is the top's own cells plus twelve times the tile's sign-off figure; on
release 1.0.2 the two were 153.97 and 151.33 mW.

2. Attempts
===========

.. table:: Power at TT over the sustained workload and the flow's final slack

   ==  =================================================  ========  ========  =========  ===========  ===========
   No. Layout                                             Tile mW   Top mW    Block mW   Tile setup   Top setup
                                                                    (own)                / hold ps    / hold ps
   ==  =================================================  ========  ========  =========  ===========  ===========
   0   release 1.0.2 (run 33, record 17)                  12.214    6.886     153.97     \-           \-
   1   reference: ECO 1 in the RTL, release flow          12.107    7.631     153.42     +40.4/+11.4  -1.9/+0.2
   2   RVT free to every repair from placement on         11.589    7.514     147.05     +11.9/+11.5  -38.4/-2.7
   3   RVT by slack on global routes                      \-        \-        \-         +12.4/+9.8   -62.9/-3.2
   4   RVT by slack on routed wires, first script         11.580    7.179     146.60     +10.3/+11.1  -9.5/+3.1
   5   as 4, port paths kept, finer rounds                11.485    7.170     145.46     +10.0/+11.1  +6.0/+1.8
   6   as 5, tile clock tree aimed at 60 ps of slew       11.226    7.183     142.36     +9.2/+9.2    +15.2/+5.2
   7   as 6 at 50 ps, top hold margin 0                   11.272    7.090     142.82     +10.0/+7.0   +4.2/+4.7
   ==  =================================================  ========  ========  =========  ===========  ===========

* The layout tool's own power recovery, ``repair_timing -recover_power
  100``, run on the reference tile's global routes with RVT Liberty and LEF
  loaded, changed no cell. It was not used.
* Attempt 2 loaded RVT for every stage. The repairs from placement on then
  chose about 8,000 RVT cells in the tile, which saved 0.52 mW a tile, but
  the top missed setup by 38 ps on the far tiles' scan outputs. RVT is now
  barred from the repairs and comes only from the recovery.
* Attempt 3 swapped cells with slack to spare on the global-route
  estimates (``flow/vt_recover.tcl`` in ``5_1_global_route``). The tile's
  estimates there read its worst path about 30 ps worse than the routed
  layout does, so only 2,645 cells changed. The top was run in the same
  layout with RVT still free to its repairs, which gave the -62.9 ps. The
  recovery moved behind routing.
* Attempt 4 swapped on the routed layout, timed on sign-off's parasitics
  (step ``5_2_route_repair``). The cells on paths to and from the ports were
  meant to keep their flavour, since the other level's budget shares those
  paths, but the database escapes the brackets in its names and the timer
  does not, so no cell matched and the tile's scan-output registers became
  RVT. The far tiles' scan outputs at the top then missed by 9.5 ps.
* Attempt 5 matches the names, keeps 647 port-path cells of the tile and
  9,716 cells of the top on paths to and from ports and tile pins, and
  takes cells back in passes from the worst slack up, so that a path under
  the margin gives back only what it needs. The tile has 11,430 RVT cells
  and reads 10.0 ps of setup slack, against its 10 ps recovery margin.
  Sign-off's power check gave 11.49 mW for the tile and 6.69 mW for the
  top's own cells, so its block figure would be 144.57 mW, 0.9 mW over the
  target.
* Attempt 6 aims the tile's tree at 60 ps of slew at the registers' clock
  pins. On scratch trees of the placed tile the tree builder's own aim took
  90 cells and 1.145 mW at SS, 60 ps took 77 cells and 0.917 mW at the same
  insertion delay and skew, and 40 and 50 ps lay between. In the layout the
  tree fell from 126 to 71 cells and its power from 1.374 to 1.105 mW, the
  registers' clock pins drew the same 2.50 mW, and the tile's insertion
  delay rose by about 20 ps at SS.
* Attempt 7 aims the tile's tree at 50 ps: 66 cells, an insertion delay
  about 20 ps under attempt 6's, and 0.05 mW a tile more than attempt 6.
  It is adopted for the top's hold cells (section 3).

3. Top hold cells
=================

The hold changes of record 18 brought the top from 3,264 hold cells to
1,538 with the tile of attempt 5 (top hold margin 2 ps in front of routing,
5 ps on the routed wires). With the tile of attempt 6 the same top flow gave
2,067, since the top's tree is balanced to the tile's insertion delay and
its top registers and tile outputs then needed more cells, and 1,783 with
the hold margin in front of routing at 0. With the tile of attempt 7 and
that margin at 0 the top has 1,559 hold cells.
