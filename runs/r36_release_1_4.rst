.. ----------------------------------------------------------------------------
.. r36_release_1_4.rst  Record 36: release run of release 1.4
.. ----------------------------------------------------------------------------

=======================================
Record 36: release run of release 1.4
=======================================

1. Run
======

Release 1.4 is commit 97e9728. ``make signoff`` ran on a fresh clone of it,
with an empty ``build/`` and an empty ``HOME``, and exited 0 after 42.6
minutes. It built the tile and the top of release 1.3 from the RTL, signed
off both, ran the own checks and wrote the hand-off views, then ran ECO 2 on
the released top, signed off the edited top, ran the own checks on it, the
layer comparison of the two GDS and the edited top's views. The three
sign-off runs are runs 73 (tile), 74 (release top) and 75 (edited top).

.. table:: Verdicts of the release run

   ===  =============  =================================================
   Run  Level          Verdict
   ===  =============  =================================================
   73   tile           SIGNOFF PASS, 28 passed
   74   release top    SIGNOFF PASS, 30 passed
   75   edited top     SIGNOFF PASS, 31 passed (frozen included)
   ===  =============  =================================================

The DEF of every level, the edited top's DEF, SPEF and GDS, the release
top's GDS and the edited top's spare-cell list were byte for byte those of
the working build of runs 61, 62 and 72 (same SHA-256), so the layouts of
release 1.4 are those of records 33 and 35.

2. Figures
==========

The figures of the three runs and of their own checks are listed below.

.. table:: Figures of runs 73 to 75

   ======================================  ==========  ===========  ===============
   Figure                                  Tile        Release top  Edited top
   ======================================  ==========  ===========  ===============
   setup at SS (ps)                        +1.452      +1.242       +1.239
   hold at FF (ps)                         +4.344      +13.27       +10.99
   power over the sustained workload       12.54 mW    158.26 mW    158.26 mW
   IR drop                                 0.33%       1.445%       1.446%
   cells added, removed, moved, resized    -           -            0, 0, 0, 0
   nets rerouted                           -           -            116
   mutants (all / control)                 100 / 95%   100 / 95%    100 / 95%
   lines / branches                        100 / 100%  99.748 /     99.749 /
                                                       99.377%      99.377%
   flat setup / hold, netlists (ps)        -           +1.21 /      +1.21 / +4.38
                                                       +4.38
   flat hold, tile views (ps)              -           +13.37       +11.03
   clk to axi_clk skew, SS / FF (ps)       -           22.0 / 13.9  27.69 / 23.88
   idle ratio, own cells / block           5.54%       14.33% /     14.30% / 5.97%
                                                       5.97%
   block power at 952 ps                   -           145.40 mW    145.40 mW
   ======================================  ==========  ===========  ===============

The report excerpts of the three runs are
``runs/excerpts/mlse_tile_release_1_4.txt``,
``runs/excerpts/mlse_top_release_1_4.txt`` and
``runs/excerpts/mlse_top_eco_release_1_4.txt``, written by
``scripts/report_excerpt.py``.

3. CI
=====

``.ci/run`` passed on a fresh clone of commit 97e9728 in 9.4 minutes, with
ECO 2 through routing, its equivalence proof (EQUIVALENT) and the bench and
mutants of the patched RTL, and on commit 6265efe, which differs from it in
documents and records alone, in 9.7 minutes.

4. Not checked
==============

The release run repeats the own checks of record 35 and finds the same
figures; it does not trace the items that record 35 leaves open.
