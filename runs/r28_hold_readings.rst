.. ----------------------------------------------------------------------------
.. r28_hold_readings.rst  Four readings of the top's port hold at FF
.. ----------------------------------------------------------------------------

==========================================
Hold at the top's ports, four readings
==========================================

1. Method
=========

The top's port budgets count from the register nearest the mean clock
arrival, which the constraints look up when they are read. Hold at FF was
read on every port endpoint of the release 1.2 layouts (commit d369af8, runs
48 and 49) in four ways:

* the flow's session of two corners, as ``5_2_route_repair`` and
  ``report_stage`` set it up: the ``6_final`` database and its SPEF, the
  constraints read again on the wires, propagated clocks;
* the same steps in a session of the fast corner alone (``FLOW_CORNERS=fast``);
* sign-off's own FF report of run 49 (``timing/func/FF``, its endpoint list
  and its path report), read as it stands;
* flat timing at FF with the tiles linked from their netlists and by their
  views (``scripts/flat_design.tcl``), which is what the flat timing check
  reports, in a session that times every port.

An output port was read on its worst path to the port, an input port on its
worst path from the port. Sign-off lists only the worst path of each
endpoint, so an input port whose endpoints all have a worse path from
elsewhere has no sign-off figure. The per-port scripts were scratch scripts
and are not committed.

2. Readings
===========

The table gives the hold slack in ps at FF of all AXI outputs and of the
worst port of every other group, ordered as the fast corner alone reads
them.

.. table:: Hold at FF on the ports of the release 1.2 layouts

   =================  ====  =========  =========  =========  =========  =========
   Port               Dir.  Two        Fast       Sign-off   Flat,      Flat,
                            corners    alone                 netlists   views
   =================  ====  =========  =========  =========  =========  =========
   s_axi_rdata[1]     out   +15.99     +2.19      +16.78     +2.19      +2.19
   s_axi_rdata[0]     out   +18.06     +4.26      +18.85     +4.26      +4.26
   s_axi_rdata[2]     out   +19.18     +5.39      +19.98     +5.39      +5.39
   s_axi_rdata[6]     out   +15.93     +5.54      +20.14     +5.54      +5.54
   s_axi_rdata[3]     out   +19.33     +5.54      +20.13     +5.54      +5.54
   s_axi_rdata[12]    out   +16.48     +6.09      +20.69     +6.09      +6.09
   s_axi_rdata[31]    out   +20.66     +6.86      +21.45     +6.86      +6.86
   s_axi_rdata[11]    out   +17.38     +6.99      +21.59     +6.99      +6.99
   s_axi_rdata[30]    out   +17.62     +7.23      +21.84     +7.23      +7.23
   s_axi_rdata[9]     out   +17.72     +7.34      +21.94     +7.34      +7.34
   s_axi_rdata[15]    out   +18.09     +7.70      +22.30     +7.70      +7.70
   s_axi_rdata[13]    out   +18.52     +8.13      +22.73     +8.13      +8.13
   s_axi_rdata[28]    out   +18.66     +8.27      +22.87     +8.27      +8.27
   s_axi_rdata[14]    out   +18.74     +8.36      +22.94     +8.36      +8.36
   s_axi_rdata[4]     out   +19.09     +8.70      +23.29     +8.70      +8.70
   s_axi_rdata[10]    out   +19.28     +8.89      +23.49     +8.89      +8.89
   s_axi_rdata[7]     out   +19.47     +9.08      +23.69     +9.08      +9.08
   s_axi_rdata[22]    out   +19.64     +9.25      +23.86     +9.25      +9.25
   s_axi_rdata[25]    out   +19.88     +9.50      +24.10     +9.50      +9.50
   s_axi_rdata[8]     out   +19.94     +9.55      +24.14     +9.55      +9.55
   s_axi_rdata[26]    out   +20.11     +9.72      +24.33     +9.72      +9.72
   s_axi_rvalid       out   +20.65     +10.26     +24.85     +10.26     +10.26
   s_axi_rdata[20]    out   +20.81     +10.42     +25.01     +10.42     +10.42
   s_axi_rdata[27]    out   +20.89     +10.51     +25.10     +10.51     +10.51
   s_axi_rdata[29]    out   +21.32     +10.93     +25.54     +10.93     +10.93
   s_axi_rdata[19]    out   +22.30     +11.91     +26.51     +11.91     +11.91
   s_axi_rdata[16]    out   +22.52     +12.13     +26.72     +12.13     +12.13
   s_axi_rdata[17]    out   +22.54     +12.15     +26.74     +12.15     +12.15
   s_axi_rdata[18]    out   +23.99     +13.61     +28.20     +13.61     +13.61
   s_axi_rdata[21]    out   +27.19     +16.80     +31.39     +16.80     +16.80
   s_axi_rdata[24]    out   +27.33     +16.95     +31.53     +16.95     +16.95
   s_axi_rresp[1]     out   +29.91     +19.52     +34.11     +19.52     +19.52
   irq                out   +30.38     +20.00     +34.60     +20.00     +20.00
   s_axi_rdata[23]    out   +32.79     +22.40     +36.99     +22.40     +22.40
   s_axi_rdata[5]     out   +33.63     +23.24     +37.82     +23.24     +23.24
   s_axi_wready       out   +33.67     +23.28     +37.86     +23.28     +23.28
   s_axi_rresp[0]     out   +34.30     +23.92     +38.50     +23.92     +23.92
   s_axi_arready      out   +34.32     +23.93     +38.51     +23.93     +23.93
   s_axi_bresp[1]     out   +40.65     +30.26     +44.85     +30.26     +30.26
   s_axi_awready      out   +42.74     +32.35     +46.92     +32.35     +32.35
   s_axi_bvalid       out   +47.12     +36.73     +51.33     +36.73     +36.73
   sample_data[85]    in    +11.80     +12.71     +12.68     +17.59     +12.71
   s_axi_awaddr[2]    in    +16.41     +16.13     +18.30     +16.13     +16.13
   scan_en            in    +15.53     +16.44     \-         \-         \-
   event_ready        in    +19.22     +20.13     +20.10     +24.92     +20.13
   event_data[1]      out   +24.11     +22.95     +49.54     +16.51     +22.95
   sample_ready[4]    out   +92.05     +90.89     +117.41    +84.41     +90.89
   scan_in[149]       in    +406.94    +407.85    +407.80    +412.64    +407.85
   scan_out[171]      out   +431.84    +430.68    +459.88    +424.23    +430.68
   =================  ====  =========  =========  =========  =========  =========

