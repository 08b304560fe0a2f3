.. ----------------------------------------------------------------------------
.. r48_release_2_3_layouts.rst  Record 48: layouts of release 2.3
.. ----------------------------------------------------------------------------

=====================================
Record 48: layouts of release 2.3
=====================================

1. Summary
==========

Release 2.3 gates every scan output of the top with ``scan_en``, so that the
routes from the chains' ends to the west edge hold 0 in functional mode and
are timed in shift alone. A new top step, ``4_2_scan_gate``, runs behind the
clock tree step and puts one AND gate on each of the 172 scan outputs next
to the chain's end. The tile is release 2.2's (run 108), rebuilt byte for
byte, and so is every stage of the top up to the clock tree. The top of run
127 (commit f00eacd) is adopted. After its figures were recorded again it
gives SIGNOFF PASS with 30 checks (run 129), with the top's own power at
7.376 mW against 7.595 mW and its SLVT share at 4.01% against 8.04%.

2. Attempts
===========

Each layout ran the flow with 8 threads from the floorplan, on the tile
views of run 108. Runs marked (wt) ran on the working tree before the
commit that took their change.

.. table:: Layouts of the top for release 2.3

   ===  =======  ==============================================  ===================================  ====================
   Run  Commit   Change                                          Result                               Outcome
   ===  =======  ==============================================  ===================================  ====================
   126  (wt)     scan output gates; the flow cuts the setup of   sign-off FAIL: crossings,            scan inputs timed
                 the scan outputs and of the scan inputs, the    constrained and record; setup
                 functional constraints that of the scan         +12.93, hold +2.81 ps, top's own
                 inputs                                          7.377 mW
   127  f00eacd  as 126, the scan inputs timed in both           sign-off FAIL on the record alone    adopted
                                                                 (cell area 107 um2 under it); setup
                                                                 +10.48, hold +3.00 ps, 7.376 mW
   ===  =======  ==============================================  ===================================  ====================

