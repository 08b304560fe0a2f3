.. ----------------------------------------------------------------------------
.. r38_revision_b.rst  Record 38: layouts of revision B of the top
.. ----------------------------------------------------------------------------

============================================
Record 38: layouts of revision B of the top
============================================

1. Summary
==========

Revision B of the top takes ECO 2 into the RTL (commit fdf7922), lays the
top out again with all 494 spare cells of release 1.3 free, gates the clock
of the 18 far spare flops, and adds two spare flops on ``axi_clk`` by the
register file (specification, sections 12 and 13). The tile is not changed.
Fifteen layouts and checks of the top were made, runs 77 to 91, and the
layout of commit 1a54504 (run 92) is the one signed off. Each layout was a
run of the flow with 8 threads from the step that its change reached, and
took 3 to 5 minutes from placement to the final database.

The top's own idle ratio fell from 14.33% to 12.33%. The spare cells, the
six far gates and the clock cells that serve only spare flops take 0.36
points of it, against 3.0 points in release 1.3 and the target of 0.5.
Every row point lies within 19.93 um of a free ``clk`` spare flop. The
register file's reach to its ``axi_clk`` spare flops is not met: 105 of its
1,111 cells stand more than 20 um from both, the farthest 134.19 um. Three
attempts missed it, and it stands on the pending list (section 4).

2. Attempts
===========

The table gives the flow's routed repair figures in ps (setup at SS, hold at
FF) unless a check is named. Runs 77 to 79 ran in the working tree on
commit 842aa74 with the scripts of commit 40b1d8b in the making, and run 88
in the working tree on commit bd9d1b0 with those of commit 1a54504. Runs 80,
89, 90 and 91 ran in scratch copies of the tree, each differing from the
commit named by the change given. Runs 83 and 91 were made again in the
working build and gave the same final DEF, netlist and SPEF byte for byte
(runs 83 and 92).

.. table:: Layouts of revision B of the top

   ===  ==================================================  ===================  ==============================
   Run  Change                                              Result               Outcome
   ===  ==================================================  ===================  ==============================
   77   far gates; ``axi_clk`` flops at the two band        95 of 1,111          register file's reach missed
        islands nearest the register file's placed          ``u_regs`` cells     at placement
        centre (4_2, 5_2); pins by the pin placer           over 20 um
   78   as 77, routed                                       stopped at -9.25     far gates upset the trim of
                                                            (``scan_out[168]``)  column 4's band line, worst
                                                                                 leaf 27.8 ps late
   79   as 78, setup repair on routed wires may buffer      stopped at -21.8     worse; taken back
   80   as 78, band line trim counts the later leaves       stopped at -0.8      worst leaf 7.0 ps
   81   as 80, register file placed again in a region       +9.3 / +13.1         reach met, 18.60 um
        within the flops' reach (40b1d8b)
   82   sign-off of run 81                                  FAIL: clocks,        65.2 ps of clock slew at TT on
                                                            levels               an ``axi_clk`` leaf; skew
                                                                                 check 30.36 ps
   83   as 81, ``axi_clk`` leaves at their registers'       +10.2 / +14.0        skew 15.28 ps, clocks pass
        centre (2740653)
   84   tile's sign-off, renewed                            PASS                 layout of release 1.3
   85   sign-off of run 83                                  25 checks passed     stopped after run 87
   86   own checks and far gates on run 83                  all pass             spare cost 0.37 points
   87   LEF pins of run 83 against release 1.4              FAIL                 153 pins moved, order of the
                                                                                 north, east and west sides
   88   as 83, pins fixed at release 1.4's places           stopped at -21.3     AXI address inputs after
                                                            (``setting_seg_      routed hold repair
                                                            count[15]``)
   89   as 88, the region a suggestion only (scratch)       as 88                same layout as run 88
   90   as 88, only the register file's registers and       66 cells over 20     reach and timing missed
        clock gates in the region (scratch)                 um; stopped at -4.9
   91   as 88, no region (scratch)                          +5.3 / +13.9         reach 134.19 um
   92   as 91 (1a54504)                                     sign-off PASS        adopted
   ===  ==================================================  ===================  ==============================

Three script faults stopped the first layouts before any of these figures
and are not counted as runs: the flop's site test counted the island's own
cells as blockers, a new connection to an island's dont_touch tie net was
refused, and the net behind each far gate was made as a signal net, so that
the power recovery took the far driver for logic and tried to swap a
dont_touch cell. Each was mended in the script.

