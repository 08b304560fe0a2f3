.. ----------------------------------------------------------------------------
.. r20_release_1_1.rst  Release 1.1
.. ----------------------------------------------------------------------------

==========================
Runs 38 to 41: release 1.1
==========================

1. Layouts
==========

Both levels were laid out from synthesis of the RTL with ECO 1 folded in,
with the flow of records 18 and 19, and signed off on the working build of
commit be757bc with ``--record``, which wrote ``runs/signoff.csv`` (runs 38
and 39). The release run from a clean clone (section 3) gives the
excerpts.

.. table:: Sign-off figures of release 1.1 against release 1.0.2

   ==================================  ===============  ===============
   Figure                              Release 1.0.2    Release 1.1
   ==================================  ===============  ===============
   tile setup / hold                   +35.4 / +10.2    +7.8 / +7.3 ps
   top setup / hold                    +49.9 / +8.7     +15.3 / +4.7 ps
   tile power at TT, workload          12.07 mW         11.28 mW
   block power at TT, workload         151.33 mW        142.07 mW
   tile / top IR drop, worst rail      0.33% / 1.54%    0.50% / 1.47%
   tile utilization                    62.30%           61.76%
   top hold cells                      3,264            1,771
   mutants all / control, tile         100% / 95%       100% / 95%
   mutants all / control, top          100% / 95%       100% / 95%
   lines / branches, top               99.7% / 99.4%    99.7% / 99.4%
   ==================================  ===============  ===============

The tile's setup slack is the recovery's 10 ps margin less the input
loading that its last swaps put on critical drivers; sign-off reads it
within 0.1 ps of the flow. The tile's IR drop rose though its power fell;
the cause was not traced, and the figure stays within the tile's 1% share.

2. Own checks
=============

``make own-checks`` on the same layouts passed: bit-sliced sites 472 of
472, floorplan, scan shift of both levels, four-state simulation, counter
limits, clock gates, the mutant proof, power ratio (tile 5.81%, top's own
cells 11.18%, block 6.06%), flat timing (setup +7.7 ps, hold +5.3 ps linked
from the netlists; +9.3 and +4.7 ps from the views) and clock skew (19.0 ps
at SS, 14.0 ps at FF). SLVT shares are 4.05% and 5.63%.

3. Release run
==============

``make signoff`` on a fresh clone of the release commit 1bd2cc7, with an
empty build and a clean environment, exited 0 after 31 minutes. It rebuilt
both levels from synthesis to GDS, gave SIGNOFF PASS for the tile (run 40,
28 checks) and the top (run 41, 30 checks), passed the own checks and wrote
the hand-off views of both levels. Its DEF and GDS of both levels are the
same files as those of runs 38 and 39, and every sign-off figure of the
table in section 1 came out the same. ``make ci`` passed in another clean
clone of the same commit in 708 s, while the release run ran beside it.

``runs/excerpts/*_release_1_1.txt`` hold the slack, equivalence, bench,
mutant, coverage and levels items of the two reports, written by
``scripts/report_excerpt.py``.
