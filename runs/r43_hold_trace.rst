.. ----------------------------------------------------------------------------
.. r43_hold_trace.rst  Record 43: the top's hold cells traced to their causes
.. ----------------------------------------------------------------------------

======================================================
Record 43: the top's hold cells traced to their causes
======================================================

1. Summary
==========

Release 2.1's top carries 2,362 hold cells against release 2.0's 1,722, and
the whole rise came at global route, 797 cells against 111 (record 41). Each
of release 2.1's top changes was applied alone to release 2.0's top flow and
removed alone from release 2.1's. No change carries the rise by itself:
removing either the gate or the tile views with their cover takes the global
route's cells from 797 to about 220, and the views alone take release 2.0's
from 111 to 345. The count follows the error of the global route's wire
estimates on the clock trees. With the platform's wire values they read the
clock cells 20 to 40 ps later than extraction does, unevenly by branch, and
the global route step repairs hold and setup misses that the routed layout
never has. Estimated from the extraction rules, the same routes read the
clock arrivals within 4 ps of the final parasitics.

The top's global route step now times its routes from the extraction rules
and repairs hold before setup (commit 24a123e). On release 2.1's clock tree
the step adds 136 hold cells instead of 797. The routed repair keeps hold
margins by class of end instead of 14 ps on every end, and its take-back
judges each end against that end's own setup margin.

2. Trace by change
==================

Each step ran the top's flow with 8 threads to the global route step, from
the floorplan, in a scratch copy of the tree. The tie cells for constant pins
and the routed take-back live in the routed repair step alone, which the
global route step does not read: its inputs are the clock tree stage's
database, ``flow/global_route.tcl``, the shared flow files and settings, the
constraints and the tile views. Applying or removing either leaves the
global route's database byte for byte the same, so they have no row of
their own. The gate cannot stand without flops of its own, so it was taken
out of release 2.1 and not added to release 2.0. The patches are below the
tables.

The table gives the hold cells that the global route step added, by the unit
whose registers they pad (``scripts/hold_cells_by_stage.py``). Return
registers are ``u_fanout``'s registers of the tiles' outputs, behind the
column return gates.

.. table:: Hold cells added at global route by padded unit

   ===  ==========================================  =====  ========  =======  ======  =======  =====  =====
   Run  Flow                                        Total  u_fanout  return   u_regs  u_event  tiles  other
   ===  ==========================================  =====  ========  =======  ======  =======  =====  =====
   94   release 2.0                                 111    0         44       18      26       19     4
   114  release 2.0 with run 108's tile views       345    22        151      41      103      11     17
   111  release 2.1                                 797    179       228      244     79       35     32
   113  release 2.1 with release 2.0's tile views   219    1         59       132     15       11     1
        (cover of 6 flops, gated)
   112  release 2.1 without the gate (7 flops on    233    11        75       107     17       15     8
        the register file's leaves)
   ===  ==========================================  =====  ========  =======  ======  =======  =====  =====

The arrivals below are rising clock arrivals at FF alone, midway between
early and late, in ps from the clock port (``scripts/hold_trace.tcl``). Each
step's clock tree database is read on placed wire estimates, then routed
globally as the step routes it and read on the routes' estimates with the
platform's wire values, and again with the extraction rules. The hold misses
are those that the global route step starts from.

.. table:: Clock arrivals at FF (placed / routes / rules) and hold misses at global route (routes / rules)

   ===  =====================  =====================  ====================  =====================  ================
   Run  Earliest ``u_regs``    Latest return          Column taps, mean     Tile clock pins,       Misses at global
        register               register                                     mean                   route
   ===  =====================  =====================  ====================  =====================  ================
   94   186.1 / 194.7 / 186.6  191.7 / 248.1 / 202.2  64.4 / 85.6 / 67.8    94.4 / 116.0 / 96.6    91 / 16
   114  180.3 / 189.9 / 179.5  195.2 / 255.1 / 206.1  64.4 / 88.7 / 68.8    94.3 / 119.2 / 97.8    144 / 44
   111  181.8 / 194.9 / 181.5  196.3 / 261.2 / 212.3  65.3 / 91.4 / 71.4    95.9 / 122.9 / 100.9   133 / 57
   113  182.7 / 192.6 / 183.1  190.5 / 248.6 / 204.7  64.6 / 94.8 / 70.7    94.8 / 125.5 / 99.7    109 / 25
   112  175.0 / 186.1 / 175.6  196.3 / 260.8 / 210.7  65.3 / 93.8 / 73.4    95.9 / 125.7 / 103.0   199 / 48
   ===  =====================  =====================  ====================  =====================  ================

Record 41 read the same two shifts at SS on the saved global route
databases: the earliest ``axi_clk`` register 11.5 ps earlier and the latest
return register 25.5 ps later than in release 2.0. At FF on placed estimates
the earliest ``u_regs`` register moves 4.3 ps earlier between the releases,
and 5.8 ps with the tile views alone (run 114), since the tree's aim follows
the tiles' insertion delay and the register file's delay line is rebuilt to
it. The views' insertion delays differ by less than 1 ps from release
2.0's, and their output arcs at FF by at most 5 ps, so the views change
the top's tree only through that aim. On the routes' estimates the
latest return register reads 56 to 65 ps later than placed, against 10 to
16 ps with the rules.

The three candidates read as follows, as mean arrivals at FF on placed
estimates. The gate's branch loads the ``axi_clk`` root by 0.8 ps (15.9 ps
in release 2.0 and without the gate, 16.7 ps with it). The register file
moved by the cover (run 113 against release 2.1, six flops against seven)
takes the mean of ``u_regs`` from 183.3 to 185.5 ps, and leaves the global
route's cells near 220. The tile views alone (run 114) move the tile clock
pins by 0.1 ps and the ``clk`` registers by at most 1.7 ps, and the
``axi_clk`` registers 5.4 ps earlier through the tree's aim. None of the
three moves a group by more than 6 ps on placed estimates, while the
routes' estimates move the same groups by 10 to 43 ps.

