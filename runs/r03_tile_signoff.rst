.. ----------------------------------------------------------------------------
.. r03_tile_signoff.rst  First whole sign-off of the tile
.. ----------------------------------------------------------------------------

===================================
Run 7: first sign-off of the tile
===================================

The tile was taken to GDS and the whole sign-off ran on the routed layout of
commit 037c131. Every check passed or did not apply, except ``record``, which
had no row in ``runs/signoff.csv`` yet.

.. code-block:: text

   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN mlse_tile (not signed off): 26 passed; open: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   slack      pass  setup/func/SS          0.044415 ns (at least 0)
   slack      pass  hold/func/FF           0.00765 ns (at least 0)
   clocks     pass  slew/func/TT           27.179 ps (at most 60)
   drc        pass  deck                   0 markers beyond those of stock blocks
   ir         pass  drop/VSS               0.33514 % (at most 1)

.. table:: Main figures of run 7

   ====================  =========
   Figure                Value
   ====================  =========
   utilization           62.13%
   placed cells          15,692
   cell area             2,314 um2
   setup slack (SS)      +44.4 ps
   hold slack (FF)       +7.7 ps
   clock latency         190 ps
   clock skew            8.5 ps
   power (TT, workload)  8.184 mW
   IR drop               0.34%
   ====================  =========

The excerpt of the sign-off report kept with the runs holds more of its
lines. The idle-to-full-load power ratio and the other project checks
had not run on this layout.
