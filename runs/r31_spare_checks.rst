.. ----------------------------------------------------------------------------
.. r31_spare_checks.rst  Spare-cell items of the floorplan check
.. ----------------------------------------------------------------------------

======================================
Spare cells in the floorplan check
======================================

1. Method
=========

The floorplan check (``scripts/check_floorplan.py``) now holds the spare-cell
islands of the specification's section on spare cells at each level it
checks. It was run on the trial layouts of both levels with spare-cell
islands (working tree on commit d0bd1d9), on the placed DEF (``3_place``)
and the final DEF (``6_final``) of each level. The DEFs, the placement
stage's list ``reports/spare_cells.tsv``, the tile's bit-sliced site list
and its abstract were copied into a work folder outside the project
(``WORK`` below), and the check read them there. The cases of section 5 are
copies of the tile's final DEF, changed by a scratch script.

.. code-block:: sh

   python3 scripts/check_floorplan.py --build WORK/build --level mlse_tile \
       --def WORK/build/mlse_tile/6_final.def
   python3 scripts/check_floorplan.py --build WORK/build --level mlse_top \
       --def WORK/build/mlse_top/6_final.def
   python3 scripts/check_floorplan.py --build WORK/build

The last command checks both placed DEFs, as ``make check-floorplan`` does.
The own checks of ``make signoff`` now also run the check on the top's
final DEF, beside the tile's.

2. What the check holds
=======================

The islands expected are those of the level's grids in the flow's settings
(``spare_grids``), numbered as the placement stage numbers them, and each
island holds the cells of the specification's table. The items below are
reported for every level.