The number of cells does not follow the misses that the step starts from.
Run 112 starts from the most misses and adds 233 cells, release 2.1 from
fewer and adds 797. Most of release 2.1's cells came after the step's setup
repair: on the routes' estimates the scan links of ``u_event`` missed setup
by up to 173 ps, the repair resized 2,099 cells for it, and the resized
paths then missed hold at 226 ends, which took 502 cells. The same sequence
took 79 cells in release 2.0.

The reports of each step are in ``runs/excerpts``
(``r43_hold_cells_run<N>.txt`` and ``r43_hold_trace_run<N>.txt``, the final
layouts' readings of runs 94 and 111 with ``_final``). The patches of the
trace runs, against the commit named:

.. code-block:: text

   run 112, 7faaacc, flow/clock_tree_mlse_top.tcl: both tests
       [string match ${spare_cover_name}_* [[$iterm getInst] getName]]
     replaced by 0, so that the spare_axi flops join the register file's leaves
   run 113, 7faaacc, flow/settings/mlse_top.tcl:
       set tile_views <folder with release 2.0's mlse_tile.lef and mlse_tile_{SS,TT,FF}.lib>
   run 114, 001d597, flow/settings/mlse_top.tcl:
       set tile_views <folder with run 108's mlse_tile.lef and mlse_tile_{SS,TT,FF}.lib>

3. Cause
========

The table compares, for the two releases, the mean FF arrivals of groups of
clock cells and registers on the four readings: placed estimates, the
global routes with the platform's values and with the extraction rules, and
the final layout's extracted parasitics.

.. table:: Mean arrival at FF by reading, placed / routes / rules / final (ps)

   =======================  ===============================  ===============================
   Group                    Release 2.0 (run 94)             Release 2.1 (run 111)
   =======================  ===============================  ===============================
   ``clk`` column taps      64.4 / 85.6 / 67.8 / 67.8        65.3 / 91.4 / 71.4 / 74.1
   ``clk`` row cells        93.2 / 114.6 / 95.3 / 96.0       94.7 / 121.5 / 99.6 / 103.3
   tile clock pins          94.4 / 116.0 / 96.6 / 97.5       95.9 / 122.9 / 100.9 / 104.7
   ``u_event``              191.0 / 218.9 / 193.3 / 194.0    191.6 / 228.7 / 198.4 / 202.1
   ``u_fanout`` return      187.0 / 219.8 / 191.9 / 192.0    189.1 / 231.7 / 197.8 / 200.9
   ``u_count``              181.6 / 212.7 / 186.2 / 184.7    185.4 / 217.3 / 190.6 / 192.4
   ``axi_clk`` ``u_regs``   187.8 / 197.9 / 188.9 / 190.2    183.3 / 197.4 / 183.4 / 182.9
   =======================  ===============================  ===============================

The platform's wire values put the ``clk`` tree's column taps 21 to 26 ps
late on the trunk from the root, and the registers behind them 28 to 43 ps
late, while ``axi_clk``, whose tree is short, reads 10 to 14 ps late. The
rules read every group within 4 ps of the final parasitics. Hold misses on
the rules' reading were 16 in release 2.0 and 57 in release 2.1, against 91
and 133.

Both releases' trees reached their final arrivals within a few ps of the
placed estimates, which the tree builder balances on. Release 2.1's ``clk``
trunk is about 6 ps later than release 2.0's in the final layout (column
taps 74.1 against 67.8 ps), the same in every group, so it moves no skew.

