.. ----------------------------------------------------------------------------
.. r49_release_2_3.rst  Record 49: release run of release 2.3
.. ----------------------------------------------------------------------------

=======================================
Record 49: release run of release 2.3
=======================================

1. Run
======

Release 2.3 is commit 97f0d89. ``make signoff`` ran on a fresh clone of it,
with an empty ``build/`` and an empty ``HOME``, and exited 0 after 25.7
minutes, alone on the machine. It built the tile and the top from the RTL,
signed off both, ran the own checks and wrote the hand-off views of both
levels. The two sign-off runs are runs 130 (tile) and 131 (top).

.. table:: Verdicts of the release run

   ===  =====  =============================================================
   Run  Level  Verdict
   ===  =====  =============================================================
   130  tile   SIGNOFF PASS, 28 passed
   131  top    SIGNOFF PASS, 30 passed
   ===  =====  =============================================================

The final DEF, netlist, SPEF and GDS of both levels are byte for byte those
of runs 108 and 127 in the working build (records 41 and 48), and the
tile's are those of releases 2.1 and 2.2 (records 42 and 45). So are the
hand-off LEF views, which are release 2.2's too (record 48). The SHA-256
sums of the final files begin as below.

.. table:: Final files of the release run

   ================  ===================  ===================
   File              Tile                 Top
   ================  ===================  ===================
   ``6_final.def``   b36ec9daffefbddf…    2abee323b0be8bf9…
   ``6_final.v``     aebe5d8e213d8951…    b029fc7ee12ffe46…
   ``6_final.spef``  191aac9c3fb6138f…    c92cd972c1307e61…
   ``6_final.gds``   b33bcf1ef6c8487c…    86c7b4679ee306ee…
   ================  ===================  ===================

2. Figures
==========

The figures of the two runs and of the own checks of the release run are
listed below.

.. table:: Figures of runs 130 and 131

   ======================================  ==========  ==================
   Figure                                  Tile        Top
   ======================================  ==========  ==================
   setup at SS (ps)                        +2.843      +10.479
   hold at FF (ps)                         +4.196      +2.997
   AXI output hold at FF (ps)              -           +30.033
   minimum-period slack, tile clock (ps)   -           +2.819
   power over the sustained workload       12.58 mW    158.30 mW (block)
   top's own power, sign-off by instance   -           7.376 mW
   IR drop                                 0.34%       1.33%
   mutants (all / control)                 100 / 95%   100 / 95%
   lines / branches                        100 / 100%  99.749 / 99.377%
   flat setup / hold, netlists (ps)        -           +2.82 / +2.25
   flat setup / hold, tile views (ps)      -           +10.34 / +2.98
   clk to axi_clk skew, SS / FF (ps)       -           12.54 / 13.03
   idle ratio, own cells / block           5.68%       12.67% / 5.99%
   spare cost of the idle ratio (points)   0.10        0.37
   block power at 952 ps                   -           145.10 mW
   hold cells (tree / global / routed)     21 / 5 / 0  1,131 / 99 / 25
   scan_en to a scan output at SS (ps)     -           938.93
   ======================================  ==========  ==================

Every own check passed, with no pending item: the floorplan check (0 misses
at both levels, 172 of 172 scan outputs gated by ``scan_en``), bit-sliced
sites, scan shift (172 of 172 scan outputs at 0 with ``scan_en`` low over
200 cycles), four-state simulation, clock gates, counter limits, the mutant
proof, flat timing, clock skew, the far gates and the ``axi_clk`` spare
gate, the scan reorder run again on the gated top (172 of 172 gates kept),
the scan unload delay, and the power ratio with the spare cost of both
levels.

The report excerpts of the two runs are
``runs/excerpts/mlse_tile_release_2_3.txt`` and
``runs/excerpts/mlse_top_release_2_3.txt``, written by
``scripts/report_excerpt.py``. The sign-off figures were recorded again from
this build and equal those of ``runs/signoff.csv`` as committed.

3. CI
=====

``.ci/run`` passed on a fresh clone of commit 97f0d89 in 9.6 minutes, after
the release run, with both levels through final layout, the early and
routed sign-off checks, the floorplan check on the gate step's DEF (172 of
172 scan outputs gated), the equivalence proofs of the final netlists of
both levels (EQUIVALENT) and the hand-off views. Its final DEF of the top is
byte for byte that of the release run. CI had also passed on commit 2aca072
in 8.0 minutes, before the documents of the release.

4. Not checked
==============

The own checks find the figures of record 48, and the hand-off LEF views of
both levels are byte for byte those of run 129, so the pin comparison of
record 48 holds without a further run.
