.. ----------------------------------------------------------------------------
.. r39_release_2_0.rst  Record 39: release run of release 2.0
.. ----------------------------------------------------------------------------

=======================================
Record 39: release run of release 2.0
=======================================

1. Run
======

Release 2.0 is commit 001d597. ``make signoff`` ran on a fresh clone of it,
with an empty ``build/`` and an empty ``HOME``, and exited 0 after 27.7
minutes. It built the tile and the top of revision B from the RTL, signed
off both, ran the own checks and wrote the hand-off views of both levels.
The two sign-off runs are runs 93 (tile) and 94 (top).

.. table:: Verdicts of the release run

   ===  =====  =============================================================
   Run  Level  Verdict
   ===  =====  =============================================================
   93   tile   SIGNOFF PASS, 28 passed
   94   top    SIGNOFF PASS, 30 passed
   ===  =====  =============================================================

The tile's final DEF, netlist, SPEF and GDS have the SHA-256 of release
1.3's (and release 1.4's) build, so the tile's layout is reproduced from
the same scripts, as the reproducible-layouts record asks:

.. table:: Tile files of the release run against release 1.3

   ================  ===================  ===================
   File              Release 2.0          Release 1.3
   ================  ===================  ===================
   ``6_final.def``   71f852351971865f…    71f852351971865f…
   ``6_final.v``     dcdbc20dc33c674a…    dcdbc20dc33c674a…
   ``6_final.spef``  54e45635be270e36…    54e45635be270e36…
   ``6_final.gds``   7f4755050367f0e6…    7f4755050367f0e6…
   ================  ===================  ===================

The top's final DEF, netlist, SPEF and GDS are byte for byte those of run
92 in the working build, so the layout of release 2.0 is that of record 38.
The top's hand-off LEF is byte for byte release 1.4's (the edited top of
run 75), and ``scripts/lef_pins.py`` reads the same ports, sides, order and
outline on it.

2. Figures
==========

The figures of the two runs and of the own checks of the release run are
listed below.

.. table:: Figures of runs 93 and 94

   ======================================  ==========  ==================
   Figure                                  Tile        Top
   ======================================  ==========  ==================
   setup at SS (ps)                        +1.452      +6.081
   hold at FF (ps)                         +4.344      +13.817
   power over the sustained workload       12.54 mW    157.96 mW (block)
   IR drop                                 0.33%       1.33%
   mutants (all / control)                 100 / 95%   100 / 95%
   lines / branches                        100 / 100%  99.749 / 99.377%
   flat setup / hold, netlists (ps)        -           +1.29 / +4.38
   flat setup / hold, tile views (ps)      -           +4.35 / +13.94
   far tiles' scan outputs, flat (ps)      -           +4.94 / +14.66
   clk to axi_clk skew, SS / FF (ps)       -           25.41 / 6.29
   idle ratio, own cells / block           5.54%       12.33% / 5.85%
   spare cost of the top's idle ratio      -           0.36 points
   block power at 952 ps                   -           145.11 mW
   far flops clocked in func and shift     -           18 of 18
   scan flops shifted                      2,405       35,976 with the tiles
   ======================================  ==========  ==================

Every own check passed. The floorplan check printed the register file's
reach to its ``axi_clk`` spare flops as OPEN (134.19 um, 105 of 1,111 cells
over 20 um), the item that ``signoff/pending`` lists (record 38), and
passed every other item at both levels.

The report excerpts of the two runs are
``runs/excerpts/mlse_tile_release_2_0.txt`` and
``runs/excerpts/mlse_top_release_2_0.txt``, written by
``scripts/report_excerpt.py``.

3. CI
=====

``.ci/run`` passed on a fresh clone of commit 001d597 in 8.9 minutes, with
both levels through final layout, the early and routed sign-off checks, the
floorplan check on both placements (the register file's reach printed as
open), the equivalence proofs of the final netlists of both levels and the
hand-off views.

4. Not checked
==============

The release run repeats the own checks of record 38 and finds the same
figures; it does not trace the items that record 38 leaves open.