``scan_en`` is held by case analysis in sign-off's functional mode and in
flat timing, so it has no hold check there. The offsets of each group from
the fast corner alone are given below, in ps, over every port of the group.

.. table:: Offsets from the fast corner alone

   =================  =====  ================  ================  ================  ==========
   Group              Ports  Two corners       Sign-off          Flat, netlists    Flat, views
   =================  =====  ================  ================  ================  ==========
   AXI outputs        41     +10.38 to +13.80  +14.57 to +14.61  0                 0
   AXI inputs         60     +0.28 to +0.29    -0.04 to +14.45   0                 0
   stream inputs      216    -0.91             -0.08 to +0.02    +4.82 to +4.93    0
   stream outputs     12     +1.16             +20.17 to +26.54  -12.83 to +8.83   0
   event outputs      33     +1.16 to +1.17    +26.57 to +26.60  -6.45 to -6.44    0
   scan inputs        172    -0.92 to -0.91    -0.19 to +0.03    +4.78 to +4.93    0
   scan outputs       172    +1.16 to +1.17    +12.64 to +29.20  -20.35 to +16.95  0
   =================  =====  ================  ================  ================  ==========

Flat timing from the views reads every port as the fast corner alone does,
and flat timing from the netlists reads the AXI ports alike too. The worst
port in all three is ``s_axi_rdata[1]`` at +2.19 ps, the flat hold of the
release. The two-corner session reads it at +15.99 ps and sign-off at
+16.78 ps.

3. Causes
=========

3.1 Reference register in a session of two corners
--------------------------------------------------

The layout tool's budget helper takes, for each clock, the register whose
larger distance from the mean arrival of each loaded corner is least. The
candidates are listed below with their arrivals (midway between early and
late) on the release 1.2 layouts.

.. table:: Reference registers and their arrivals in ps

   ==========================================  ========  ========  =========  =========
   Register                                    SS        Off the   FF         Off the
                                                         SS mean              FF mean
   ==========================================  ========  ========  =========  =========
   ``u_axi_reset.stage2``                      330.67    0.92      185.87     0.75
   ``u_regs.setting_coef[4][2]``               336.44    4.84      185.64     0.52
   ``u_fanout.g_column[0].column_seed[20]``    332.60    0.67      196.62     1.01
   ``u_fanout.g_column[0].column_seed[16]``    333.54    1.61      197.65     0.02
   ==========================================  ========  ========  =========  =========

