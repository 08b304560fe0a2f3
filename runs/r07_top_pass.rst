.. ----------------------------------------------------------------------------
.. r07_top_pass.rst  Top closed and signed off
.. ----------------------------------------------------------------------------

==================================
Runs 12 and 13: top signed off
==================================

Run 10 left the top with a static IR drop of 5.65% against its 2% share, and
three of the project's own checks had failed on earlier layouts: the idle
power ratio, the skew between the clock domains and flat hold. Each was
traced to its cause and fixed in the top's layout flow. The tile's layout
was left unchanged, and a rerun of its stages gave the same DEF, netlist and
parasitics.

* Skew. Clock wires were estimated with M5's values, which made the ``clk``
  tree 27 ps slower after extraction but ``axi_clk`` only 8 ps. With M7's
  values the estimate lies within 5 ps. The free-running part of the tree
  was rebuilt as a root, one tap per column and lines of the kit's delay
  cells tuned cell by cell, and ``axi_clk`` has its own line to the same
  target.
* Idle power. The rebuilt free-running tree replaced 70 BUFx12f and 63
  smaller buffers, which took 1.00 mW of the 1.27 mW in idle.
* Flat hold. The flow read the constraints before any parasitics existed,
  so the register that the port budgets count from came out 7 ps late. The
  constraints are now read again on each stage's wires, and the layout
  flow's SDC gives hold at the tiles' clock pins 15 ps more, for the tile's
  own clock derate that its views leave out. Sign-off keeps its 8 ps.
* IR drop. Sign-off draws each tile's current at the middle of its M5
  straps, and the nearest top M6 straps passed 5 um away. The M6 straps were
  widened to 0.544 um, M7, M8 and M9 made twice as dense, and an M6 pair
  laid across the middle of each row of tiles.

.. table:: Top before and after

   ===============================  ===================  ===================
   Figure                           Run 10 (246da76)     Run 13 (da5c63a)
   ===============================  ===================  ===================
   setup slack (SS)                 +36.7 ps             +44.4 ps
   hold slack (FF)                  +6.1 ps              +9.5 ps
   IR drop                          5.65%                1.85%
   idle / full-load power           16.7%                11.4%
   clk to axi_clk skew (SS)         37.6 ps              23.3 ps
   flat hold (FF)                   -2.5 ps              +9.9 ps
   hold cells                       3,663                5,792
   placed cells                     33,562               35,721
   ===============================  ===================  ===================

The whole run with ``--record`` on commit da5c63a gave the verdict below.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 558 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The hold cells grew by 2,100, mostly on the scan links of the event queues,
on data inputs and at the tile pins with the larger margin. The delay-cell
lines are balanced at SS and slow down differently at FF. The margins are
modest: IR drop 1.85% against 2%, skew 23.3 ps against 30 ps, hold +9.5 ps.
The flow's own last report reads hold -0.3 ps at the tile pins, which
includes the 15 ps extra margin. Sign-off reads +9.5 ps.
