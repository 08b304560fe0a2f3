.. ----------------------------------------------------------------------------
.. r46_scan_route_power.rst  Record 46: power of the scan output routes
.. ----------------------------------------------------------------------------

==============================================
Record 46: power of the scan output routes
==============================================

1. Summary
==========

Every scan output of release 2.2's top was traced net by net from its
chain's end to its port on the final netlist of run 122, and the power of
the repeaters on the way was read from sign-off's instance power (run 123).
By sign-off the 172 routes draw 0.0287 mW, of which 0.0146 mW is internal
and switching power. The 144 routes of the tiles' chains draw leakage alone
there, because sign-off's activity run simulates the tiles from their RTL,
whose ``scan_out`` is tied to 0 (record 47). On the same layout the power
script, which simulates the tiles' final netlists, reads the routes at
0.4353 mW. The 0.4066 mW between the two is the difference between the two
readings of the top (0.406 mW, record 47).

The 985 buffers of the global route step are not on the routes. Of the 982
that stand in that step's DEF, 77 lie on scan output routes and 905 on
functional nets, and together they draw 0.2969 mW at sign-off. The top's
expected sign-off power after the scan output gates is therefore 7.29 mW if
the step no longer inserts them, and 7.58 mW if it still does.

2. Method
=========

``scripts/scan_route_power.py`` reads the final netlist, the kit's and the
tile's LEF for pin directions, the chain table
(``reports/scan_chains.tsv``) and an instance power table. From each
``scan_out[i]`` it walks back through one-input repeaters. Chains 0 to 143
must end at a tile's ``scan_out`` pin (chain 12k + j at pin j of
``g_tile[k]``), and chains 144 to 171 at the QN pin of the table's last
flop. A repeater whose output drives only the route is a route cell. A
repeater whose output also drives functional loads, which occurs on top
chains only, is not a route cell and is listed apart. A cell is given to
the first stage whose DEF holds it. No name that the clock tree stage's DEF
or an earlier one holds comes back at global route, so that step's cells
are read without ambiguity.

Run 123 is the script on release 2.2's release build, commit f1da399, with
sign-off's ``power/instances.tsv`` of run 122 (TT, sustained workload,
870 ps). It was also run on the power script's per-cell breakdown of the
same layout (run 124, record 47). The outputs are in
``runs/excerpts/r46_scan_route_power_run123_signoff.txt`` and
``..._power_script.txt``, and the routes one by one, with their cells, in
``runs/excerpts/r46_scan_routes_run123_signoff.tsv`` and
``..._power_script.tsv``.

3. Routes
=========

The route power by tile column is listed below, in mW. Tile k stands in
column k/2 and row k mod 2, and the scan pins are on the west edge, so
column 0 is nearest. Near tiles are columns 0 to 2 and far tiles are
columns 3 to 5.

.. table:: Scan output routes of run 122's layout (run 123)

   =====================  ======  =====  =================================  =================================
   Routes                 Chains  Cells  Sign-off, internal / switching /   Power script (run 124), internal /
                                         leakage                            switching / leakage
   =====================  ======  =====  =================================  =================================
   column 0               24      24     0 / 0 / 0.0000                     0.0031 / 0.0080 / 0.0000
   column 1               24      42     0 / 0 / 0.0003                     0.0050 / 0.0114 / 0.0002
   column 2               24      67     0 / 0 / 0.0007                     0.0139 / 0.0297 / 0.0004
   column 3               24      86     0 / 0 / 0.0018                     0.0254 / 0.0457 / 0.0011
   column 4               24      101    0 / 0 / 0.0036                     0.0411 / 0.0680 / 0.0021
   column 5               24      116    0 / 0 / 0.0057                     0.0726 / 0.0876 / 0.0034
   near tiles             72      133    0 / 0 / 0.0011, total 0.0011       0.0221 / 0.0491 / 0.0006, 0.0718
   far tiles              72      303    0 / 0 / 0.0111, total 0.0111       0.1392 / 0.2012 / 0.0066, 0.3470
   top chains             28      80     0.0041 / 0.0105 / 0.0019, 0.0165   0.0041 / 0.0105 / 0.0019, 0.0165
   all routes             172     516    0.0041 / 0.0105 / 0.0141, 0.0287   0.1653 / 0.2609 / 0.0092, 0.4353
   =====================  ======  =====  =================================  =================================

