.. ----------------------------------------------------------------------------
.. r44_release_2_2_layouts.rst  Record 44: layouts of release 2.2
.. ----------------------------------------------------------------------------

=====================================
Record 44: layouts of release 2.2
=====================================

1. Summary
==========

Release 2.2 lays out the top again at 870 ps on the tile views of run 108,
with the changes of record 43: global routes timed from the extraction
rules with hold repaired before setup, routed hold margins by class of end,
the take-back against each end's own setup margin, and the AXI budgets'
reference taken from the AXI port registers. The tile is release 2.1's: its
databases, final files and views rebuilt byte for byte. The top of run 117
(commit 24a123e) is adopted. It gives SIGNOFF PASS with 30 checks and holds
1,282 hold cells against 2,362.

2. Attempts
===========

Each layout ran the flow with 8 threads from the floorplan. The table lists
them in the order they were made. Runs marked (wt) ran on the working tree
before the commit that took their change, or in a scratch copy of it.

.. table:: Layouts of the top for release 2.2

   ===  ===========  ================================================  ==============================  ===========================
   Run  Commit       Change                                            Result                          Outcome
   ===  ===========  ================================================  ==============================  ===========================
   115  (wt)         global routes from the extraction rules           setup repair taken back at      hold first (run 116)
                                                                       global route, -152.4 ps
   116  (wt)         as 115, hold repaired before setup                136 cells at global route,      routed (run 117)
                                                                       setup +17.0, hold +0.3
   117  24a123e      as 116, routed margins by class, take-back by     sign-off PASS, +11.00 / +2.15;  adopted
                     each end's margin, AXI reference among the port   1,282 hold cells
                     registers
   120  (wt)         as 117, setup repair at global route a few cells  flow setup +0.26 ps on the far  not adopted
                     at a time                                         tiles' scan outputs; 1,212
                                                                       hold cells
   ===  ===========  ================================================  ==============================  ===========================

Run 117's global route step inserted 985 buffers, most of them SLVT, where
its setup repair buffered the far tiles' scan outputs from +4.3 ps after
sizing towards the step's 10 ps margin. Release 2.1's step had buffered
nothing: on the platform's estimates its buffering gained nothing and was
taken back. The buffers draw 0.21 mW at TT (``rebuffer`` cells, 0.907 to
1.119 mW), about what the 1,080 fewer hold cells give back (0.213 to
0.060 mW), and raise the top's SLVT share from 7.04% to 8.04%. Run 120
repaired setup at global route a few cells at a time, which inserted no
buffer but left the far tiles' scan outputs at +0.26 ps in the flow's final
timing, against the +0.84 ps that release 2.1 gives them flat. The buffers
were kept.

The table gives the hold cells of the two routed attempts by stage and
padded unit, and their mean insertion delays at FF (``clk`` and ``axi_clk``
registers, ps). Run 120's power and skew were not read.

.. table:: Routed attempts by stage

   ===  =====================  ================================================  ==========  ==============
   Run  Cells, tree / global   Global route cells by unit                        Routed      Insertion at
        route / routed                                                           cells       FF, clk / axi
   ===  =====================  ================================================  ==========  ==============
   117  1,129 / 136 / 17       u_regs 70, return 27, tiles 20, other 19          tiles 10,   195.1 / 184.3
                                                                                 return 6,
                                                                                 u_fanout 1
   120  1,129 / 60 / 23        return 27, tiles 20, other 12, u_regs 1           tiles 16,   193.6 / 182.9
                                                                                 return 6,
                                                                                 u_fanout 1
   ===  =====================  ================================================  ==========  ==============

The 69 ``u_regs`` cells that run 120 does not have came with run 117's
setup repair at global route, whose resized paths then missed hold.

3. Hold cells
=============

The hold cells of the adopted top are given below by stage and by the unit
of the endpoint that they pad, with release 2.1's (``scripts/hold_cells_by_stage.py``).
Area is cell area in um2.

.. table:: Hold cells of the top by stage and padded unit

   =================  ======================  ======================  ======================
   Unit               Clock tree stage        Global route            Routed
                      2.1 / 2.2               2.1 / 2.2               2.1 / 2.2
   =================  ======================  ======================  ======================
   ``u_regs``         875 / 875               244 / 70                8 / 0
   ``u_fanout``       4 / 4                   179 / 4                 166 / 1
   ``u_fanout``       0 / 0                   228 / 27                9 / 6
   return
   ``u_event``        43 / 43                 79 / 5                  144 / 0
   tiles              128 / 128               35 / 20                 73 / 10
   ports              33 / 33                 0 / 3                   0 / 0
   other              46 / 46                 32 / 7                  36 / 0
   total              1,129 / 1,129           797 / 136               436 / 17
   area (um2)         97.07 / 97.07           68.21 / 10.63           25.82 / 1.02
   =================  ======================  ======================  ======================

