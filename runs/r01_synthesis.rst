.. ----------------------------------------------------------------------------
.. r01_synthesis.rst  First synthesis and the tile count
.. ----------------------------------------------------------------------------

==================================
Run 1 and 2: first synthesis
==================================

The first synthesis of both levels ran at 952 ps on the SS corner with LVT
as the main flavour and SLVT allowed (tile RTL at commit 4eef912, top RTL at
commit 54ac6df). The cells of each unit are listed below.

.. table:: Cells after the first synthesis

   ==================  ======  =====  ===============  ======  =====
   Tile unit           Cells   Flops  Top unit         Cells   Flops
   ==================  ======  =====  ===============  ======  =====
   ``tile_bmu``        7,681   1,139  ``top_count``    8,564   2,066
   ``tile_survivor``   2,555   496    ``top_seed``     4,214   1,094
   ``tile_ffe``        1,941   232    ``top_fanout``   3,756   1,795
   ``tile_acs``        1,299   75     ``top_event``    2,900   1,510
   ``tile_checker``    771     126    ``top_lms``      1,481   307
   ``tile_segment``    245     57     ``top_regs``     1,107   297
   ports and rest      560     270    resets           -       8
   total               15,053  2,395  total            22,067  7,024
   ==================  ======  =====  ===============  ======  =====

The tile came out at 15,053 cells against the plan's estimate of 25,000. The
plan's figures for the branch-metric unit and the FFE assumed full squarers
and multipliers. The branch metric saturates at 1023, so only distances up
to 31 are squared, and the five coefficient products are small. No function
was cut and none was added.

The tile count is the sizing parameter, accepted from 7 to 12. Twelve tiles
and the top give about 12 x 15,900 + 34,000, or 225,000 placed cells after
scan and repair, which is the nearest that the accepted range comes to the
requirements' 325,000. ``TILES`` therefore stays at 12. The shortfall of about
100,000 cells against the requirements' figure stands as a plain difference of
the design from the estimate.

The worst path of the tile was the FFE product stage at -40.6 ps in the
synthesis timing report (ideal clocks, fan-out wire estimate). The synthesis
layout estimate put the same path at +1 ps, and placement met it (run 3).
The SLVT share was 4.1% in the tile and 2.3% in the top, against 25%.