With both corners loaded the AXI budgets count from ``u_axi_reset.stage2``
and the stream, event and scan budgets from ``column_seed[20]``. The fast
corner alone, sign-off's FF session and both flat links take
``setting_coef[4][2]``, which sits behind the settings' clock gate. Flat
timing from the netlists takes a tile register for ``clk``
(``g_tile[2].u_tile/u_bmu.level[114]``), because the tiles' registers then
count in the mean (203.27 ps over 35,651 registers against 197.63 ps over
the top's 6,911), which moves every ``clk`` port by about 5 ps.

``u_axi_reset.stage2`` is on the free-running ``axi_clk`` tree and shares the
tree with the AXI output registers down to their leaf buffer
(``axi_clk_leaf_466842`` for most ``s_axi_rdata`` bits). On
``s_axi_rdata[1]`` the reconvergence credit is 27.68 ps from it and 13.71 ps
from ``setting_coef[4][2]``, whose path leaves the output registers' path
after ``clk_delay_996895``. The late arrivals at the two reference pins are
199.96 and 199.78 ps, so the two-corner session reads 13.80 ps more. The
credit itself is computed alike in both sessions: with the reference pins of
the fast corner forced into the two-corner session, it read every port
exactly as the fast corner alone, and the reverse held too (worst hold
+2.19 and +11.80 ps). The 10.5 ps of record 25 is therefore the choice of
register, not a difference in the credit.

3.2 The output delay in sign-off
--------------------------------

The layout tool times an output's hold check against the late arrival of the
reference pin (199.78 ps at ``setting_coef[4][2]``) and then credits the
shared part of the tree (13.71 ps). Sign-off's timer takes the early arrival
(171.5 ps) and credits nothing, as its path report shows:

.. code-block:: text

   0.1715 ^ u_regs.setting_coef[4][2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   0.2315   clock uncertainty
   0.2315   clock reconvergence pessimism
   0.0168   slack (MET)

The difference is the late-to-early spread at the reference pin less the
credit, 28.28 - 13.71 = 14.57 ps, which is the offset of every AXI output.
The event, stream and scan outputs take ``column_seed[16]``, whose tree
shares less with their registers, so their offset is larger (26.6 ps on the
event outputs). Input ports count from the reference pin's early arrival in
both timers, and the stream inputs agree within 0.08 ps. Some AXI inputs read
up to 14.45 ps higher at sign-off; sign-off's path report does not show those
paths, so this was not traced.

3.3 Parasitics and derates
--------------------------

Both read the same SPEF (the flow extracts as sign-off does, record 18) and
the same derates (0.95 early, 1.05 late). The data arrival of
``s_axi_rdata[1]`` is 248.27 ps in the layout tool and 248.3 ps in sign-off,
and ``sample_data[85]`` differs by 0.03 ps. Neither moves a port reading.

3.4 A near tie at the fast corner
---------------------------------

At FF alone the ``axi_clk`` reference is a tie. ``setting_coef[4][2]`` lies
0.52 ps from the mean and ``u_axi_reset.stage1``, on the free-running tree,
as close. Before the test's hold repair below ``u_axi_reset.stage1`` was
nearest at 0.519 ps, and after it ``setting_coef[4][2]`` at 0.525 to
0.527 ps. The layouts took one or the other, and the AXI outputs
read 15.19 ps higher on ``s_axi_rdata[1]`` with ``u_axi_reset.stage1`` than
with ``setting_coef[4][2]`` (-0.9 to +15.2 ps over the AXI ports, the same on
the release layout and on both tests). Sign-off and flat timing follow the
same rule, so they take whichever register the final layout gives. A
margin on the routed repair covers a change of register only at ends that
the repair pads.

4. Flow change
==============

``flow/route_repair.tcl`` now runs in three sessions, which the stage starts
itself with the tool that runs it (``ROUTE_REPAIR_PART``):

1. both corners: extraction, power recovery, slew and setup repair, then the
   changed nets routed again, saved as ``5_2_route_repair_setup`` and
   extracted;
2. the fast corner alone: hold repair at ``route_hold_margin``, the changed
   nets routed again, saved as ``5_2_route_repair`` and extracted, and the
   hold report ``5_2_route_repair.hold.txt``;
3. both corners: the stage's report, and setup at SS timed again. The stage
   fails where hold repair took setup under ``route_setup_margin`` and under
   the slack it had before.

The third session is needed because hold repair in a session of the fast
corner guards only FF setup. ``flow/load.tcl`` is unchanged.

5. Test
=======

The changed stage was run on the 5_route database of the release 1.2 top,
with the tile views of the release, 4 threads, in scratch builds whose
settings differed only in ``route_hold_margin``. Each took about 80 s. The
release's own stage is given for comparison. Hold is at FF alone on the
extracted ``5_2_route_repair``, for each of the two candidate registers of
3.4, and the register that the layout gave is named.

.. table:: Routed hold repair at FF alone, top of release 1.2

   =====================  ==========  ========  ========  ==============  ===========  ===========  ===========
   Run                    Repair      Hold      Top hold  Register        AXI ports,   AXI ports,   Setup at SS
                          estimate    buffers   cells     taken           gated        stage1       before /
                          ps                                              register     register     after ps
   =====================  ==========  ========  ========  ==============  ===========  ===========  ===========
   release, two corners,  +15.02      506       2,221     gated           +2.19        +15.23       \- / +8.8
   15 ps
   fast alone, 5 ps       +5.24       20        1,735     stage1          -3.81        +7.67        +16.5 / +16.5
   fast alone, 14 ps      +14.07      314       2,029     gated           +2.11        +14.19       +16.5 / +8.8
   fast alone, 15 ps      +15.02      511       2,226     gated           +2.11        +15.18       +16.5 / +8.5
   fast alone, 17 ps      +17.03      1,616     3,331     gated           +2.11        \-           +16.5 / -18.6
   =====================  ==========  ========  ========  ==============  ===========  ===========  ===========

At every margin the hold session saw ``u_axi_reset.stage1`` before its
repair, so ``s_axi_rdata[1]`` read +17.35 ps there and got no cell. Where the
routed layout then took ``setting_coef[4][2]``, it read +2.11 ps, the value
the pre-route repairs left. At 5 ps the layout kept ``u_axi_reset.stage1``,
but with ``setting_coef[4][2]`` it would read -3.81 ps on ``s_axi_bresp[1]``
and -3.00 ps on ``s_axi_rresp[0]``, the failure of record 25's attempt 3.
The 17 ps run broke setup at SS by 35 ps, and the stage stopped with:

.. code-block:: text

   route repair: setup -18.6 ps at the slow corner after hold repair, 16.5 ps before
   Error: route_repair.tcl, 211 route repair: hold repair took setup at the slow corner from 16.5 to -18.6 ps

The router left no DRC violation in the 5, 14 and 15 ps runs. The stage's summary
line reads hold in the third session, which holds both corners, so it gives
13.9 ps in the 15 ps run against 2.1 ps at FF alone.

6. Routed hold margin
=====================

At the AXI ports the fast corner alone reads as flat timing does on the same
layout, so the margin has to cover two things only: the change of reference
register between the repaired and the routed layout, and the loss of the
repaired ends when their new cells are routed. An AXI output padded with
``u_axi_reset.stage1`` as the reference reads about 11.8 ps lower with
``setting_coef[4][2]`` where its clock leaves the reset stages' branch at
``clk_delay_1026898`` (``s_axi_rresp``, ``s_axi_bresp``, ``s_axi_arready``,
``s_axi_wready``), and routing took up to 1.9 ps from the repaired ends
(+5.24 ps estimated, +3.31 ps routed in the 5 ps run). That gives 13.7 ps, so
the margin is set at 14 ps. The 14 ps run read +2.11 ps with either
register (on ``s_axi_rdata[1]``, unpadded), and its padded AXI outputs
+6.94 ps or more. The ``s_axi_rdata`` outputs on ``axi_clk_leaf_466842``,
which differ by 15.2 ps, are not covered by any margin that the setup at SS
allows, since they read above 17 ps with ``u_axi_reset.stage1`` and are never
padded. They stay at the pre-route repairs' +2.1 ps.

The top's hold cells are then expected at about 2,030 (2,029 in the 14 ps
run): 1,715 from the repairs in front of routing and about 310 on the routed
wires. Release 1.1 had 1,771 at 5 ps in the two-corner session, which read
every AXI output 10 to 14 ps above the fast corner and so padded none of
them. Release 1.2 had 2,221 at 15 ps, of which 506 came on the routed wires.

7. Not checked
==============

* Flat timing was not run on the test layouts, which were not taken through
  fill and the final step; their fast-corner readings stand in, on the
  evidence of section 2. Sign-off was not run on them.
* The tie of 3.4 is not removed. It lies in the constraints, which count
  the ``axi_clk`` budget from the register nearest the mean, and a change of
  a few tenths of a picosecond in the tree can move the AXI outputs by up to
  15 ps in the layout tool and in flat timing. Counting from a register that
  is not near a tie, or from the mean arrival as a number, would remove it.
* The stage's summary and the final step's report still read hold in a
  session of two corners (``report_stage`` in ``flow/load.tcl``, and
  ``flow/final.tcl``), so they overstate the AXI outputs by 10 to 14 ps.
* The tile's routed hold, which this change also moves to the fast corner
  alone, was not run here, and its margin of 3 ps was not changed. The
  release 1.3 tile signed off with +4.34 ps of hold (record 33).
* The higher sign-off readings of some AXI inputs (3.2) were not traced.
* The 14 ps margin was tested on one layout. Run 25's attempts and these
  runs all took one of two registers, but another layout may bring a third.