Of the 516 route cells, 133 are LVT and 383 SLVT. A route of column 0 is
its port buffer alone, and the farthest (tile 11) has up to seven cells.
The leakage differs between the readings because the kit's leakage depends
on the input state, which is constant 0 on the tiles' routes in sign-off's
activity.

The route cells by the stage that added them are given below, with
sign-off's power in mW.

.. table:: Route cells by stage (run 123, sign-off)

   ====================  =====  =======================================
   Stage                 Cells  Internal / switching / leakage
   ====================  =====  =======================================
   ``3_3_global_place``  170    0 / 0 / 0.0059
   ``3_place``           244    0.0008 / 0.0018 / 0.0050
   ``4_cts``             25     0.0010 / 0.0033 / 0.0009
   ``5_1_global_route``  77     0.0022 / 0.0055 / 0.0022
   ====================  =====  =======================================

The 77 cells of the global route step sit on the routes of columns 1 and 2
(32), columns 3 to 5 (18) and the top's own chains (27).

4. Buffers of the global route step
===================================

The step's log reads ``Inserted 985 buffers`` and ``Removed 62 buffers``,
and its DEF holds 982 ``rebuffer`` cells that the clock tree stage's DEF
does not (730 SLVT, 252 LVT). The script groups those that are not on a
route by the unit that their loads lie in, through further repeaters. Its
lines for run 122's sign-off power are the following.

::

   buffers new at 5_1_global_route                  cells  internal switching   leakage     total
   on the scan output routes                           77    0.0022    0.0055    0.0022    0.0099
   elsewhere                                          905    0.1084    0.1660    0.0126    0.2870
     loads in u_fanout                                136    0.0688    0.1065    0.0014    0.1768
     loads in u_count                                 296    0.0250    0.0396    0.0042    0.0688
     loads in u_lms                                    73    0.0080    0.0054    0.0012    0.0146
     loads in scan pins (SI)                           24    0.0033    0.0073    0.0004    0.0110
     loads in u_seed                                   47    0.0021    0.0050    0.0005    0.0076
     loads in tiles                                   101    0.0001    0.0002    0.0020    0.0023
     loads in scan pins (SE)                          140    0.0000    0.0000    0.0014    0.0014
   together                                           982    0.1106    0.1715    0.0148    0.2969

The buffers draw 0.2969 mW at sign-off. Record 44's 0.21 mW was the change
of the whole ``rebuffer`` class between releases, which also holds other
changes. Most of their power is on tile outputs into ``u_fanout`` (such as
``event_data``) and in ``u_count``. The log shows why they came. After
sizing, the step's setup repair had four endpoints under its 10 ps margin,
the worst ``scan_out[122]``, and its buffering pass then inserted all 985.
After the step, 8 of the 10 worst ``clk`` endpoints are scan outputs and
the first functional one has +40.89 ps
(``reports/5_1_global_route.timing.txt``). Once the scan outputs leave
``func`` timing, the pass may no longer run, but only a layout can show
that.

5. Ends of the routes
=====================

The net of a chain's end is charged to its driver, which the route figures
leave out. For the tiles' chains this is the ``g_tile`` row, which reads
0 W for every tile in sign-off's table. In the power script these nets'
switching falls in the macro group, which falls from 0.2216 to 0.1429 mW
once the tiles' chains are quiet (runs 124 and 125), so the 144 pin nets
draw 0.0787 mW there, outside the top's own figure. For the top's chains
the last flop's switching over its whole output net, functional loads
included, is 0.0009 mW at sign-off, which bounds the route's share. It was
not split by capacitance and is not counted. Fourteen repeaters carry a top
chain's route together with functional loads (0.0020 mW). They stay after
the change and are not counted.

