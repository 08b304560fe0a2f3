.. ----------------------------------------------------------------------------
.. r30_spare_trial.rst  Spare-cell islands on a trial tile
.. ----------------------------------------------------------------------------

==================================
Spare-cell islands on a trial tile
==================================

1. Trial layout
===============

The island stage (``flow/spare_cells.tcl``, step ``3_2_spare_cells``) runs
after the bit-sliced placement and before global placement. Before the full
layouts it was tried on a layout of the tile from the working tree on commit
d0bd1d9, with 8 threads, from synthesis to the final step. The stage found
ten sites on the grid of two columns of five, placed each island's 13 cells
in two rows (2.646 and 2.592 um), fixed them and tied them. The scan stitch
took the ten spare flops into the tile's twelve chains, which then held 200
or 201 flops (2,405 in all).

.. code-block:: text

   spare cells: island of 13 cells, rows of 2.646 and 2.592 um
   spare cells: flops clocked by _0273_
   spare cells: 10 islands, 130 cells
   spare cells: every row point within 19.63 um of an island centre, worst at (1.08, 38.88)
   scan stitch: 2405 flops in 12 chains

Eight islands stand on their grid points. The two of the middle row moved
0.43 and 0.38 um to clear the survivor columns by the clearance of 0.5 um.
``_0273_`` is the net behind the tile's root clock gate.

2. Sign-off checks on the trial
===============================

Sign-off ran on the trial's final layout with its own out folder.

.. code-block:: sh

   signoff run signoff/mlse_tile.toml --out build/signoff/mlse_tile.trial \
       --only equiv,rtl,structure,lvs,drc,antenna,placement,routing,constrained,slack

.. table:: Sign-off checks of the trial tile

   ============  ======  =========================================================
   Check         Status  Items
   ============  ======  =========================================================
   equiv         pass    47 of 47 outputs, 2,405 of 2,405 next states, 2,395 of
                         2,395 clocks and resets proved equal to the synthesized
                         netlist
   rtl           pass    47 of 47 outputs proved; 82 of 7,242 compare points rest
                         on 64 random runs of 20,000 cycles, as on release 1.2
   structure     pass    no unlisted latch, loop, constant output, unread input,
                         undriven net or fighting drivers
   lvs           pass    0 of 17,907 nets open, 0 shorts, 0 of 299 ports without
                         their label
   drc           pass    0 violations of 258 rules; 10,710 markers in 9 rules
                         that stock blocks break too, not judged
   antenna       n/a     the kit has no antenna rules
   placement     pass    legal, 0 cells too far from a tap; cell area 2,334.5 um2,
                         62.68% of the core
   routing       pass    0 opens, 0 shorts, 0 router violations
   constrained   pass    0 unconstrained endpoints in func and in shift
   slack         pass    setup +8.28 ps, hold +9.62 ps
   ============  ======  =========================================================

The equivalence checks needed no declaration for the spare cells. Their gates
drive nothing and their flops' outputs feed only the scan chains, which both
checks hold off with ``scan_en`` at 0, so ``signoff help logic`` was read but
no entry was added to the project's configuration.

3. Unconstrained endpoints and the spare flops
==============================================

OpenROAD's ``check_setup -verbose -unconstrained_endpoints`` on the trial's
final database, with the flow's constraints and the final parasitics,
reported no unconstrained endpoint. The spare flops are timed registers:
their ``SI`` links read +23.7 to +48.4 ps of hold at the slow corner, and
their ``QN`` links into the next chain flop are timed as scan paths.

4. Four-state simulation
========================

The project's four-state check (``scripts/xprop_check.py``) simulates the
top's final netlist with both levels' cells. It ran with the own checks on
the layouts of record 32, which carry the islands of this stage at both
levels; its result is given there.

5. Notes
========

* The repair step reported the 20 tie outputs of the islands as too heavily
  loaded to be left as they are, and left them, since the islands are kept
  under dont_touch. This is intended.
* The timer passes one arc group of the RVT ``XOR2x2`` at FF that the SS
  Liberty lacks, as it does for every RVT XOR cell. The spare ``XOR2x2`` has
  both inputs tied, so no path runs through it.
* The trial's scan output ``scan_out[1]`` read +21.8 ps at SS in the tile,
  but its delay in the tile's view rose by 31 ps over release 1.2, which the
  top then lacked (record 32, attempt 1).
