.. ----------------------------------------------------------------------------
.. r05_tile_pass.rst  Tile signed off
.. ----------------------------------------------------------------------------

===============================
Run 9: tile signed off
===============================

After run 7 the tile's ports were buffered before repair, each scan chain was
regrouped by clock leaf after the tree, hold repair could use the kit's delay
cells, and the tile's pins were lengthened to 0.216 um so that the top's vias
land on them. A whole run with ``--record`` on that layout passed every check
but ``record``, whose pending row had nothing left under it. With the row
removed, the whole run on commit abd6b80 gave the verdict below.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 57 s
   PASS  mutants      2 of 2 items passed, 311 s
   PASS  drc          3 of 3 items passed, 226 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. table:: Tile figures before and after

   ===================  ==========  ==========
   Figure               Run 7       Run 9
   ===================  ==========  ==========
   setup slack (SS)     +44.4 ps    +34.6 ps
   hold slack (FF)      +7.7 ps     +10.2 ps
   cell area            2,314 um2   2,321 um2
   utilization          62.13%      62.31%
   power (TT)           8.184 mW    8.226 mW
   ===================  ==========  ==========

Setup slack fell by 10 ps because the port buffers add a stage at every
input and output. The project's own checks on this layout (bit-sliced sites,
utilization, scan shift, four-state simulation, power ratio of 5.4%) pass.
