.. ----------------------------------------------------------------------------
.. r33_release_1_3.rst  Release 1.3
.. ----------------------------------------------------------------------------

================================
Runs 61 to 64: release 1.3
================================

1. Runs
=======

``make signoff THREADS=8`` ran on a fresh clone of commit 16cac49, with an
empty build folder, an empty ``HOME`` and a clean environment. It rebuilt
both levels from synthesis to GDS, signed off the tile and then the top,
ran the own checks and wrote the hand-off views of both levels, the
spare-cell lists among them. It exited 0 after 29 minutes.

.. table:: Sign-off of release 1.3

   ======  =====  ==============  =====================  ==================
   Run     Level  Verdict         Setup / hold, ps       Power, IR drop
   ======  =====  ==============  =====================  ==================
   61      tile   SIGNOFF PASS,   +1.45 / +4.34          12.54 mW, 0.33%
                  28 checks
   62      top    SIGNOFF PASS,   +1.24 / +13.27         158.3 mW (block),
                  30 checks                              1.45%
   ======  =====  ==============  =====================  ==================

The final DEF, netlist and SPEF of both levels have the SHA-256 sums of
the layouts of record 32, attempt 8, built in the working folders, so the
figures of record 32 are those of this run.

2. Own checks
=============

Every own check of ``make signoff`` passed on these layouts.

.. table:: Own checks of runs 61 and 62

   ==========================  ===========================================================
   Check                       Result
   ==========================  ===========================================================
   SLVT share                  tile 6.09%, top 6.01%
   bit-sliced sites            472 of 472
   floorplan, tile             62.61% routed, cell area 2,331.8 um2, 10 islands complete,
                               fixed, tied, 19.68 um reach
   floorplan, top              38 islands complete, fixed, tied, 19.79 um reach,
                               channels 6.156 to 6.210 um
   scan shift                  tile longest chain 201, top 258, every flop shifted
   four-state simulation       0 unknown samples
   counter limits, gating,     pass
   mutant proof
   power ratio                 tile 5.54%, top 14.33%, block 5.97%; 159.08 mW
   power at 952 ps             145.40 mW against 153.97 mW
   flat timing                 setup +1.21 ps, hold +4.38 ps (netlists); setup +1.21 ps,
                               hold +13.37 ps (views); far scan outputs +13.37 ps
   clock skew                  22.0 ps at SS, 13.9 ps at FF
   ==========================  ===========================================================

The report excerpts of runs 61 and 62 are ``runs/excerpts/mlse_tile_release_1_3.txt``
and ``runs/excerpts/mlse_top_release_1_3.txt``, written by
``scripts/report_excerpt.py``.

3. Recorded figures
===================

Sign-off's figures in ``runs/signoff.csv`` were renewed from these layouts
by ``signoff run --record`` with the checks that give them (bench, size,
placement, routing, power, slack, constrained, exceptions), each level in an
out folder of its own, in the clone of run 61.

4. Release commit
=================

Release 1.3 is commit cebbb07, which adds the documents, the records and
the renewed figures to the layouts of 16cac49. ``make signoff THREADS=8``
ran again on a fresh clone of cebbb07 in the same way (runs 63 and 64). It
exited 0 after 31 minutes with SIGNOFF PASS for the tile (28 checks) and the
top (30 checks), every own check passed, and the hand-off views were
written, with spare-cell lists of 130 and 494 cells. The final DEF, GDS,
netlist and SPEF of both levels have the SHA-256 sums of runs 61 and 62,
and sign-off's figures are the same to the last digit that it prints.

``.ci/run`` on another fresh clone of cebbb07, with an empty ``HOME`` and a
clean environment, passed in 11.7 minutes, side by side with that run.

5. Not checked
==============

The tile's and the top's setup slacks of +1.45 and +1.24 ps leave little
room for a change of the layouts; record 32 gives their causes. The
min-period slack of the tile instances at SS reads +0.04 ps in the top's
sign-off (``g_tile[0].u_tile/clk``); what the tile's view bases that
minimum period on was not traced.