4. Fix
======

The global route step of the top estimates its routes from the extraction
rules (``route_estimate_rules``). Run 115 did that alone. The step's setup
repair then met 126 misses of up to 152.5 ps on the far tiles' scan
outputs, repaired them, and took the whole repair back after its own hold
passes, since it had cost hold slack:

.. code-block:: text

   [INFO RSZ-9930] The repair is taken back (WNS -350.509, TNS -20394.1, area +34.5%): it cost hold slack.

On the rules' reading 53 ends already missed hold before the setup repair
(both corners loaded, as in the step), and the repair's own hold passes
found 98 after its sizing. It inserted 271 cells for them and then gave
back all its work with 215 of them, so the step now repairs hold first at
the top (``route_hold_first``). Run 116 added 60 cells for hold, then 76 within the
setup repair, and ended with setup at +17.0 ps and hold at +0.3 ps on the
routes' estimates. The tile keeps its step as it was: both settings are the
top's, and the tile's databases of run 108 rebuilt byte for byte.

.. table:: Global route step of the top on release 2.1's clock tree

   ===  =============================  =====  ===========  =========  ======  =======  =====
   Run  Step                           Cells  Setup after  Hold       return  u_regs   other
   ===  =============================  =====  ===========  =========  ======  =======  =====
   111  platform's values              797    +3.9         +0.1       228     244      325
   115  extraction rules               56     -152.4       -          -       -        -
   116  rules, hold repaired first     136    +17.0        +0.3       27      70       39
   ===  =============================  =====  ===========  =========  ======  =======  =====

Cells are those standing in the step's database. Run 115's were not
classified by unit, since its repair was taken back and the layout not
kept.

5. Routed hold margins by class
===============================

The routed repair pads hold at FF alone to a margin. Release 2.1 kept 14 ps
on every end, derived on the AXI outputs (record 28). A port is timed
against a reference register near the mean arrival, so the candidates were
read. ``scripts/axi_references.tcl`` takes every AXI port register within
1 ps of the FF mean of ``axi_clk`` as the reference in turn and reads the
hold of every AXI port against it. The constraints' own lookup now takes
the AXI reference from the AXI port registers alone and never a spare flop
(``constraints/mlse_top.reference.tcl``). The script stops if the
constraints' reference is a spare flop, which was seen once with the
reference set to ``spare_axi_2`` by hand:

.. code-block:: text

   Error: axi_references.tcl, 44 axi references: the constraints' axi_clk reference is spare_axi_2/CLK, not a port register

On release 2.1's layout (run 111) 125 port registers lay within 1 ps of the
mean. Against the constraints' reference (``u_regs.s_axi_rvalid``) the AXI
inputs moved by at most 0.78 ps to another candidate, and the AXI outputs
by up to 14.06 ps (``s_axi_rvalid``, 13.48 ps on 20 others). The outputs'
registers share a long part of their clock path with some candidates and
not with others, and the common path counts in their hold. The seven
``spare_axi`` flops stood 9.47 ps early to 5.47 ps late of the mean.