* Run 77. The two flops went to islands 4_2 and 5_2, 18.1 and 4.6 um from
  the register file's centre after global placement. Placed freely, the
  register file spread along 160 um of the band: its ``clk`` flags and
  toggles (``seg_count``, ``snapshot_take``, ``counter_clear`` and their
  inverters) stood beside the units that they serve, and the inverters of
  the address bits beside the AXI pins at ``x`` = 217 um. Two flops reach
  at most about 56 um of the band's width, so no choice of two islands
  could meet the target.
* Run 78. The band line of column 4 (the east event merge) started with an
  ``HB3`` cell, chosen for its first leaf alone, which left the next three
  leaves 14.8 to 27.8 ps late, since cells can only be added behind them.
  A copy of the stage without the gates read 7.0 ps on the same placement,
  so the gates changed the trim's course, not the tree's reach. The stage
  then stopped on the scan outputs of chains whose tree walk ended in
  column 5: their first flop launched 43.6 ps after the port budgets'
  reference register, which routing took 37 ps earlier than the global
  routes had.
* Run 79 let setup repair on routed wires buffer, as it may on global
  routes. It ended 12.5 ps worse, so it was taken back.
* Run 80. The trim of each band line now counts the lateness of the later
  leaves of the line against a choice, which took the worst leaf to 7.0 ps.
  Scan output 168 still missed by 0.8 ps.