Functional sign-off times the scan inputs through the SI pin's setup check,
which the kit's Liberty gives without a condition, and the global route step
of release 2.2 had put 65 buffers on their routes (setup repair, placed
after the clock tree). Run 126 therefore also cut their setup, in the flow
and in the functional constraints. Sign-off's crossing check then read the
scan inputs as asynchronous inputs into the tiles ("144 crossings with no
[[crossing]] entry: scan_in[119] (asynchronous) to
g_tile[9].u_tile.scan_in[11] (clk)"), and its constrained check found no
bound on a ``clk`` to ``axi_clk`` scan link ("no bound on the paths to
u_regs.setting_coef[1][4]$_SDFFE_PP0P_/SI"). Run 127 keeps the scan inputs
timed. Its global route step added no cell on any scan input route, since
release 2.2's 65 came with the buffering pass that the scan outputs set off
(record 46), so the scan inputs need no exception. The cells that stand on
their routes come from the stages up to placement (375, port buffers among
them) and the repair behind the tree (26, slew repair).

The record check of run 127 failed on the top's cell area alone, 4,944.8
against the recorded 5,051.9 um2. The figures were recorded again on run
127's layout, and the top's whole sign-off then passed (run 129).

3. Gates
========

The gates take the chain's end: a tile's ``scan_out`` pin for chains 0 to
143 and the QN pin of the last flop for the top's chains 144 to 171. The
gate's other input is the ``scan_en`` net of that tile's pin or that flop's
SE pin, and its output drives the rest of the route. The step places each
gate at the end and legalizes it, which left every gate at most 2.48 um
from its end (``scan_out[137]``, tile 11), on the channel between the tile
rows for the bottom row's tiles and on the band for the top row's. Repair
behind the step resized four gates for slew (run 127: 154 ``AND2x2`` RVT,
16 ``AND2x2`` LVT, one ``AND2x4`` and one ``AND2x6`` LVT).

The clock tree and placement databases (``3_place`` and
``4_1_clock_tree``, with their DEFs) are byte for byte release 2.2's. The
chain order comparison (``scripts/chain_order.py``) reads every chain from
its ``scan_in`` port to its ``scan_out`` port on run 122's and run 127's
final DEFs, through the gates, and finds all 172 in the same order
(``runs/excerpts/r48_chain_order_run127.tsv``). The tile chains pass their
tile, whose layout is run 108's.

The scan reorder run again on the gated top (``make reorder-gate``, run 128)
keeps all 172 gates between their chain's end and their port. Its walk over
the tree ends 12 of the 28 top chains on another flop, since the gate
step's legalization moved 186 cells, and the gate follows the new end.
Release 2.2's reorder stops at the first gate ("scan reorder: chain 144
meets 0 scan inputs after 257 flops"), and a walk that passes the gates
without the tail search relinks every top chain's last flop past its gate
("scan_out[144] gate takes u_seed.jump_column[23][7]$_DFF_P_/QN and drives
''"), both on the same database in run 128.

4. Checks seen to fail
======================

Each new check was seen to fail on a bad case built from a good layout by
``tests/scan_gate_cases.py``. The lines are given below.

.. table:: Bad cases of the scan gate checks

   ============================  ===============================  ===========================================================
   Check                         Bad case                         Line
   ============================  ===============================  ===========================================================
   floorplan, gate step DEF      gate of scan_out[3] removed      scan outputs gated by scan_en 171 of 172, scan_out[3] 0
                                                                  gates, route from g_tile[0].u_tile/scan_out[3]
   floorplan, gate step DEF      gate of scan_out[150] bypassed   scan_en gates off the scan output routes 1
                                                                  scan_out_gate_150
   floorplan, gate step DEF      gate of scan_out[60] on its own  scan_out[60] no chain, route from scan_out_gate_60/Y
                                 chain net instead of scan_en
   scan shift, final netlist     gate of scan_out[9] removed      scan outputs at 0 with scan_en low: 171 of 172 over 200
                                                                  cycles
   floorplan, release 2.2's top  no gates                         scan outputs gated by scan_en 0 of 172
   clock skew, run 127's top     check of release 2.2             no clock pin times scan_out_gate_171/A
   chain order                   release 2.0's top against run    chains in the same order: 144 of 172 (chains 144 to 171
                                 127's                            differ)
   scan unload delay             release 2.2's top, no gates      scan unload: no path from scan_en to scan_out[171]
   ============================  ===============================  ===========================================================

The clock skew check paired each ``axi_clk`` register with the ends that
its outputs reach. In functional mode the gate of the ``axi_clk`` chain
ends the last flop's scan link, so the check now skips a path end on a cell
without a clock pin whose outputs the mode holds constant. It finds the
same 185 pairs as before.

5. Figures
==========

The figures of the adopted layout against release 2.2 are listed below.
Power is at TT over the sustained workload at 870 ps. Sign-off's figures
come from run 129 and the own checks' from the same layout.

.. table:: Release 2.3's top (runs 127 and 129) against release 2.2's (run 122)

   =========================================  ====================  ====================
   Figure                                     Release 2.2           Release 2.3
   =========================================  ====================  ====================
   top's own power, sign-off                  7.595 mW              7.376 mW
   top's own power, power script              8.001 mW              7.376 mW
   scan output routes, sign-off               0.0287 mW             0.0025 mW
   (internal / switching / leakage)           (0.0041 / 0.0105 /    (0 / 0 / 0.0025)
                                              0.0141)
   buffers of the global route step           982, 0.2969 mW        0
   block power, sign-off                      158.52 mW             158.30 mW
   block power at 952 ps, power script        145.68 mW             145.10 mW
   top's idle ratio                           12.11%                12.67%
   top's spare cost                           0.34 points           0.37 points
   top's SLVT share                           8.04%                 4.01%
   top's cells                                32,006                31,159
   top's cell area                            5,051.9 um2           4,944.8 um2
   hold cells (tree / global route / routed)  1,129 / 136 / 17      1,131 / 99 / 25
   hold cell area                             108.72 um2            106.26 um2
   sign-off setup / hold                      +11.00 / +2.15 ps     +10.48 / +3.00 ps
   worst functional output setup, SS          scan_out[170]         sample_ready[7]
                                              +71.5 ps              +144.5 ps
   shift scan outputs' setup, SS              -                     +1,928.8 ps
   tile view's minimum period slack           +2.819 ps             +2.819 ps
   flat, netlists: setup / hold               +2.82 / +2.24 ps      +2.82 / +2.25 ps
   flat, views: setup / hold                  +11.01 / +2.24 ps     +10.34 / +2.98 ps
   ``clk`` to ``axi_clk`` skew, SS / FF       9.30 / 15.06 ps       12.54 / 13.03 ps
   AXI outputs' hold, every candidate         +15.39 ps             +15.83 ps
   IR drop                                    1.33%                 1.33%
   sign-off's timed endpoints                 34,684                34,512
   =========================================  ====================  ====================

The top's own power fell by 0.219 mW. The buffers that release 2.2's global
route step inserted drew 0.297 mW, and the cells that stand in both
layouts draw 0.078 mW more, mostly the drivers that carry those buffers'
loads again. The scan output routes' switching and internal power, which
the target asked to see gone less the gates' own, went from 0.0146 mW to
0, and the gates read below 0.05 uW. The target of 7.39 mW is met by
0.014 mW. Record 46 expected 7.29 mW and an idle ratio of 13.29% if the
buffers' whole power went; the rise in the common cells is why both came
out lower. The two readings of the top now agree, as record 47 foresaw,
since no tile chain end toggles a route in functional mode.

The top's own power by class of cell is listed below, in mW at sign-off.
Repair cells are classed by the prefix of their names, and the rest by
kind.

.. table:: Top's own power by class (runs 122, 126 and 127, sign-off)

   =================================  ===========  =======  =======
   Class                              Release 2.2  Run 126  Run 127
   =================================  ===========  =======  =======
   flops and clock gates              3.287        3.295    3.299
   logic of the units                 1.961        2.002    1.994
   ``rebuffer`` cells                 1.119        0.866    0.868
   clock tree and other repair cells  0.676        0.675    0.674
   ``max_length`` cells               0.337        0.340    0.340
   ``load_slew`` cells                0.108        0.098    0.099
   hold cells                         0.060        0.058    0.059
   port buffers                       0.047        0.043    0.043
   scan output gates                  -            0.000    0.000
   total                              7.595        7.377    7.376
   =================================  ===========  =======  =======

The hold cells by stage and padded unit are in
``runs/excerpts/r48_hold_cells_run127.txt`` and the route power in
``runs/excerpts/r48_scan_route_power_run127.txt``, and the AXI ports'
hold against every candidate reference in
``runs/excerpts/r48_axi_references_run127.txt``. Both levels' hand-off
LEF views are byte for byte release 2.2's (``runs/excerpts/r48_lef_pins.txt``).

6. Unload time
==============

With the gates, the first unload bit leaves each chain when ``scan_en``
rises, a path that both sign-off modes hold constant. ``make scan-unload``
times it unconstrained at SS with the tiles by their views, the port driver
and load of the constraints and the 5% late derate. The worst delay is
938.93 ps, to ``scan_out[169]`` of a top chain. The far tiles' outputs
take at most 783.7 ps and the near tiles' 621.4 ps (run 129). Most of it
is the ``scan_en`` buffer tree, which the flow sizes for a whole period.
The integration notes give the tester 1 ns.

7. Not checked
==============

The reorder run again on the gated top is a test of the flow's walk, not a
step of the flow, and the chain ends that it moves were not laid out. The
scan shift check's assertion holds scan_en low for 200 cycles with the
bench's other inputs floating, so most chain ends are unknown after the
first edge. The gate's 0 then comes from four-state logic, and the ones and
zeros at the ends are read only at the moment ``scan_en`` falls. No formal
proof of the gates was made. The flow's scan output exception rests on that
assertion and on the floorplan check's trace of every gate to ``scan_en``.