.. code-block:: text

   Reference of the constraints:     u_regs.s_axi_rvalid$_SDFFE_PP0P_/CLK
     s_axi_rdata[20]         17.83     4.35    18.18    13.48  u_regs.irq_enable$_SDFFE_PP0P_/CLK
     s_axi_rvalid            74.58    60.52    74.58    14.06  u_regs.irq_enable$_SDFFE_PP0P_/CLK
   Widest drop from the constraints' reading to another candidate: 14.06 ps (s_axi_rvalid)

The whole reports, with every AXI output's reading against every
candidate, are ``runs/excerpts/r43_axi_references_run111.txt`` and
``.tsv``, and ``r44_axi_references_run117`` for run 117. The routed margins
are therefore set by class of end:

.. table:: Routed hold margins of the top

   ==============================  ======  ===============================================
   Ends                            Margin  Derivation
   ==============================  ======  ===============================================
   every end                       2 ps    routing the new cells (record 28)
   AXI outputs                     16.1    14.06 ps to another candidate, and the 2 ps
   other ports                     3.0     0.78 ps to another candidate (1 ps), and the 2 ps
   registers behind tile outputs   4.0     flat timing with the tiles' netlists 1.92 ps below
                                           the views (13.48 against 15.40 ps, run 111),
                                           and the 2 ps
   ==============================  ======  ===============================================

Repair pads every end to 2 ps. In the sessions that judge hold, each port
group's earliest delay is moved by the rest of its margin, and the
registers that the tiles' outputs reach (552) take the rest of theirs as
hold uncertainty on their clock pins.

On run 117's layout the constraints' reference is
``u_regs.setting_coef[4][7]``, 150 candidates lie within 1 ps of the mean,
and the AXI outputs read at least 16.44 ps against it and at least 15.39 ps
against every candidate. The widest drop to another candidate is 1.05 ps,
since this reference shares little of the outputs' clock path.

6. Take-back against each end's own margin
==========================================

The take-back after routed hold repair judged setup against
``route_setup_margin`` (0 ps). It now takes each end's own margin: the
level's register margins of the SLVT step (``route_vt_setup_margins``, 4.0 ps
on the tile's FFE products and 2.5 ps on its other registers), its output
margins (``route_vt_output_margins``, -5.0 ps on the tile's scan outputs),
and ``route_setup_margin`` elsewhere. The top has no margins of its own, so
its take-back reads as before.

It was shown once on a bad input, runs 118 and 119. In scratch copies of
the tile at run 108, the routed hold session inserted one delay cell,
``HB1xp67_ASAP7_75t_SL``, in front of ``u_ffe.product_even[4][13]``, which
took that register from 19.56 to 2.40 ps at SS, under its 4.0 ps margin.
The stage of release 2.1 (run 118) kept the cell, since 2.40 ps is above
0 ps. The new stage (run 119) took it back:

.. code-block:: text

   run 118: route repair: setup 2.4 ps at the slow corner after hold repair, 2.8 ps before
   run 119: route repair: setup -1.6 ps over the ends' margins at the slow corner after hold repair, 0.3 ps before
   run 119: route repair: 1 hold cells removed and 0 resized back, setup 0.3 ps over the ends' margins at the slow corner
     hold_case817                             HB1xp67_ASAP7_75t_SL         2.40  removed
     u_ffe.product_even[4][13]$_DFF_P_/D      hold 96.23 -> 87.55 at FF, setup 2.40 -> 19.56 at SS

The tile of run 108 adds no routed hold cell, so its routed repair step
rebuilt byte for byte with the new take-back.

7. Not checked
==============

* The trace ran to the global route step; runs 112 to 114 were not routed
  or signed off, and their cells by stage after routing are not known.
* The gate was not added to release 2.0 alone, since it gates flops of its
  own that release 2.0 does not have.
* The order of the global route step's repairs was changed for the top
  alone. The tile's step keeps setup first and was not tried the other way.
* The class margins rest on one reading of each release's layout. A later
  layout whose reference shares more of the AXI outputs' clock path reads
  them lower against other candidates, which the 16.1 ps covers up to
  14.06 ps of spread.