6. Expected top after the scan output gates
===========================================

Each gate is taken as ``AND2x2_ASAP7_75t_L``. Its leakage at TT, with B low,
is 1.16 to 1.49 nW by the kit's Liberty, which is 0.0003 mW for 172 gates
(0.0026 mW if SLVT). Its output is constant in ``func``, so it has no
switching and no output internal power. The passive power of its A pin is
at most 0.065 fJ a transition. At the chain ends' rates in run 124's
activity (0.208 transitions a cycle on the tile pins, 0.040 on the top's
flops) this gives at most 0.0023 mW. The gates' own power is taken as
0.003 mW.

Two cases are derived below. In case A every route is quiet, its internal
and switching power gone and its leakage kept, and the 982 buffers of the
global route step are absent. In case B the routes are quiet and every
buffer stays. The idle figure of the power script (0.9686 mW) and its spare
cells (0.0311 mW idle and at workload) are kept as in release 2.2.

.. table:: Top's own power after the gates, expected from run 123 (mW)

   ======================================  ===========  ===========  ===========
   Figure                                  Release 2.2  Case A       Case B
   ======================================  ===========  ===========  ===========
   sign-off, sustained workload            7.595        7.294        7.584
   power script, sustained workload        8.001        7.289        7.578
   idle ratio, power script                12.11%       13.29%       12.78%
   spare cost, power script (points)       0.34         0.37         0.36
   ======================================  ===========  ===========  ===========

Case A removes 0.3038 mW at sign-off: the routes' 0.0146 mW, of which
0.0077 mW is in the 77 buffers of the global route step, and the buffers'
0.2969 mW. The power script removes 0.7149 mW, because it sees the tiles'
routes switch. If the buffers' idle power (0.0169 mW, leakage) also goes,
case A's idle ratio is 13.06%. Both cases keep the idle ratio under 15% and
the spare cost under 0.5 points. Only case A meets 7.39 mW at sign-off. The
fall that the routes alone give at sign-off is 0.0146 mW less the gates'
0.003 mW. Case A rests on the global route step inserting none of its
buffers, which section 4 leaves open. After the gates the two readings
should agree within the gates' input power, as in run 125 (record 47).

7. Failures seen
================

The script was run on bad inputs, and each run stopped with exit 2:

* on a copy of the netlist with the input of ``output4450`` renamed, which
  cuts route 169: ``scan route power: cannot run: scan_out[169]: net
  net9053_cut has no driver``;
* on a chain table that names another last flop for chain 160: ``route ends
  at u_lms.vote_sum[1][2]$_SDFF_PP0_/QN, chain table's last flop is
  u_lms.vote_sum[1][3]$_SDFF_PP0_/QN``;
* on a copy of the netlist with ``scan_out_gate_<i>`` inserted on chains 5,
  130, 149 and 160 but with sign-off's table, which has no row for them:
  ``scan_out_gate_5 has no row``;
* on the same copy with gate 5's B on a tile's pin net instead of
  ``scan_en``: ``scan_out[4]: tile pin net net4462 also drives
  [('scan_out_gate_5', 'B')]``.

With rows added for the four gates the same copy passes. It counts the
gates apart and gives the same route figures. It also passes with the gates'
B on the net that feeds the tiles' ``scan_en``, which it follows through the
buffer tree to the port.

8. Not checked
==============

* The gate case was run on hand-edited copies of the netlist, not on a
  layout.
* The share of a top chain's last flop's switching that its route takes was
  not split by capacitance. Its whole net draws 0.0009 mW.
* The gates' power is estimated from the kit's Liberty, not read by the
  power engine.
* Whether the global route step still inserts its 905 off-route buffers
  without the scan outputs in ``func`` timing needs a layout.
* Near and far are split at column 3 for this record. The per-column figures
  stand in the table above.