* Run 81. After the flops are placed, the register file is held in a
  region of 38.6 x 14.0 um around them (rows within 7 um of the flops, and
  the rest of the 20 um reach along the band with 1 um for a cell's width)
  and global placement runs again. All 1,111 cells then stood within 17 um
  at placement, and the flow closed with 9.3 ps of setup.
* Run 82. The ``axi_clk`` leaves stood at the pin, 50 to 85 um east of the
  compacted register file. One leaf read 65.2 ps of clock slew at TT at
  ``spare_4_2_SDFHx1_1`` (24 pins over 60 ps), and the leaf of the read
  data registers came 13 ps earlier on the routed wires than its estimate,
  so the ``clk`` to ``axi_clk`` skew read 30.36 ps at SS. The ``levels``
  check failed because the tile's sign-off report predated the RTL change,
  whose top files the tile's bench reads. The tile's sign-off was run again
  (run 84) and passed.
* Run 83. The ``axi_clk`` leaves and their line stand at the centre of
  their registers and the root at the pin. The worst leaf is 4.4 ps from
  the aim, the skew reads 15.28 ps at SS and 12.01 ps at FF, and
  sign-off's clock checks pass. Its own checks all passed (run 86), and
  its sign-off had passed 25 checks when run 87 stopped it.
* Run 87. The comparison of the hand-off LEF with release 1.4's found 153
  pins moved within their regions of the north, east and west edges, with
  the order of those sides changed. The pin placer follows the netlist,
  which ECO 2 in the RTL had changed. The flow now places and fixes every
  signal pin from a table that ``scripts/pin_table.py`` wrote from release
  1.4's view (``constraints/mlse_top.pins.tsv``).
* Run 88. With those pins, the routed hold repair at FF padded the
  address inputs of the register file in its region with ten buffers on
  the shared input of ``s_axi_awaddr[5]``, behind cells that the repair
  behind the clock tree had already put in front of the long branch. Setup
  at SS fell from -0.7 to -21.3 ps on ``setting_seg_count[15]``, and the
  stage stopped.
* Run 89 made the region a suggestion. The placer kept the cells inside it
  as before, and the layout was the same as run 88's.
* Run 90 held only the register file's 300 registers and clock gates in
  the region, leaving its logic free. At placement 66 cells stood over
  20 um (130.6 um the farthest), and hold repair took setup to -4.9 ps on
  ``u_count.snapshot_data[15]``.
* Run 91 placed the register file freely with release 1.4's pins. The flow
  closed at +5.3 and +13.9 ps.

3. The adopted layout
=====================

The figures of the layout of commit 1a54504 are listed below, from its
sign-off (run 92) and from ``make own-checks`` on it, which runs the power
script's spare cost and ``make far-gates``.

.. table:: Revision B top against release 1.3's top

   ==========================================  ====================  ====================
   Figure                                      Release 1.3 (run 62)  Revision B (run 92)
   ==========================================  ====================  ====================
   sign-off setup / hold, ps                   +1.24 / +13.27        +6.08 / +13.82
   flat setup / hold, netlists, ps             +1.21 / +4.38         +1.29 / +4.38
   flat setup / hold, tile views, ps           +1.21 / +13.37        +4.35 / +13.94
   far tiles' scan outputs, flat setup, ps     +13.37                +4.94 (netlists),
                                                                     +14.66 (views)
   clk to axi_clk skew at SS / FF, ps          22.0 / 13.9           25.41 / 6.29
   hold cells                                  2,087                 1,722
   sign-off power at TT, 870 ps, block, mW     158.3                 157.96
   cell area, um2                              5,022.9               5,026.1
   power script at 952 ps, block, mW           145.40                145.11
   idle ratio, top's own cells                 14.33%                12.33%
   idle ratio, block                           5.97%                 5.85%
   spare cost of the top's idle ratio          3.0 points            0.36 points
   spare cells                                 494                   496
   reach, row point to an island centre, um    19.79                 19.79
   reach, row point to a free clk flop, um     \-                    19.93
   reach, ``u_regs`` cell to a free            \-                    134.19 (105 of 1,111
   ``axi_clk`` flop, um                                              over 20 um)
   scan chains, flops per chain                165 to 258            168 to 258
   SLVT share of the top                       6.01%                 6.35%
   ==========================================  ====================  ====================

Sign-off's worst setup path at SS runs inside the top, from
``u_fanout.g_column[2].return_result_valid[4]`` to
``u_count.group_confusion[1][9][3]`` (+6.08 ps), and its worst hold path at
FF from ``u_fanout.g_column[3].return_event[7][11]`` into the event queue
(+13.82 ps). The AXI input that set release 1.3's +1.24 ps is no longer the
worst. Flat setup with the tiles' netlists stays at +1.29 ps, the FFE
product inside the tile.

3.1 Spare cost of the idle ratio
--------------------------------

The power script's ``--spare-cost`` marks every spare cell and every clock
cell whose sinks are all spare flops, found by walking the clock network,
and reads them in the idle and workload windows (run 92, TT, 870 ps):

.. code-block:: text

   cells                      count   idle mW  workload mW
   spare cells                  496     0.029        0.029
   clock gates                    6     0.003        0.003
   other clock cells             53     0.000        0.000
   together                     555     0.032        0.032

   figure                         idle mW  workload mW   ratio
   top, own cells                   0.963        7.810  12.33%
   top, without the spare cost      0.931        7.778  11.96%
   spare cost 0.36 points of the ratio, at most 0.5

The other clock cells are the six far drivers, the delay cells and the 12
far leaves behind the gates, which see no edge after reset. On run 83's
layout the spare flops' 0.029 mW was drawn by the 20 band flops on free
``clk`` leaves (0.028 mW) and the two ``axi_clk`` flops, and the 18 far
flops drew nothing. On the top of release 1.3 the same script reads 2.98
points and fails (14.33% with, 11.34% without), as the specification's
table of run 62 gives.

3.2 Far gates in both modes
---------------------------

``make far-gates`` times each gate's enable, from its column's reset copy,
and the far flops' scan inputs in both modes at SS and FF, with the tiles
by their views (run 92). Every far flop is clocked in both modes, so none
is an unclocked register and none of their scan inputs is unconstrained.
Sign-off's clock and constraint checks pass in both modes.

.. code-block:: text

   func   SS  min gate enable      281.17 ps  clk_far_gate_1/ENA
   func   FF  min gate enable      146.33 ps  clk_far_gate_1/ENA
   func   SS  far flops without a clock  0 of 18
   func   FF  min far flop scan input     35.13 ps  spare_0_0_SDFHx1_0/SI
   shift  SS  far flops without a clock  0 of 18
   shift  FF  min far flop scan input     35.13 ps  spare_0_0_SDFHx1_0/SI
   shift  SS  max far flop scan input   4563.41 ps  spare_4_1_SDFHx1_0/SI

On release 1.3's top the check fails, since it has no far gate.

3.3 Hold cells
--------------

The top holds 1,722 hold cells against 2,087 in release 1.3: 1,183 from the
repair behind the clock tree (1,308), 111 more on global routes (421) and
428 on routed wires at FF alone (358). By the unit of the registers that
they pad, they hold 875 in ``u_regs`` (1,013), 285 in ``u_event`` (380), 222
in ``u_fanout`` (345) and 227 at the tiles' inputs (209). The band lines'
trim, which leaves every band leaf within 10 ps of the aim, and the
``axi_clk`` leaves at the register file are the likely causes of the fall
on global routes; the split was not traced.

4. Reach of the spare flops
===========================

The floorplan check measures reach per clock on the final DEF (run 92):

.. code-block:: text

   ok   band islands with a flop on axi_clk          2  2 expected: 4_2 5_2
   ok   far spare flops on clk behind one far gate   18 of 18  6 gates
   ok   far gates on column reset QN and scan_en     6 of 6  columns 0 1 2 3 4 5
   ok   farthest row point from an island centre     19.791 um  at (132.138, 226.800)
   ok   farthest row point from a free clk spare flop 19.926 um  at (131.490, 226.800), 38 flops
   OPEN farthest u_regs.* cell from a free axi_clk flop 134.190 um  u_regs._1025_ at (211.599, 221.535),
        105 of 1111 cells beyond 20 um, 2 flops; pending: register_file_reach

The register file's reach was missed by three attempts: islands chosen by
the placed centre (run 77, 95 cells over 20 um with the placer's pins), the
whole register file in a region within reach (met with the placer's pins in
runs 81 and 83, but with release 1.4's pins the routed hold repair took
setup to -21.3 ps, run 88), and only its registers in that region (run 90,
66 cells over 20 um and -4.9 ps). The cause is the spread of the register
file. Its address inverters stand beside the AXI pins that release 1.4 put
at ``x`` = 217 um and its ``clk`` side beside the units that it serves,
160 um in all, while two flops cover about 56 um of the band. The item
stands on the pending list as ``check_floorplan:mlse_top:register_file_reach``
with this figure, so the floorplan check prints it as OPEN, and a pending
row under which nothing misses fails the check. On run 83's layout, where
the region met the reach, the check with that row fails:

.. code-block:: text

   MISS pending row check_floorplan:mlse_top:register_file_reach has nothing open under it

On the final DEF of release 1.3's top the same check fails with six misses,
among them:

.. code-block:: text

   MISS band islands with a flop on axi_clk          0  2 expected
   MISS far spare flops on clk behind one far gate   0 of 18
   MISS farthest u_regs.* cell from a free axi_clk flop none free  1106 of 1106 cells beyond 20 um

It also failed on copies of a revision B DEF with a far gate's enable or
test enable moved onto a tie net, an enable moved to another column's reset
copy, a far flop taken past its gate, an ``axi_clk`` flop moved onto a
``clk`` leaf or off its site, and with the two band flops nearest the
register file listed as used (row point reach 33.45 um).

5. Pins
=======

``scripts/lef_pins.py`` compares the ports, pin sides, pin order and outline
of two LEF views. On the hand-off LEF of run 92 against that of release 1.4
(the edited top of run 75):

.. code-block:: text

   figure                                  reference           view  result
   outline, um                        295.272 x 227.88 295.272 x 227.88  same
   signal ports                                  718            718  same
   pins on another side                            0              0  same
   pin order, north side                         111            111  same
   pin order, east side                           34             34  same
   pin order, south side                         228            228  same
   pin order, west side                          345            345  same
   pins with other shapes or places                0              0  (reported)
   supply pins (not compared)                VDD VSS        VDD VSS

   LEF PINS PASS

It failed on run 83's view (run 87) and on a copy of release 1.4's view with
the shapes of ``clk`` and ``axi_clk`` swapped (north side order).

6. Not checked
==============

* The tile was not laid out again in these runs. Its layout is release
  1.3's, and the release run compares its files with that release.
* How the routed hold repair chose the shared input of ``s_axi_awaddr[5]``
  for its buffers in run 88, and whether a repair that takes back earlier
  hold cells would close the region with release 1.4's pins, was not tried.
* The split of the hold cells' change between the trim and the ``axi_clk``
  leaves was not traced.
* The spare cost was measured in one idle window at the default seed.
* Runs 80, 89 and 90 ran in scratch copies only and were not repeated in
  the working build.