.. table:: Spare-cell items of the floorplan check

   ==========================================  ==================================================================
   Item                                        Holds
   ==========================================  ==================================================================
   spare islands complete                      every island of the grids with all 13 cells
   spare cells by name and master              ``spare_<column>_<row>_<cell>_<n>`` of its RVT master, no other
                                               ``spare_`` instance, no name twice in the DEF
   spare cells at their listed sites, fixed    x and y of the placement's list within 0.5 nm, FIXED in the DEF,
                                               each island's centre as listed
   spare gate inputs on their island's tie     inputs of ``NAND2x1`` and ``OAI21x1`` on ``spare_<island>_high``,
                                               all others on ``spare_<island>_low``, each net driven by the
                                               island's own tie cell and with no load outside the island
   spare gate outputs open                     no net, or a net without loads
   spare flops with D on the island's low net  ``D`` on ``spare_<island>_low``
   spare flops with SE from scan_en            the ``scan_en`` port through repeaters, no clock gate, no inversion
   spare flops on clk                          the ``clk`` port, through the root clock gate alone in the tile
                                               (the tile's only clock gate) and through no clock gate in the top
   spare flops on chains to their scan_out     on a chain traced from a ``scan_in`` port to its own ``scan_out``,
                                               of at most 300 flops
   farthest row point from an island centre    at most 20 um (Manhattan), from every point of the DEF's rows
   ==========================================  ==================================================================

An island's centre is the centre of its cells' bounding box in the DEF.
The farthest row point is found by splitting the row areas into boxes,
the box of the highest bound first. A box's bound is the least, over the
centres, of the distance from the centre to the box's farthest corner. The
search stops when no bound exceeds the worst point found by more than
0.001 um, and the check judges the bound. A missing spare-cell list, a line
of it that can't be read, a name listed twice, or settings whose island
differs from the specification's table fail the level as "cannot check".

3. The placement stage's list
=============================

On the list as the placement stage wrote it, every spare cell of both
levels failed its site:

.. code-block:: text

   MISS spare cells at their listed sites, fixed     0 of 130  spare_0_0_NAND2x1_0 at (11.124, 10.260), listed at (11.448, 10.260), ...
   MISS spare cells at their listed sites, fixed     0 of 494  spare_0_0_NAND2x1_0 at (17.388, 2.160), listed at (17.712, 2.160), ...

Each listed x exceeds the cell's x in the DEF by exactly the cell's width
(0.324 um for ``NAND2x1``, 1.350 um for ``SDFHx1``), at all 624 cells. The
stage moves its x along the row before it writes the cell's line, so each
line carries the x of the cell after it. The listed y values and island
centres are right. The stage must write each line before it moves x on,
and it was mended so before it was committed. On the layouts of record 32,
built with the mended stage, the check passes on the stage's own list with
0 misses at both levels.
For the figures below, each cell's width was taken off its listed x in the
work folder. That list equals the positions of all 624 cells in the spare
stage's own database (``3_2_spare_cells``, written as DEF).

4. Figures
==========

Both levels pass every item on the corrected list, on the placed and on
the final DEF, with the same figures. The table gives those of the final
DEFs.

.. table:: Spare-cell figures of the trial layouts

   ====================================  ================================  ==========================
   Figure                                Tile                              Top
   ====================================  ================================  ==========================
   grids                                 2 x 5                             9 x 1, 9 x 1, 20 x 1
   islands complete                      10 of 10                          38 of 38
   spare cells at their sites, fixed     130 of 130                        494 of 494
   gate inputs on their island's tie     200 of 200                        760 of 760
   gate outputs open                     100 of 100                        380 of 380
   spare flops, D, SE, clock and chain   10 of 10                          38 of 38
   spare flop clock                      ``clk`` behind ``u_clock_gate``   ``clk``, no clock gate
   scan flops on a chain                 2,405 of 2,405                    7,112 of 7,112
   scan chain lengths                    200 to 201                        165 to 258
   farthest row point                    19.682 um                         19.791 um
   at                                    (1.080, 57.295)                   (132.138, 226.800)
   the spare stage's sampled figure      19.63 um                          19.74 um
   ====================================  ================================  ==========================

The stage samples the rows every two sites and every half row, so its
figure can read up to 0.12 um low, and read 0.05 um low at both levels. The tile's farthest point lies on the
west edge of the core between two islands of the west column, and the
top's on the north edge of the band between two islands. A brute-force
scan of the same DEFs on a 0.01 um grid (a scratch script) gave 19.679 and
19.789 um. The top's longest chain of 258 flops is one more than the
specification's estimate of 257 and within the limit of 300.

5. Failure demonstrations
=========================

Each case below ran on a copy of the tile's final DEF with the corrected
list. The unchanged DEF gave ``check_floorplan: 0 misses`` and exit code 0.
Every case exited with code 1.

.. table:: Failure demonstrations on the tile

   ===================================================  ==========================================================
   Input                                                Messages
   ===================================================  ==========================================================
   island 0_2 (13 cells) moved 1 um east                ``MISS spare cells at their listed sites, fixed 117 of``
                                                        ``130 spare_0_2_NAND2x1_0 at (12.556, 47.790), listed at``
                                                        ``(11.556, 47.790), ...``
                                                        ``MISS farthest row point from an island centre 20.183``
                                                        ``um at (1.080, 39.326), bound 20.183, at most 20 um,``
                                                        ``10 centres``
   input B of ``spare_0_2_NAND2x1_1`` taken off         ``MISS spare gate inputs on their island's tie 199 of``
   ``spare_0_2_high``                                   ``200 spare_0_2_NAND2x1_1/B is open``
   ``spare_1_3_XOR2x2_0`` and its pins removed          ``MISS spare islands complete 9 of 10 grids 2x5``
                                                        ``MISS spare cells by name and master 129 of 130``
                                                        ``spare_1_3_XOR2x2_0 missing``
   no ``reports/spare_cells.tsv``                       ``MISS mlse_tile: cannot check: missing``
                                                        ``.../mlse_tile/reports/spare_cells.tsv``
   a y of ``10.26O`` in line 5 of the list              ``MISS mlse_tile: cannot check: .../spare_cells.tsv line``
                                                        ``5: cannot read [...]``
   ===================================================  ==========================================================

The moved island also fails the reach, because the west edge of the core
is then 20.183 um from the nearest centre.

6. Hand-off list
================

``make views`` now writes ``handoff/LEVEL.spare_cells.tsv`` for each level
from its final database, with the instance, cell, x and y in um and the
DEF orientation of every spare cell. Its first line names the script that
wrote it. The writer fails when the count differs from the islands of the
settings' grids times the cells of an island, or is zero. On copies of the
trial layouts' final databases it listed 130 cells in the tile and 494 in
the top, and both lists matched the final DEFs in every cell, site and
orientation. With the tile's grid set to 2 x 6 in a copy of the settings,
it failed with ``mlse_tile has 130 spare cells, expected 12 islands of 13``
and wrote no list.

7. Not checked
==============

The check reads the DEF, which writes a FIRM cell as FIXED, so the
database's status is not told apart. The islands' clearance from the
bit-sliced columns, the tap columns and the pin areas, and the top flops'
clock leaf nearest their island, are not checked. The reach counts every
row of the DEF, including rows under fixed cells. The scan shift
simulation was not run on these layouts, so the spare flops are on chains
by tracing alone. The failure cases ran on the tile alone, and no case
moved a cell within its island. The hand-off list was written by the
make rule for the tile only, and by the same script run directly for the
top.
