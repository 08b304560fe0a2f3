.. ----------------------------------------------------------------------------
.. r17_power_breakdown.rst  Power of release 1.0.2 by cause
.. ----------------------------------------------------------------------------

====================================
Power of release 1.0.2 by cause
====================================

1. How it was taken
===================

``scripts/power_ratio.py --breakdown`` runs the bench's ``+test=workload``
on the final netlists of both levels, cuts the activity to the sustained
window (edges 658 to 2917, 2,259 cycles), and reads each level's final
layout at TT in mode func with the layout tool's power report
(``scripts/power_breakdown.tcl``). The tile is read with the activity of
``g_tile[0].u_tile``. Every leaf cell is classed: cells on the clock nets
from ``clk`` and ``axi_clk`` to the registers' clock pins, clock gates,
registers, hold cells (``hold<N>``), the flow's repair and port buffers,
and logic by unit. A register's internal power is taken a second time with
its data pins and outputs held still, which leaves the share that its clock
pin draws. Leakage is summed over all cells.

The layouts are those of release 1.0.2 (commit df8ed4f, the levels after
ECO 1), and the script ran on commit a6f1db7, with the excerpt in
``runs/excerpts/power_breakdown_release_1_0_2.txt``.

2. Figures
==========

Sign-off gave 12.07 mW for the tile and 151.3 mW for the block over the
same window (runs 32 and 33). The layout tool's report gives 12.21 mW for
the tile, 1.2% more, and 153.97 mW for the block, 1.8% more: sign-off takes
its activity from its own simulator and reads RVT Liberty as well.

.. table:: Tile, 15,841 cells, workload at TT

   ==========================================  ======  =======  ======
   Part                                        Cells   mW       Share
   ==========================================  ======  =======  ======
   clock network: register clock pins                  2.553    20.9%
   clock network: tree cells and clock wires   196     1.435    11.8%
   clock network: root clock gate              1       0.002    0.0%
   registers: data and outputs                 2,395   2.573    21.1%
   logic: branch metrics (``u_bmu``)           6,457   3.026    24.8%
   logic: survivors (``u_survivor``)           2,057   0.755    6.2%
   logic: add-compare-select (``u_acs``)       1,138   0.638    5.2%
   logic: FFE (``u_ffe``)                      1,701   0.618    5.1%
   logic: checker (``u_checker``)              644     0.119    1.0%
   logic: segment control and tile glue        449     0.013    0.1%
   repair and port buffers                     694     0.450    3.7%
   hold cells                                  109     0.010    0.1%
   leakage, all cells                          15,841  0.021    0.2%
   total                                               12.214
   ==========================================  ======  =======  ======

.. table:: Top's own cells, 33,056 cells, workload at TT

   ==========================================  ======  =======  ======
   Part                                        Cells   mW       Share
   ==========================================  ======  =======  ======
   clock network: register clock pins                  2.051    29.8%
   clock network: tree cells and clock wires   378     1.809    26.3%
   clock network: clock gates                  77      0.066    1.0%
   registers: data and outputs                 7,078   0.953    13.8%
   repair and port buffers                     7,400   1.184    17.2%
   hold cells                                  3,264   0.193    2.8%
   logic: counters (``u_count``)               6,456   0.255    3.7%
   logic: broadcast (``u_fanout``)             1,943   0.162    2.4%
   logic: seeds, LMS, events, registers        6,460   0.123    1.8%
   leakage, all cells                          33,056  0.089    1.3%
   total                                               6.886
   ==========================================  ======  =======  ======

The twelve tiles draw 147.1 mW of the block's 154.0 mW (95.5%), so the
target of 143.7 mW at sign-off, 5% below 151.3 mW, has to come mostly from
the tile: about 0.6 mW a tile.

3. Causes and what each should save
===================================

Figures in this section are what-if reports on the tile's final layout
(scratch sessions on the same parasitics and activity), not layouts.

* Threshold voltage. Every tile cell but the fill is LVT or SLVT. RVT twins
  have the same footprint and draw less internal power: with every register
  RVT the tile read 12.02 mW (-0.19), with the clock tree's cells as well
  11.96 mW (-0.25), and with every cell but the clock tree's 11.39 mW
  (-0.82, 6.7%). Leakage at TT is 0.2% and plays no part. Timing allows
  only part of this, since RVT is about a third slower at SS; the tile's
  routed setup slack of +35 ps leaves most paths far from the limit. The
  layout tool's own power recovery (``repair_timing -recover_power``)
  changed no cell on the tile's global routes, so the flow gets a swap by
  slack of its own. Expected: about 0.5 mW a tile, 6 mW for the block.
  Attacked first.
* Top hold cells. 3,264 cells draw 0.19 mW, and about half of them pad
  endpoints that already meet the margin (record 10). Repairing only the
  endpoints that miss should save about 0.1 mW and 1,600 cells. Attacked
  with the hold view's agreement with sign-off.
* Tile clock tree. Its 196 cells and wires draw 1.44 mW. Of the 1.75 pF that
  the clock nets switch, the registers' clock pins are 1.18 pF (2,395 pins
  of 0.49 fF), which no tree changes; wires and buffer inputs are the rest,
  and the buffers' internal power is 0.53 mW. A tree of fewer, better
  loaded leaf buffers could save up to about 0.2 mW a tile. Kept in reserve.
* Upsized cells. Of the tile's logic power, 63% is in INVx1, FAx1, AO32x1,
  MAJx2 and other cells at or next to their smallest size, so downsizing
  can recover little. Not attacked.
* Register clock pins. 2.55 mW (21%) of the tile. Its 200 port registers
  of the levels, coefficients and seed hold still over a record but have no
  enable in the RTL, so no gate can be inferred for them; of the registers
  that have one, synthesis with inferred gates (a scratch run) put 845 bits
  behind 55 gates, most of them loaded every cycle of a segment. Not
  attacked in this release: it changes the clock trees and the scan
  structure, which the frozen checks hold.