The top holds 1,282 hold cells of 108.72 um2 against 2,362 of 191.10 um2 in
release 2.1 and 1,722 of 134.43 um2 in release 2.0. The clock tree stage is
release 2.1's, byte for byte in its database: 875 of its cells pad
``u_regs`` for the 60 ps hold uncertainty of ``axi_clk``.

4. Clocks
=========

The trees are release 2.1's. The insertion delays below are rising
arrivals midway between early and late from each clock port, read by
``scripts/clock_insertion.tcl`` on the final layouts.

.. table:: Insertion delay in ps, release 2.1 (run 111) / release 2.2 (run 117)

   ======================  ===============  ===============  ===============  ===============
   Sinks                   SS avg           SS max           FF avg           FF max
   ======================  ===============  ===============  ===============  ===============
   ``axi_clk`` registers   323.7 / 326.9    330.8 / 334.6    182.9 / 184.3    188.4 / 189.8
   ``clk`` registers       327.2 / 326.5    345.2 / 345.4    195.9 / 195.1    213.7 / 213.6
   tile clock pins         165.1 / 164.8    176.3 / 177.5    104.7 / 104.2    120.0 / 120.8
   ======================  ===============  ===============  ===============  ===============

The project's skew check reads 9.30 ps at SS and 15.06 ps at FF between
``clk`` and ``axi_clk`` registers, against 12.45 and 15.83 ps.

5. Figures of the adopted layout
================================

Run 117's sign-off of the top passed 30 checks in the working build, with
the tile's sign-off of the release 2.1 build beside it. The own checks are
those of ``make own-checks`` on the same layouts.

.. table:: Release 2.2 against releases 2.0 and 2.1

   ===========================================  ================  ================  ================
   Figure                                       Release 2.0       Release 2.1       Release 2.2
   ===========================================  ================  ================  ================
   top setup / hold, sign-off (ps)              +6.08 / +13.82    +10.42 / +13.89   +11.00 / +2.15
   flat setup / hold, netlists (ps)             +1.29 / +4.38     +0.84 / +4.22     +2.82 / +2.24
   flat setup / hold, views (ps)                +4.35 / +13.94    +7.08 / +13.95    +11.01 / +2.24
   far tiles' scan outputs, flat setup at SS,   +4.94             +0.84             +28.32
   netlists (ps)
   hold into / out of the tiles, flat at FF,    -                 +17.47 / +13.48   +7.09 / +2.75
   netlists (ps)
   AXI outputs, least hold against any          -                 +4.35             +15.39
   candidate reference (ps)
   clk to axi_clk skew, SS / FF (ps)            25.41 / 6.29      12.45 / 15.83     9.30 / 15.06
   top's own power at TT, sign-off (mW)         7.45              7.62              7.60
   top's own power at TT, power script (mW)     7.81              7.94              8.00
   block power at TT, sign-off (mW)             157.96            158.55            158.52
   block power at 952 ps, power script (mW)     145.11            145.62            145.68
   top idle ratio, spare cost                   12.33%, 0.36      12.14%, 0.35      12.11%, 0.34
   top SLVT share                               6.35%             7.04%             8.04%
   top hold cells                               1,722             2,362             1,282
   top cells                                    31,491            32,172            32,006
   ===========================================  ================  ================  ================

The top's own power at sign-off is the sum over the top's instances of the
sign-off's power report (``power/instances.tsv``), which counts each tile
apart. By that report the hold cells draw 0.060 mW against 0.213 mW in
release 2.1, and the buffers of the far scan outputs 1.119 mW against
0.907 mW. The power script reads the top 0.06 mW higher than release 2.1,
and sign-off 0.02 mW lower. Both count the same workload window of the same
bench run, and they differ by 0.3 to 0.4 mW on every release; the cause was
not traced. Release 2.0's figure was read the same way on run 94's report
(7.45 mW), where record 41 gave 7.48 mW.

Flat hold fell from +4.22 to +2.24 ps with the tiles' netlists, as the
routed margin fell from 14 ps to 2 ps. The least flat hold lies inside a
tile, and the worst end behind a tile output reads +2.75 ps, inside the
4 ps that those ends keep. Sign-off hold at FF is +2.15 ps on a register of
the top.

6. Pins
=======

The hand-off LEF views of both levels are byte for byte release 2.1's, and
``scripts/lef_pins.py`` finds the same outline, ports, sides and pin order
(``runs/excerpts/r44_lef_pins.txt``).

7. Not checked
==============

* Run 120 was not signed off; its figures are the flow's own.
* The top's own power is read as a sum over the sign-off's instance report
  and by the power script; the two differ by 0.3 to 0.4 mW on every release.
* Run 117's sign-off ran in the working build beside the tile's sign-off
  of release 2.1's build, whose tile databases are byte for byte run 108's.
