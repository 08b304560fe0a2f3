.. ----------------------------------------------------------------------------
.. r47_power_readings.rst  Record 47: sign-off's and the power script's readings
.. ----------------------------------------------------------------------------

=============================================================
Record 47: sign-off's and the power script's readings
=============================================================

1. Summary
==========

On release 2.2's layout, sign-off reads the top's own sustained power at
7.595 mW, summed over the top's rows of its instance power, and the power
script reads 8.001 mW. The whole difference of 0.406 mW lies in the
repeaters of the 144 scan output routes of the tiles' chains. Sign-off's
activity run simulates the top's final netlist with the tiles' RTL, where
``scan_out`` is tied to 0 because the chains are stitched in layout, so
those routes never switch. The power script simulates the final netlists of
both levels, where each tile chain's last flop drives its ``scan_out`` pin
and toggles with functional data, as it does in silicon. With the tiles
simulated from their RTL and nothing else changed, the power script reads
7.594 mW (run 125), and no cell then differs from sign-off's row by more
than 10 nW.

2. The two readings
===================

Both readings take the bench's sustained workload window, 572.895 to
2538.225 ns (2,259 cycles) of ``+test=workload`` at 870 ps, and the TT
Liberty of the three flavours. The table lists how they differ. Sign-off's
side is read from its generated scripts and files of run 122
(``power/power.tcl``, ``power/ports.sdc``, ``activity/``,
``parasitics/``).

.. table:: Sign-off's power and the power script

   =======================  ===================================  ===================================
   Item                     Sign-off (run 122)                   Power script (run 124)
   =======================  ===================================  ===================================
   activity                 Verilator run of the bench, pin      the simulator's run of the bench,
                            activity set one by one              SAIF of the window
   tiles in the activity    RTL (``scan_out`` tied to 0)         final netlist, chains stitched
   parasitics               sign-off's ``TT.spef``               the flow's ``6_final.spef``
   constraints              drivers and loads alone, no clock    ``func`` at 870 ps, clocks
                                                                 propagated
   tile's timing model      sign-off's ``macro0.lib``            the tile's TT view
   top's own                rows without ``g_tile`` (62,141,     the sequential, combinational and
                            30,135 of them fill, decap and tap   clock groups (32,006 cells)
                            at 0 W)
   unannotated pins         none                                 none
   =======================  ===================================  ===================================

The two SPEF files are equal but for their ``*DATE`` line.

3. Trace
========

Run 124 ran ``scripts/power_ratio.tcl`` and ``scripts/power_breakdown.tcl``
in the layout tool with 4 threads, on copies of run 122's final database,
SPEF and tile view and on the workload activity of the release run's own
checks. It gives 8.0010 mW, and its breakdown is byte for byte that of the
release run. Compared cell by cell with sign-off's table, the register
class differs by -0.0005 mW and the clock tree, clock gates, hold cells and
logic by less than 0.0001 mW. The difference lies in the cells of the tiles'
scan output routes (record 46), as listed below. A cell is counted where the
two readings differ by more than 0.1 nW.

.. table:: Cells that differ, power script minus sign-off (run 124 against run 122)

   =========================================  =====  =======
   Cells                                      Count  mW
   =========================================  =====  =======
   on the tiles' scan output routes (of 436)  361    +0.4066
   elsewhere                                  1,303  -0.0007
   together                                   1,664  +0.4059
   =========================================  =====  =======

The chains on pins 3 and 4 of every tile end on flops that hold still over
the window, so 73 of the route cells read alike in both.

Sign-off's activity gives every tile ``scan_out`` pin ``{0 0}``, and
``rtl/mlse_tile.sv`` holds ``assign scan_out = 12'd0;``. In run 124's
activity the 144 pin nets make 0.208 transitions a cycle on average (0.518
at most). In the idle window they make none, so the power script's idle
figure is not touched.

Run 125 is run 124 with one change. The activity comes from a run of the
bench on the top's final netlist with the tile files of ``rtl/`` in place of
the tile's final netlist, as in sign-off's activity run. The bench passed
with the same window (``FIGURE workload_start_ns 572.895``,
``workload_end_ns 2538.225``, ``BENCH PASS``). The readings are given below
in mW.

.. table:: Top's own power on release 2.2's layout

   ==========================  =========  =========  =========  =========  =======
   Run                         Internal   Switching  Leakage    Own        Macro
   ==========================  =========  =========  =========  =========  =======
   122, sign-off               4.6054     2.9153     0.0743     7.5951     -
   124, power script           4.7661     3.1655     0.0694     8.0010     0.2216
   125, tiles from RTL         4.6049     2.9151     0.0744     7.5944     0.1429
   ==========================  =========  =========  =========  =========  =======

In run 125 the combinational group falls from 2.6241 to 2.2176 mW and the
sequential and clock groups stay at 3.2125 and 2.1643 mW
(``runs/excerpts/r47_power_run124.txt`` and ``..._run125.txt``). Run 125
still differs from sign-off in parasitics file, constraints, clocks, tile
model, simulator and the count of rows, so none of these moves the top's
figure by more than 0.001 mW on this layout.

4. Which reading serves which purpose
=====================================

Sign-off's instance power is the figure that the locked limits and the
README's targets are judged on, and the release targets of the top's own
power stay on it. It reads the tiles' scan outputs as constant, which they
are not in the layout's ``func`` operation, so on release 2.2 it reads the
top 0.41 mW below the power that the final netlists draw. The power script
reads that power. Its idle and workload figures come from the same netlists
and the same method, so the idle ratio and spare cost stay on it. The
README's 7.60 mW and 8.00 mW are both right for their purpose, and the
difference between them is the activity of the tiles' scan output routes.

Once every scan output is gated in ``func``, the routes are quiet in both
readings, and the two should agree within the gates' input power (at most
0.0023 mW, record 46). The layout record of that change can check this.

5. Not checked
==============

* The cell-by-cell comparison was made by a scratch script in the work
  folder, not by a script of the project.
* Runs 124 and 125 read release 2.2's layout alone. The gaps of releases
  2.0 and 2.1 (0.36 and 0.32 mW, record 44) were not traced.
* The sign-off command was not run. Only its generated scripts and files of
  run 122 were read.
