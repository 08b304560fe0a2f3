.. ----------------------------------------------------------------------------
.. r34_tile_min_period.rst  Minimum period of the tile's timing view
.. ----------------------------------------------------------------------------

=====================================
The tile view's minimum period at SS
=====================================

1. Question
===========

The top's sign-off of release 1.3 times each tile by its Liberty view and
reads a minimum-period slack of +0.04 ps at SS on ``g_tile[0].u_tile/clk``
(record 33). The figures below come from the release build of release 1.3
(commit cebbb07, runs 63 and 64), whose layouts are those of commit 16cac49
(runs 61 and 62). The sign-off report of run 64 gives the line below, and
its timing report of ``func`` at SS gives the one after it.

.. code-block:: text

   min_period/func/SS   pass   4.2e-05 ns (at least 0), g_tile[0].u_tile/clk

   Pin                                       Period      Period       Slack
   g_tile[0].u_tile/clk                    0.870000    0.869958    0.000042 (MET)

The view's ``clk`` pin carries one scalar minimum period for each corner,
next to a pulse-width table that follows the pin's slew. The kit's SS
Liberty holds no ``minimum_period`` arc in any cell, so the figure is the
layout tool's own.

.. code-block:: text

   pin("clk") {
     max_transition : 305.20728;
     timing() {
       related_pin : "clk";
       timing_type : minimum_period;
       rise_constraint(scalar) {
         values("869.95807");

The SS, TT and FF views give 869.958, 623.360 and 490.442 ps. Sign-off
reads the scalar as it stands, so every tile gets the same slack, 870 ps
less 869.958 ps in ``func`` and 5000 ps less 869.958 ps (+4.13 ns) in
``shift``.

2. What the minimum period is made of
=====================================

The view was written again in scratch sessions of the layout tool that load
the tile's final database, its final parasitics and the views' constraints
at SS alone, as ``scripts/write_views.tcl`` does. The rewritten view is the
same file as the build's, byte for byte. Each session then changed one input
of the writer and compared the view's minimum period with
``report_clock_min_period``, which gives the clock's least period from the
register-to-register paths, with the constraints' uncertainty, derates and
reconvergence credit. The results are listed below.

.. table:: View's minimum period against the sessions' own reading (SS)

   ===========================================  ==============  =====================
   Session                                      View (ps)       Least period (ps)
   ===========================================  ==============  =====================
   as the build, period 870 ps                  869.958         868.44
   period 800, 850, 868, 900 ps                 869.958         868.44
   period 952, 1000 ps                          869.958         868.44
   setup uncertainty 0 ps                       839.958         838.44
   setup uncertainty 10 ps                      849.958         848.44
   no derates                                   820.960         820.96
   ideal clocks                                 851.589         851.59
   late derate only                             863.940         862.73
   early derate only                            825.610         824.34
   slew of 40 ps at ``clk``                     869.958         868.64
   slew of 160 ps at ``clk``                    869.958         869.15
   slew of 305.2 ps at ``clk``                  869.958         869.96
   ===========================================  ==============  =====================

The minimum period does not follow the period the view was written at, and
it follows the setup uncertainty one for one. It is therefore not a copy of
the period and not a pulse-width bound. It is the tile's least period from
its register-to-register paths, read at 305.2 ps of slew at ``clk``. That
slew is the view's ``max_transition`` on the pin and the last point of its
slew index, the headroom that the 320 ps limit of the root buffer
(``clkbuf_0_clk``) leaves. The TT and FF views match the same reading at
their own ``max_transition`` (623.36 and 490.44 ps, against 622.13 and
489.32 ps without a slew at the pin).

The binding path is the tile's worst setup path, from the coefficient
register ``coef_q[25]`` through the FFE's product adders to
``u_ffe.product_even[3][14]``. Its launch leaf is on the free clock and its
capture leaf behind the root clock gate, so the two branches part at the
root buffer. A 305 ps edge at the pin makes the whole tree later, and the
tile's 5% derates turn that into more delay on the launch branch than on the
capture branch, while only the root buffer is credited back as common path.
The clock side of the path at the view's slew reads as below.

.. code-block:: text

   305.207    0.000  870.000 ^ clk (in)
    24.136   46.307  916.307 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
    25.470   23.534  939.840 ^ u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
    ...
    37.196    2.215 1030.649 ^ u_ffe.product_even[3][14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
            -30.000 1000.649   clock uncertainty
              5.930 1006.579   clock reconvergence pessimism
            -22.980  983.599   library setup time
                    -983.557   data arrival time
                       0.042   slack (MET)

From no slew to 305.2 ps at the pin, the launch clock arrives 29.42 ps
later, the capture clock 25.55 ps later and the credit grows by 2.34 ps,
which costs the path 1.52 ps.

Pulse width is far from binding. The tile's flops are ``SDFHx1``, whose
kit Liberty at SS asks for at most about 58 ps high or low at the leaves'
slews, and the view asks for 86 to 91 ps at the pin. The top's sign-off reads
a pulse-width slack of +341.8 ps (``g_tile[10].u_tile/clk``, low).

3. Margin at the tiles' real clock slew
=======================================

The top's sign-off at SS gives the tiles' ``clk`` pins a slew of 36.5 to
59.0 ps on the rise (``g_tile[0]`` 36.5 ps, ``g_tile[4]`` 59.0 ps, the
largest), far below the 305.2 ps at which the view states its minimum
period. The same path read at those slews, and by the other timing of the
same layouts, gives the margins below.

.. table:: Setup of ``coef_q[25]`` to ``u_ffe.product_even[3][14]`` at SS, 870 ps

   ===================================================  ==================  ==========
   Reading                                              Slew at ``clk``     Margin ps
   ===================================================  ==================  ==========
   view's minimum period, top's sign-off (run 64)       305.2 ps            +0.042
   view's session, slew of ``g_tile[4]``                59.0 / 45.3 ps      +1.268
   view's session, slew of ``g_tile[0]``                36.5 / 31.6 ps      +1.377
   view's session, no slew at the pin                   0 ps                +1.565
   tile's sign-off setup (run 63)                       input driver        +1.452
   flat check by netlists, ``g_tile[2]`` (run 64)       in place            +1.29
   ===================================================  ==================  ==========

The +0.04 ps is the tile's real worst setup path, but read at a clock slew
that the top never drives. At the slews of release 1.3 the tile keeps about
+1.3 ps of setup on that path at 870 ps, and the flat check, which times
every tile in place behind the top's tree, reads +1.29 ps on it. The tile's
own sign-off holds the same path at +1.45 ps. Because the view states its
minimum period at 305.2 ps, the top's check is the first to fail: a change
inside the tile that costs more than 0.04 ps on this path fails the top's
minimum-period check while the tile still meets setup in place, up to about
1.3 ps. A change of the top's clock tree cannot move the view's figure,
since the view reads the same 305.2 ps whatever slew the top delivers.

4. Not checked
==============

* The writer's rule is inferred from the sessions above, not read from its
  source. It was tried on this one tile database, with one binding path, at
  three corners.
* The in-place margins by the view's session take the pin slews from the
  top's sign-off at SS and leave out the top's derate on its own tree. The
  flat figure includes it, for all twelve tiles at once, not tile by tile.
* The tile's sign-off extracts its own parasitics and puts a ``BUFx2``
  driver on ``clk``. Its +1.452 ps against the session's +1.565 ps was not
  split between the two.
* Shift mode and the TT and FF margins were not traced. At face value they
  read +4.13 ns (shift, SS), +246.6 ps (TT) and +379.6 ps (FF).
