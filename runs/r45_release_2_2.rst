.. ----------------------------------------------------------------------------
.. r45_release_2_2.rst  Record 45: release run of release 2.2
.. ----------------------------------------------------------------------------

=======================================
Record 45: release run of release 2.2
=======================================

1. Run
======

Release 2.2 is commit f1da399. ``make signoff`` ran on a fresh clone of it,
with an empty ``build/`` and an empty ``HOME``, and exited 0 after 33.4
minutes, while CI ran beside it. It built the tile and the top from the
RTL, signed off both, ran the own checks and wrote the hand-off views of
both levels. The two sign-off runs are runs 121 (tile) and 122 (top).

.. table:: Verdicts of the release run

   ===  =====  =============================================================
   Run  Level  Verdict
   ===  =====  =============================================================
   121  tile   SIGNOFF PASS, 28 passed
   122  top    SIGNOFF PASS, 30 passed
   ===  =====  =============================================================

The final DEF, netlist, SPEF and GDS of both levels are byte for byte those
of runs 108 and 117 in the working build (records 41 and 44), and the
tile's are those of release 2.1 (record 42). Their SHA-256 sums begin as
below.

.. table:: Final files of the release run

   ================  ===================  ===================
   File              Tile                 Top
   ================  ===================  ===================
   ``6_final.def``   b36ec9daffefbddf…    a55241382532d620…
   ``6_final.v``     aebe5d8e213d8951…    83a86cb5a2569f6a…
   ``6_final.spef``  191aac9c3fb6138f…    215bbacd8e957a9b…
   ``6_final.gds``   b33bcf1ef6c8487c…    6050d1c9a5ff96f7…
   ================  ===================  ===================

2. Figures
==========

The figures of the two runs and of the own checks of the release run are
listed below.

.. table:: Figures of runs 121 and 122

   ======================================  ==========  ==================
   Figure                                  Tile        Top
   ======================================  ==========  ==================
   setup at SS (ps)                        +2.843      +10.999
   hold at FF (ps)                         +4.196      +2.154
   AXI output hold at FF (ps)              -           +29.995
   minimum-period slack, tile clock (ps)   -           +2.819
   power over the sustained workload       12.58 mW    158.52 mW (block)
   IR drop                                 0.34%       1.33%
   mutants (all / control)                 100 / 95%   100 / 95%
   lines / branches                        100 / 100%  99.749 / 99.377%
   flat setup / hold, netlists (ps)        -           +2.82 / +2.24
   flat setup / hold, tile views (ps)      -           +11.01 / +2.24
   clk to axi_clk skew, SS / FF (ps)       -           9.30 / 15.06
   idle ratio, own cells / block           5.68%       12.11% / 5.99%
   spare cost of the idle ratio (points)   0.10        0.34
   block power at 952 ps                   -           145.68 mW
   hold cells (tree / global / routed)     21 / 5 / 0  1,129 / 136 / 17
   ======================================  ==========  ==================

Every own check passed, with no pending item: the floorplan check (0 misses
at both levels, reach of the tile's free-clock cells 14.20 um and of the
register file 18.04 um), bit-sliced sites, scan shift, four-state
simulation, clock gates, counter limits, the mutant proof, flat timing,
clock skew, the far gates and the ``axi_clk`` spare gate, and the power
ratio with the spare cost of both levels. The top's hold at FF is
+2.15 ps, on a ``u_event`` queue register fed from a ``u_fanout`` return
register, where release 2.1 kept +13.89 ps (record 43 gives the margins).

The report excerpts of the two runs are
``runs/excerpts/mlse_tile_release_2_2.txt`` and
``runs/excerpts/mlse_top_release_2_2.txt``, written by
``scripts/report_excerpt.py``. The sign-off figures that later runs are
compared with (``runs/signoff.csv``) were recorded again from this build.

3. CI
=====

``.ci/run`` passed on a fresh clone of commit f1da399 in 10.8 minutes, with
both levels through final layout, the early and routed sign-off checks, the
floorplan check, the equivalence proofs of the final netlists of both
levels (EQUIVALENT) and the hand-off views. Its final DEF of both levels is byte for
byte that of the release run.

4. Not checked
==============

The release run ran beside CI, which took it from about 31 to 33.4
minutes; it was not repeated alone. The own checks find the figures of
record 44, and the hand-off LEF views of both levels are byte for byte
those of release 2.1's release run, so the pin comparison of record 44
holds without a further run.
