.. ----------------------------------------------------------------------------
.. integration.rst  Allspice-MLSE integration notes for the chip
.. ----------------------------------------------------------------------------

================================
Allspice-MLSE integration notes
================================

1. Design
=========

Allspice-MLSE is delivered as one hardened ASAP7 block, ``mlse_top``, which
holds twelve placed copies of the hardened decoder tile ``mlse_tile`` and the
top's own logic. It closes at 870 ps (1.149 GHz) at the SS corner (0.63 V,
100 C), and is also timed at TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The
function, the registers and the port protocols are given in the Allspice-MLSE
block specification and the Allspice-MLSE interface.

Both levels were signed off at commit ea2beff, the tile in run 21 and the
top, with the tile's views, in run 22, laid out and signed off again for
release 1.1 at commit be757bc (runs 38 and 39), and for release 1.2 at
870 ps, the tile at commit 8553481 (run 44) and the top at commit 122a2f0
(run 45). Release 1.2 kept the floorplan outlines, the signal pins and the
scan chains, so the figures of sections 2, 3 and 7 still hold; it moved the
supply straps of both levels (section 4.1). Each figure below names the run
whose layout it was read from or measured on; the clock insertion and
port-register tables of section 5 name release 1.0's runs and were not taken
again. Releases 1.1 and 1.2 place RVT cells as well as LVT and SLVT, and
their GDS holds the kit's RVT cell layouts. Runs 21 to 39 timed the block at
952 ps, runs 44 and 45 at 870 ps.

Release 1.3 lays both levels out again at 870 ps with islands of spare cells
for metal-only changes, the tile in run 61 and the top in run 62 (record 33).
Their spare flops are on the scan chains, so the chain lengths of section 7.1
no longer hold. Section 12 gives the spare cells, the chains of the current
release (2.1) and the rules of a metal-only change.

Release 1.4 added ECO 2, a metal-only change of the routed top of release
1.3 that gave dropped error events a status flag and an interrupt cause
(section 13).

Release 2.0 lays the top out again as revision B, with the function of
ECO 2 in its RTL, a full set of spare cells, a clock gate in front of the
spare flops outside the band in each column, and two spare flops on
``axi_clk`` near the register file (Allspice-MLSE block specification,
section 13). The tile is the layout of release 1.3, reproduced. The top of
revision B is run 92 and the tile's sign-off run 84 (record 38). Its signal
pins stand at release 1.4's places, fixed from a table written from that
release's view, so section 3 holds. Its sign-off reads 157.96 mW at TT over
the sustained workload and 1.33% of static IR drop, and the project's skew
check reads 25.41 ps between clk and axi_clk registers at SS.

Release 2.1 lays out both levels again with the RTL, outlines, ports and
pin places of release 2.0, the tile in run 108 and the top in run 109
(record 41), so sections 2 and 3 still hold. The tile takes a setup margin
from SLVT swaps, which brings its view's minimum period at SS to 867.181 ps
(run 108), and ten spare flops on its free clock. The top replaces its two ``axi_clk``
spare flops with seven that cover the register file, behind one clock gate
(Allspice-MLSE block specification, section 14). The power script reads
159.32 mW for the block at TT over the sustained workload, and the
project's skew check reads 12.45 ps between clk and axi_clk registers at SS
(run 109). The tables below
that name runs of earlier releases hold those releases' figures.

Release 2.2 lays out the top again with release 2.1's tile, ports and pin
places (Allspice-MLSE block specification, section 15). Its clock trees are
release 2.1's: the insertion delays of section 5.2 moved by at most 3.2 ps
(run 117 against run 111), and the skew check reads 9.30 ps at SS and
15.06 ps at FF between clk and axi_clk registers. The top holds 1,282 hold
cells against 2,362, most of them for the 60 ps hold uncertainty of
``axi_clk`` (section 5.3 gives the port budgets' reference).

Release 2.3 lays out the top again with an AND gate on each scan output,
with release 2.2's tile, ports, pin places and scan chain order
(Allspice-MLSE block specification, section 16). Its stages up to the clock
tree are release 2.2's byte for byte (run 127), and the hand-off LEF views
of both levels match release 2.2's byte for byte (run 129), so sections 2
and 3 still hold. A scan output now reads 0 while ``scan_en`` is low, and
the tester waits at least 1 ns after ``scan_en`` rises before it strobes the
first unload bit (section 7.3). Sign-off reads 158.30 mW for the block at TT
over the sustained workload, of which the top's own cells draw 7.376 mW,
and 1.33% of static IR drop. The skew check reads 12.54 ps at SS and
13.03 ps at FF between clk and axi_clk registers (run 129). The top holds
1,255 hold cells against 1,282 (run 127).

After release 2.3 the scan pins take a minimum delay of 0 ps, as every
functional port does, and the top is laid out again with release 2.3's
tile, ports, pin places, scan chain order and scan output gates (run 134,
commit c9ea11c). Its hold repair pads the scan inputs, whose hold from the
shift edge release 2.3 missed by up to 37.35 ps at SS (run 132), and
section 7.2 gives the chip's side of the scan pins. The hand-off LEF views
of both levels are release 2.3's byte for byte, so sections 2 and 3 still
hold. Sign-off reads 158.3 mW for the block at TT over the sustained
workload, of which the top's own cells draw 7.378 mW, and 1.33% of static
IR drop. The skew check reads 15.04 ps at SS and 15.51 ps at FF between clk
and axi_clk registers. The top holds 1,292 hold cells, 40 of them on the
scan inputs' routes (run 134).

2. Outline and placement
========================

2.1 Outline
-----------

The block is a rectangle of 295.272 x 227.880 um (67,287 um2, 1.30:1) with
its origin at the south-west corner. Its core is set in by 1.080 um on every
side. The outline has been fixed since RTL freeze (Allspice-MLSE block
specification, section 17).

The twelve tiles stand in two rows of six, all in orientation R0. Each tile
is 42.228 x 96.120 um. The tiles repeat at 48.384 um across and 102.330 um
up, which leaves channels of 6.156 um between columns and 6.210 um between
the rows. The top's own logic fills a band of 25.110 um along the north edge.

2.2 Tiles
---------

Tile k stands in column k/2 and row k mod 2, counted from the south-west.
The origins of the tiles and the span of each tile's sample-stream pins on
the south edge are listed below.

.. table:: Tile placement and sample-stream pins (run 22)

   =================  ======  ===  ===================  ========================
   Instance           Column  Row  Origin x, y (um)     Stream pins, x (um)
   =================  ======  ===  ===================  ========================
   ``g_tile[0]``      0       0      5.616,   4.320      23.916 to  25.644
   ``g_tile[1]``      0       1      5.616, 106.650      36.876 to  38.604
   ``g_tile[2]``      1       0     54.000,   4.320      72.300 to  74.028
   ``g_tile[3]``      1       1     54.000, 106.650      85.260 to  86.988
   ``g_tile[4]``      2       0    102.384,   4.320     120.684 to 122.412
   ``g_tile[5]``      2       1    102.384, 106.650     133.644 to 135.372
   ``g_tile[6]``      3       0    150.768,   4.320     169.068 to 170.796
   ``g_tile[7]``      3       1    150.768, 106.650     182.028 to 183.756
   ``g_tile[8]``      4       0    199.152,   4.320     217.452 to 219.180
   ``g_tile[9]``      4       1    199.152, 106.650     230.412 to 232.140
   ``g_tile[10]``     5       0    247.536,   4.320     265.836 to 267.564
   ``g_tile[11]``     5       1    247.536, 106.650     278.796 to 280.524
   =================  ======  ===  ===================  ========================

2.3 Layers
----------

The tiles route on M1 to M5 and the top on M1 to M7. M8 and M9 carry only
the supply mesh (section 4). The block therefore covers M1 to M9 over its
whole outline, and no chip signal can cross it.

3. Signal pins
==============

Every signal pin is a shape of 0.024 x 0.084 um on the edge, on M5 along the
north and south edges and on M4 along the east and west edges. Pins stand at
least 0.096 um apart. Within a group the pin placer set the order to shorten
the block's own wires, so buses are in bit order only where the table says
so. The groups are listed below, with the span of their centres along the
edge.

.. table:: Signal pins by edge (run 22)

   =====  ======================================  =====  =====  ======================  ===========================
   Edge   Pins                                    Count  Layer  Span (um)               Order
   =====  ======================================  =====  =====  ======================  ===========================
   north  ``s_axi_*``, ``irq``                    107    M5     x  77.676 to 132.492    free
   north  ``axi_clk``, ``axi_rst_n``,             4      M5     x 141.708 to 144.204    west to east as listed
          ``rst_n``, ``clk``
   south  ``sample_*``, 19 for each tile          228    M5     x  23.916 to 280.524    tile order, then
                                                                                        ``sample_valid``,
                                                                                        ``sample_last``,
                                                                                        ``sample_data`` from bit
                                                                                        16k to 16k+15,
                                                                                        ``sample_ready``
   east   ``event_valid``, ``event_data``,        34     M4     y 208.428 to 213.804    free
          ``event_ready``
   west   ``scan_in``, ``scan_out`` of tiles      144    M4     y  93.420 to 107.148    free
          0, 2, 4, 6, 8, 10
   west   ``scan_in``, ``scan_out`` of tiles      144    M4     y 195.756 to 209.484    free
          1, 3, 5, 7, 9, 11
   west   ``scan_en``                             1      M4     y 209.580
   west   ``scan_out[171:144]``                   28     M4     y 161.004 to 165.036    free
   west   ``scan_in[161:144]``                    18     M4     y 222.924 to 227.052    free
   west   ``scan_in[171:162]``                    10     M4     y   0.780 to   1.644    free
   =====  ======================================  =====  =====  ======================  ===========================

The stream pins of each tile are packed at 0.096 um, west to east, within
the span of section 2.2. The six AXI4-Lite bits that the register map leaves
unused or constant (``s_axi_wdata[31]``, ``s_axi_awaddr[1:0]``,
``s_axi_araddr[1:0]`` and ``s_axi_bresp[0]``) stand apart at the west end
of the north group, from x = 77.676 to 78.636 um.

4. Supply
=========

4.1 Supply pins and grid
------------------------

The block has one supply, VDD, and one ground, VSS. Both pins are the
block's M9 straps, which run the full height of the die from y = 1.071 to
226.809 um. The chip connects to them from above. The straps are listed
below.

.. table:: Supply pins (run 45)

   =====  =====  ======  =========  ================================
   Net    Layer  Straps  Width      Centres x (um)
   =====  =====  ======  =========  ================================
   VDD    M9     14      1.600 um   11.780 to 292.580, every 21.600
   VSS    M9     14      1.600 um   9.180 to 289.980, every 21.600
   =====  =====  ======  =========  ================================

Release 1.2 moved the M9 straps 2.7 um west, so that a pair of both nets
stands 1.6 um from the east edge (the VDD strap at 295.28 um fell outside
the die before), and the top's M5 straps to start 1 um into the core, 28
pairs in place of 27. The IR drop at the east end of the band had reached
2.27% at 870 ps without these (Layouts at the 870 ps grade, attempt 2).

Under the pins, the grid of the top is built on the layers below.

.. table:: Top supply grid

   ======  ==========  =========  ====================  ==============================================
   Layer   Direction   Width      Pitch of each net     Role
   ======  ==========  =========  ====================  ==============================================
   M1, M2  horizontal  0.018 um   every row             rails of the band and channel rows
   M5      vertical    0.120 um   10.8 um               straps over the top's own rows
   M6      horizontal  0.544 um   10.8 um               straps over the die, joined to the tiles' M5
                                                        supply pins, with one more pair across the
                                                        middle of each row of tiles
   M7      vertical    0.544 um   10.8 um               straps over the die
   M8      horizontal  1.600 um   21.6 um               mesh, 10 straps of each net from 14.76 um
                                                        up, and one pair over the middle of each
                                                        row of tiles
   M9      vertical    1.600 um   21.6 um               mesh and supply pins
   ======  ==========  =========  ====================  ==============================================

Each tile carries its own rails on M1 and M2 and its supply pins as M5
straps, 8 of each net from release 1.2 (VSS at 2.430 to 40.230 um and VDD
at 2.622 to 40.422 um, every 5.400 um), 7 before.

4.2 IR drop
-----------

The specification's static IR-drop limit is 3% of the supply per rail, from
the block's M9 pins to every cell. It is shared as 1.0% in the tile and 2.0%
in the top (Allspice-MLSE block specification, section 11), since the drops
of the two levels add. The chip must therefore leave the block 3% per rail,
counted from the M9 pins, and keep the drop of its own grid up to those pins
within its own budget.

Each level's analysis held every supply pin shape at the ideal supply, at TT
(0.70 V), with the power of the testbench's sustained workload, from the
first to the last accepted sample (Allspice-MLSE block specification,
section 11). The chip must join every M9 strap of both nets, at points
spread along its length, for these figures to hold. The results are listed
below.

.. table:: Static IR drop at the sustained load

   ==========  ======  ==================  ==================  ========================
   Level       Share   VDD                 VSS                 Run
   ==========  ======  ==================  ==================  ========================
   tile        1.0%    0.31% (2.2 mV)      0.33% (2.3 mV)      run 21, 12.07 mW
   top         2.0%    1.40% (9.8 mV)      1.54% (10.8 mV)     run 22, 151.3 mW
   both        3.0%    1.71%               1.87%               sum, release 1.0
   tile        1.0%    at most 0.50%                           run 38, 11.28 mW
   top         2.0%    at most 1.47%                           run 39, 142.07 mW
   both        3.0%    at most 1.97%                           sum, release 1.1
   tile        1.0%    0.31% (2.2 mV)      0.27% (1.9 mV)      run 44, 12.63 mW
   top         2.0%    1.24% (8.7 mV)      1.34% (9.4 mV)      run 45, 159.0 mW
   both        3.0%    1.55%               1.61%               sum, release 1.2
   ==========  ======  ==================  ==================  ========================

5. Clocks
=========

5.1 Clocks and their phase
--------------------------

The block has two clock pins, both timed with a duty cycle of 50% and rising
edges at time 0.

.. table:: Clocks

   ===========  ===========  ============  ============  =================================================
   Clock        Period func  Period shift  Uncertainty   Domain
                                           setup / hold
   ===========  ===========  ============  ============  =================================================
   ``clk``      870 ps       5 ns          30 / 8 ps     tiles and all top logic except the register file
   ``axi_clk``  1,740 ps     5 ns          60 / 60 ps    AXI4-Lite slave, register file, ``irq``
   ===========  ===========  ============  ============  =================================================

``axi_clk`` must be divided by two from the source of ``clk``, with its
rising edges on every other rising edge of ``clk`` at the block's pins.
Every path between the two clocks is timed as a synchronous path of one
``clk`` period, and no synchronizer sits between them. These paths carry an
uncertainty of 60 ps for setup and for hold, which must cover the jitter of
both clocks and the chip's skew between the two pins. In shift both clocks
run at 5 ns with their rising edges together, because the chain on
``axi_clk`` is timed at its pins against ``clk`` (section 7).

The same layout also serves a part with ``clk`` at 952 ps (1.05 GHz), with
the same port budgets (Allspice-MLSE block specification, section 2.1).

5.2 Insertion delay
-------------------

The chip's tree sees each clock pin as one sink with the block's insertion
delay behind it. The latency from each clock pin to the register clock pins
is listed below. Each figure is the rising-edge arrival midway between
early and late under the 5% derates, as the port budgets take it.

.. table:: Clock insertion delay in ps (runs 21 and 22)

   ======================================  ======  ======  ======  ======  ======  ======  ======
   Sinks                                   Pins    SS min  SS avg  SS max  FF min  FF avg  FF max
   ======================================  ======  ======  ======  ======  ======  ======  ======
   ``clk``, top registers                  6,911   322.8   329.3   341.4   185.6   196.3   204.2
   ``clk``, tile ``clk`` pins              12      134.9   140.2   144.0    82.6    90.1    95.6
   tile ``clk`` pin to tile registers      2,395   187.5   190.6   193.2   109.5   112.0   116.2
   ``clk``, tile registers (sum)           28,740  322.4   330.8   337.2   192.1   202.1   211.8
   ``axi_clk``, registers                  167     327.5   329.5   330.9   183.1   184.6   185.4
   ======================================  ======  ======  ======  ======  ======  ======  ======

The tiles' registers lie behind the tile's Liberty view at the top, so the
top's own analysis ends at each tile's ``clk`` pin. The tile's insertion is
measured on the tile's own layout, from its ``clk`` pin to its registers.
The latency at a tile register is the sum of the two. The sum of the minima
and the sum of the maxima bound the range, and the sum of the averages is
the average. The top's tree was balanced against this sum, so the tile registers
and the top's registers meet within 2 ps on average at SS.

The tile's own analysis drives its ``clk`` pin with a slew of 20 ps at SS
and 11 ps at FF. At the top the tiles' pins see up to 60 ps at SS and 32 ps
at FF, and the tile's view puts its insertion up to 7 ps and 3 ps later
there. The sums above leave that out.

Over all 35,651 ``clk`` registers the average insertion delay is about
331 ps at SS and 201 ps at FF. The script ``scripts/clock_insertion.tcl``
prints the measured rows for one level at one corner. It runs in the layout
tool with the flow's settings (``FLOW_LEVEL``, ``FLOW_BUILD``,
``FLOW_THREADS``, and ``FLOW_CORNERS`` set to ``slow`` or ``fast``).

5.3 Reference for the port budgets
----------------------------------

The port budgets of section 8 count from the mean clock arrival at the
block's port registers. Sign-off measured that arrival and the largest offset
of a port register from it, as listed below.

.. table:: Clock arrival at the port registers (run 22)

   ===========  ================  ======================
   Clock        Mean arrival SS   Mean arrival TT / FF
   ===========  ================  ======================
   ``clk``      330.6 ps          245.4 / 198.2 ps
   ``axi_clk``  327.0 ps          235.4 / 183.5 ps
   ===========  ================  ======================

No port register stands more than 9.2 ps from the mean of its clock.

From release 2.2 the timer takes the ``axi_clk`` arrival from the AXI port
register nearest the mean of all ``axi_clk`` registers, and never from a
spare flop (``constraints/mlse_top.reference.tcl``). An AXI output's hold
depends on how much of its clock path it shares with that register: on
release 2.1's layout another port register within 1 ps of the mean read an
AXI output up to 14.06 ps lower (record 43). The block keeps 16.1 ps of hold
on every AXI output against its own reference, and at least 15.39 ps
against every candidate (run 117).

A neighbour whose registers are clocked at that arrival gets its whole
budget. Any difference between the two clock arrivals is taken from the
budget or added to it.

6. Resets
=========

Both resets are asynchronous and active low at the pins. Each one passes a
two-stage synchronizer in its own domain, so it may be asserted and released
at any time. The chip's clocks must run while a reset is asserted, because
its minimum length is counted in cycles of its clock.

.. table:: Resets

   =============  ===========  =======================  ============================================
   Reset          Domain       Minimum length           Stages inside the block
   =============  ===========  =======================  ============================================
   ``rst_n``      ``clk``      16 ``clk`` cycles        synchronizer, four hold stages, column stage,
                                                        tile stage
   ``axi_rst_n``  ``axi_clk``  8 ``axi_clk`` cycles     synchronizer
   =============  ===========  =======================  ============================================

Either reset may be asserted alone. What each does, and when the AXI ready
outputs and ``sample_ready`` fall and rise, is given in the Allspice-MLSE
block specification, section 2.3, and the Allspice-MLSE interface, section
2.2. Inside the block each reset pin reaches its synchronizer within half a
``clk`` period, and no hold check applies to it.

7. Scan
=======

7.1 Chains
----------

Scan uses muxed flops (``SDFHx1``, LVT or RVT) with one ``scan_en`` for the
whole block. The block has 172 chains, 12 in each tile and 28 in the top's
own logic. Each chain stays within one tile or within the top, and within
one clock. Every scan flop drives its successor from QN, so a chain of odd
length inverts its data. The chains are listed below.

.. table:: Scan chains (runs 21 and 22)

   ===================  ===================================  ======================  ===========
   Chains               Ports                                Flops per chain         Clock
   ===================  ===================================  ======================  ===========
   12 in tile k         ``scan_in[12k+11:12k]``,             199 (chains 0, 2, 4,    ``clk``
                        ``scan_out[12k+11:12k]``             7, 9) or 200
   27 in the top        ``scan_in[170:144]``,                255 (chains 144, 153,   ``clk``
                        ``scan_out[170:144]``                162) or 256
   1 in the top         ``scan_in[171]``, ``scan_out[171]``  165                     ``axi_clk``
   ===================  ===================================  ======================  ===========

The chains hold 35,814 flops, all registers of the block but the four flops
of the two reset synchronizers. Those follow the reset pins in every mode.
The shift simulation ran with both reset pins undriven, so shifting does not
depend on them. The longest chain has 256 flops, so one load takes 256 shift
cycles, or 1.28 us at 200 MHz.

7.2 Shift timing
----------------

In shift, ``scan_en`` is 1 and both clocks run at 5 ns (200 MHz), in phase.
Each ``scan_in`` pin has an input delay and each ``scan_out`` pin an output
delay of at most half the shift period (2.5 ns) and at least 0 ps, counted
from the mean ``clk`` arrival at the registers (section 5.3), the shift edge
below. The minimum is 0 ps, as at every functional port (section 8), so the
block meets hold at these pins against a scan source that changes
``scan_in`` right after the shift edge, such as the end of another chain or
a pad register on the shift clock. The chip's scan routing has 2.5 ns on
each side of the block, less the clock uncertainty. Capture uses the
functional clocks with ``scan_en`` at 0, and is timed by the functional
mode, where the scan inputs keep the same delays. The chip's side is given
below, with the figures that sign-off read on the final layout.

.. table:: The chip's side of the scan pins in shift (run 134)

   ==============  ==========================================  ==========================================
   Pin             The chip must meet                          Sign-off on the final layout
   ==============  ==========================================  ==========================================
   ``scan_in``     the new bit reaches the pin at most 2.5 ns  hold at least +5.48 ps at FF, +12.86 ps
                   after the shift edge, and the old bit may   at TT and +20.89 ps at SS against a change
                   change from 0 ps after that edge on; no     at 0 ps, in ``shift`` and ``func``; setup
                   hold time after the edge is needed          at least +2,109.36 ps at SS
   ``scan_out``    the chip's flop takes the bit with wire     the pin changes from 46.63 ps (FF) to at
                   and setup of at most 2.5 ns before the      most 537.14 ps (SS) after the shift edge;
                   next shift edge, and a hold time of at      hold at least +38.63 ps at FF against a
                   most 0 ps after the edge                    0 ps minimum
   ==============  ==========================================  ==========================================

Inside the block, each tile's ``scan_out`` pins have an output delay of half
the period plus 215 ps, which at 870 ps leaves the tile 190 ps after the mean
clock arrival at its registers. The top keeps the 215 ps for its longest route
from a far tile to the west edge and for the tiles' later clock arrival, on
top of its own half of the period (Allspice-MLSE block specification,
section 3.2).

``scan_en`` must be 0 in functional operation. It has an input delay of 0
and changes only between shift and capture. Both sign-off modes hold it
constant by case analysis, so its own paths are timed only by the layout
flow, which leaves it free and gives it one ``clk`` period at 870 ps, from
the mean arrival, to reach every scan flop and clock gate. The chip should
change ``scan_en`` right after a clock edge and give it a whole ``clk``
period before the next edge. From release 2.3 its path through the scan
output gates to the scan outputs is timed neither by sign-off nor by the
flow, whose constraints cut the scan outputs' setup, and section 7.3 gives
its delay.

7.3 Scan outputs and unload
---------------------------

From release 2.3 each scan output leaves its chain through an AND gate with
``scan_en``, placed next to the chain's end (Allspice-MLSE block
specification, section 10.2). A scan output reads 0 whenever ``scan_en`` is
low, in functional operation and in capture alike. In shift the gate passes
the chain, so the chains, their lengths, their polarity and their unload
order are release 2.2's. Every chain holds release 2.2's flops in release
2.2's order (172 of 172 chains compared, run 127 against run 122, and run
134 against release 2.3's build), so scan patterns made for release 2.2 fit
release 2.3 and the layout of run 134, with the wait for the first unload
bit below.

The first unload bit, which the chain's last flop holds after capture, is
launched at the port by ``scan_en`` rising, not by a clock edge. The tester
must wait at least 1 ns after ``scan_en`` rises at the pin before it strobes
the first unload bit, which covers the 902.62 ps measured at SS. The later
bits are launched by shift clock edges and
timed by the shift mode (section 7.2). The delay from the ``scan_en`` pin to
each scan output was measured at SS on the final layout, with the tiles by
their views, a ``BUFx2_ASAP7_75t_L`` driver on ``scan_en``, 5 fF on each
output and the 5% late derate. The results are listed below.

.. table:: Delay from ``scan_en`` to the scan outputs at SS (run 134)

   ==============================  ================  ==========================
   Scan outputs                    Worst delay       Port
   ==============================  ================  ==========================
   top's own chains, 144 to 171    902.62 ps         ``scan_out[169]``
   far tiles' chains (6 to 11)     at most 747.7 ps
   near tiles' chains (0 to 5)     at most 639.0 ps
   ==============================  ================  ==========================

8. Port budgets
===============

The budgets below apply in the functional mode. They count from the mean
clock arrival at the port registers (section 5.3). Every input is timed with
a driver of ``BUFx2_ASAP7_75t_L``, and every output with a load of 5 fF.

.. table:: Port budgets

   ================  ===================================  ===========  ==============  ============  ============
   Interface         Ports                                Clock        Neighbour       Input delay   Output delay
                                                                                       max / min     max / min
   ================  ===================================  ===========  ==============  ============  ============
   Sample streams    ``sample_valid``, ``sample_last``,   ``clk``      memory reader   350 / 0 ps    350 / 0 ps
                     ``sample_data``, ``sample_ready``
   Error events      ``event_valid``, ``event_data``,     ``clk``      sequencer       470 / 0 ps    470 / 0 ps
                     ``event_ready``
   AXI4-Lite slave   ``s_axi_*``                          ``axi_clk``  AXI master      950 / 0 ps    950 / 0 ps
   Interrupt         ``irq`` (level)                      ``axi_clk``  AXI master                    950 / 0 ps
   ================  ===================================  ===========  ==============  ============  ============

Each neighbour must meet the figures below, with its own clock arrival
aligned to the reference of section 5.3. Setup times at the neighbour count
against its output budget, and its hold times against the 0 ps minimum.

.. table:: What each neighbour must meet

   ==============  ========================================  ========================================
   Neighbour       Into the block                            Out of the block
   ==============  ========================================  ========================================
   memory reader   launch and wire reach the pin at most     wire and setup take at most 350 ps
                   350 ps after the reference edge, and      before the next edge, and its hold
                   change no earlier than that edge          time after the edge is at most 0 ps
   sequencer       as above, within 470 ps                   as above, within 470 ps
   AXI master      as above, within 950 ps of its            as above, within 950 ps, at the
                   ``axi_clk`` edge                          1,740 ps period of ``axi_clk``
   ==============  ========================================  ========================================

The decoder never waits for ``event_ready``, so the sequencer may hold it
low without stalling a record. Events that meet a full queue are dropped
and counted (Allspice-MLSE block specification, section 8.3).

9. Power
========

Idle power is taken with the clocks running and no record, and sustained
power over the workload run's window of back-to-back segments on all tiles,
both at TT in the functional mode. Activity comes from a
simulation without cell delays, so glitch power is left out. The table
holds the figures that the project's power ratio check gave on the layouts
of runs 21 and 22 (release 1.0), of runs 38 and 39 (release 1.1) and of
runs 44 and 45 (release 1.2, at 870 ps and at 952 ps), with each tile
annotated with its own activity.

.. table:: Standard-cell power at TT (runs 21 and 22)

   =================================  ==========  ==============  =======  =======
   Part                               Idle        Sustained       Ratio    Limit
   =================================  ==========  ==============  =======  =======
   one tile (``g_tile[0]``)           0.664 mW    12.22 mW        5.4%     15%
   top's own cells                    0.797 mW    6.89 mW         11.6%    15%
   block, top and twelve tiles        8.77 mW     154.0 mW        5.7%     15%
   one tile, release 1.1              0.655 mW    11.28 mW        5.8%     15%
   top's own cells, release 1.1       0.797 mW    7.13 mW         11.2%    15%
   block, release 1.1                 8.66 mW     142.9 mW        6.1%     15%
   one tile, release 1.2, 870 ps      0.700 mW    12.63 mW        5.6%     15%
   top's own cells, release 1.2       0.849 mW    7.75 mW         11.0%    15%
   block, release 1.2, 870 ps         9.25 mW     159.8 mW        5.8%     15%
   one tile, release 1.2, 952 ps      0.641 mW    11.54 mW        5.6%     15%
   top's own cells, 952 ps            0.782 mW    7.09 mW         11.0%    15%
   block, release 1.2, 952 ps         8.48 mW     146.1 mW        5.8%     15%
   =================================  ==========  ==============  =======  =======

The block's row adds the twelve tiles, each at its own activity (12.18 to
12.38 mW sustained in release 1.0). Over the same window, sign-off gave
151.3 mW at TT (run 22), with each tile at the 12.07 mW of its own run, and
142.07 mW for release 1.1 (run 39), with each tile at 11.28 mW, and
159.0 mW for release 1.2 at 870 ps (run 45), with each tile at 12.63 mW.
At 952 ps the block must stay within release 1.0.2's 153.97 mW by the same
script, which the project's own checks test.

10. Verification
================

10.1 Checks
-----------

Both levels passed the sign-off command in full (runs 21 and 22, and for
release 1.2 at 870 ps runs 44 and 45). It covers
the testbench on RTL and netlists, coverage, mutants, equivalence, clock
domain crossings, setup and hold in both modes at SS, TT and FF with 5%
derates, port budgets, slew and capacitance, placement, routing, the supply
grid, static IR drop, DRC and LVS. At the top it times each tile by its
Liberty view.

The checks below are made only by the project's own scripts. Their figures
were read from the reports of each script on the layouts of runs 21 and 22;
those of release 1.2 (runs 44 and 45) are given beside them where they
moved.

.. table:: Checks by the project's own scripts

   ===============================  ==========================================  ==============================
   Check                            What it covers                              Result
   ===============================  ==========================================  ==============================
   flat timing                      top with every tile linked from its final   setup +29.0 ps (SS), hold
                                    netlist and parasitics, both modes, SS      +9.0 ps (FF); release 1.2:
                                    and FF                                      +9.0 ps, +2.2 ps at 870 ps
   clock skew                       ``clk`` against ``axi_clk`` registers that  7.3 ps (SS), 14.7 ps (FF),
                                    exchange data                               limit 30 ps; release 1.2:
                                                                                19.7 ps, 15.3 ps
   scan shift simulation            every chain of both levels shifted without  172 chains, 35,814 flops,
                                    delays, length and polarity of each         pass
   four-state simulation            RTL of the top from X, no control output    pass, every control output
                                    unknown after reset                         known from cycle 8 of reset
   power ratio                      idle against sustained power, each level    5.4% tile, 11.6% top's own
                                    and the whole block                         cells, 5.7% block; release
                                                                                1.2: 5.6%, 11.0%, 5.8%
   bit-sliced sites                 FFE delay line, path-metric and survivor    472 of 472 at their sites
                                    registers of the tile at their sites
   ===============================  ==========================================  ==============================

10.2 Not checked
----------------

The following were not checked, or were checked only in part.

* DRC ran on 138 of the top's 690 windows and 36 of the tile's 50. Markers
  of the rules that stock blocks of the kit also break (91,878 in 15 rules
  at the top, 9,933 in 8 rules in the tile) were not judged.
* The kit has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins with no device extracted, and the top traced the tiles to
  their pins only.
* The kit has no antenna rules and no current-density limits, so antennas
  and electromigration were not checked.
* Dynamic IR drop, crosstalk and glitch power were not analysed.
* Equivalence was proved with ``scan_en`` at 0 only, and the scan outputs
  were left out. The crossing check did not search the shift mode.
* ``scan_en`` is timed only by the layout flow (section 7.2), and its delay
  to the scan outputs only by the project's own measurement (section 7.3).
  No ATPG was run, and neither fault coverage nor capture patterns were
  checked.
* One set of RC rules serves every corner.

11. Hand-off views
==================

The views are written by ``make views`` from each level's final layout into
``build/<level>/handoff/``, as files named after the level. The chip needs
those of ``mlse_top``, whose GDS holds the tiles. They are listed below.

.. table:: Hand-off views

   ================================  =============================  ==============================================
   View                              File                           Content
   ================================  =============================  ==============================================
   GDS                               ``mlse_top.gds``               the final layout
   LEF                               ``mlse_top.lef``               abstract with outline, pins and obstructions
   netlist with physical cells       ``mlse_top.physical.v``        final netlist with taps, fill and decap cells,
                                                                    for LVS and physical checks
   netlist without physical cells    ``mlse_top.v``                 final netlist of the logic, for simulation and
                                                                    timing
   SPEF                              ``mlse_top.spef``              parasitics extracted from the final layout
   Liberty                           ``mlse_top_SS.lib``,           timing views at SS, TT and FF
                                     ``mlse_top_TT.lib``,
                                     ``mlse_top_FF.lib``
   SDC                               ``mlse_top.func.sdc``,         the block's constraints in each mode
                                     ``mlse_top.shift.sdc``
   spare-cell list                   ``mlse_top.spare_cells.tsv``   the level's spare cells with their sites
                                                                    (section 12.2)
   ================================  =============================  ==============================================

The SDC of the functional mode holds ``scan_en`` at 0 by case analysis.
From release 2.3 that holds every scan output at 0, so no path reaches those
ports and the SDC holds no exception for the scan ports. The scan inputs
stay timed in that mode, through the setup check of the flops' ``SI`` pins.
The SDC of the shift mode times ``scan_in`` and ``scan_out`` with a
maximum of half the shift period and a minimum of 0 ps, and the SDC of the
functional mode times ``scan_in`` the same way (section 7.2). The layout flow's own constraints leave ``scan_en`` free and
cut the scan outputs' setup once all 172 gates stand. That exception belongs
to the flow alone and is not in the hand-off SDCs.

The Liberty views are written without input drivers, which would be counted
into every arc. Their setup and hold checks carry the block's own 5% derates
on its clock trees and input paths, and their delay arcs are written without
them, so the chip's derates apply there once.

The views of the edited top of release 1.4 are rebuilt from its own commit
(section 13).

12. Spare cells and metal-only changes
======================================

12.1 Spare cells
----------------

From release 1.3 both levels carry islands of spare cells, so that a fault
found after the base layers are made can be mended in the metal layers alone.
Each island holds 13 RVT cells of full drive, with its own tie cells, and
every point of a level's rows lies within 20 um of an island's centre. From
release 2.1 both levels also hold spare flops on sites of their own. Each
tile has flops on its free clock (``spare_free_<n>``) for the logic that
runs while its root clock gate is shut, and the top has seven on ``axi_clk``
(``spare_axi_<n>``) for the register file. The Allspice-MLSE block
specification, section 12, gives the islands, their ties, the clock of each
spare flop, the cover that places the flops on sites of their own, their
reach and the names. The counts of release 2.1 are listed below.

.. table:: Spare cells by level (release 2.1, runs 108 and 109)

   ==============================  =======  ============  ===========================  ===========================
   Part                            Islands  Island cells  Flops on sites of their own  Spare flops
   ==============================  =======  ============  ===========================  ===========================
   one tile                        10       130           10                           20
   twelve tiles                    120      1,560         120                          240
   top's own rows                  38       494           7                            45
   block                           158      2,054         127                          285
   ==============================  =======  ============  ===========================  ===========================

The cells of one island and of all the islands are listed below by kind.
Every cell name ends in ``_ASAP7_75t_R``. The flops on sites of their own
are ``SDFHx1_ASAP7_75t_R`` as well and are not counted in this table.

.. table:: Island cells by kind

   ===========  ======  =====  ====  =====
   Cell         Island  Tile   Top   Block
   ===========  ======  =====  ====  =====
   ``NAND2x1``  2       20     76    316
   ``NOR2x1``   2       20     76    316
   ``INVx2``    2       20     76    316
   ``AOI22x1``  1       10     38    158
   ``OAI21x1``  1       10     38    158
   ``XOR2x2``   1       10     38    158
   ``BUFx2``    1       10     38    158
   ``SDFHx1``   1       10     38    158
   ``TIELOx1``  1       10     38    158
   ``TIEHIx1``  1       10     38    158
   ===========  ======  =====  ====  =====

The tile is one layout placed twelve times, so a change in its metal changes
every tile alike.

The scan chains of release 2.1 hold the spare flops, as listed below. The
ports and the clocks of the chains are those of section 7.1. The chains
differ from those of earlier releases, so scan patterns must be made for
these.

.. table:: Scan chains of release 2.1 (runs 108 and 109)

   ===================  ======================  =====================================
   Chains               Flops per chain         Flops
   ===================  ======================  =====================================
   12 in tile k         200 to 204              2,415 in each tile, 20 of them
                                                spare
   28 in the top        257 to 258,             7,121, 45 of them spare
                        173 in chain 171
                        (``axi_clk``)
   all 172              at most 258             36,101, all shifted by the scan
                                                shift check
   ===================  ======================  =====================================

The reach of the islands and of each clock's spare flops on the layouts of
release 2.1 is given in the Allspice-MLSE block specification, section 12.4.

In a tile, the islands' flops are clocked behind the root clock gate, so they
receive clock edges only while that gate is open (Allspice-MLSE block
specification, section 10.1), and the ``spare_free_<n>`` flops run ahead of
it on the free clock. Section 12.5 gives the clock of every kind of spare
flop and how a change uses it.

12.2 Spare-cell lists
---------------------

``make views`` writes ``LEVEL.spare_cells.tsv`` into each level's hand-off
folder from the level's final database. Its first line is a comment naming the
database and the writer, and the columns are listed below. The writer fails,
and writes no list, unless the level holds 13 spare cells for every island
of its grids and exactly the flops on sites of their own that the layout's
spare list names. The list holds both: 140 cells in the tile (130 in
islands, ``spare_free_0`` to ``spare_free_9``) and 501 in the top (494 in
islands, ``spare_axi_0`` to ``spare_axi_6``), runs 108 and 109. The tile's
list is in the tile's hand-off folder. For a metal-only change the writer takes the
change's list of used cells and leaves those out (Allspice-MLSE ECOs,
section 1.3).

.. table:: Columns of the spare-cell list

   ===============  ==========================================================
   Column           Content
   ===============  ==========================================================
   ``instance``     instance name, ``spare_<column>_<row>_<cell>_<n>``,
                    ``spare_free_<n>`` or ``spare_axi_<n>``
   ``cell``         cell name, such as ``NAND2x1_ASAP7_75t_R``
   ``x_um``         x of the instance's lower left corner, as in the DEF, um
   ``y_um``         y of the instance's lower left corner, as in the DEF, um
   ``orientation``  DEF orientation of the instance (``N`` or ``FS``)
   ===============  ==========================================================

The sites are those of the level's own coordinates. A tile's spare cell
stands in the block at its site plus the tile's origin of section 2.2, since
every tile is placed in R0.

12.3 What a metal-only change may alter
---------------------------------------

A metal-only change keeps the base layers of the released layout. The rules
below hold for every such change at either level.

.. table:: Rules of a metal-only change

   ==========================================  ==========================================
   Item                                        In a metal-only change
   ==========================================  ==========================================
   wires and vias on M1 and above              may be added, removed or moved
   every instance, with taps, fill and decap   kept, none added or removed
   the cell of every instance                  unchanged, no resizing and no Vt swap
   the site and orientation of every instance  unchanged
   pins and outline of the level               unchanged
   ==========================================  ==========================================

A change uses spare cells as follows.

* Each input that the change needs is cut from its island's tie net
  (``spare_<column>_<row>_low`` or ``_high``) and joined to the change's net
  by wires and vias. Inputs that the change does not need stay on their tie.
* A gate's output, which is open, is joined to the net that it drives.
* A spare flop keeps its clock pin and its place in its scan chain, with
  ``SE`` on ``scan_en`` and ``SI`` and ``QN`` on the chain. Its ``D`` is cut
  from the low tie and then driven by the change's logic. ``SDFHx1`` has only
  ``QN``, so the change's logic takes the register's value inverted from the
  pin that also drives the chain.
* The tie cells stay, even where no input is left on them.

12.4 Checking a change
----------------------

A metal-only change gets a sign-off configuration of its own with the same
limits as the level's, as ECO 1 of release 1.0.2 had. Its ``[frozen]`` table
names the released final database of the level as ``start``, and its
``keep`` list holds ``base_layers``, so that the check fails on any cell that
was added, removed, resized or moved, fill included. Layers that the change
leaves alone, such as M8 and M9 of the top's supply mesh, can be named in
``layers``, so that their wires and vias are held as well. ``reason`` gives
the fault that the change mends. ``signoff help logic``, section frozen,
describes the table and its kinds. The frozen check judges only what stayed
the same. The change itself needs the bench, equivalence with the changed
RTL, timing and the decks, as every sign-off does.

The project's floorplan check holds every spare input on its tie and every
spare output open, so on a changed layout it reports each spare cell that the
change uses. Those cells are named in the change's run record. From release
1.4 the check exempts the cells that the change's own list names as used and
holds every other spare cell as before (Allspice-MLSE ECOs, section 1.3).

ECO 2 of release 1.4 (section 13) was the one change made on the layouts of
release 1.3. The layouts of releases 2.0 and 2.1 hold no metal-only change.

A change that moves a pin off a clock net routes that whole net again,
because the stage removes the wire of every net whose pins change, so every
other register on the net can see its clock move. In ECO 2 the ``clk`` leaf
that the reclocked spare flop left lost 0.52 fF of pin and 2.11 fF of wire,
which made its buffer 1.09 ps faster. The router then drew the leaf's path to
the ``clk`` reset synchronizer with 42 vias and 5.3 um of M2 and M3 in place
of 16 vias, and the resistance to that pin rose from 626 to 1,114 ohm. The
synchronizer's capture clock came 3.18 ps later at FF, its clock slew rose
from 29.7 to 40.1 ps, which added 0.26 ps of hold time, and its hold fell
from +14.37 to +10.99 ps. The design's worst hold fell by only 2.28 ps,
because the release's worst lay on another endpoint (run 76). A later change
therefore compares hold endpoint by endpoint with the release, on every
register of each clock net whose pins it changes and not only on its new
paths, and compares those clock pins' arrival and slew as well. Above 40 ps
of clock slew the synchronizer flop's hold time rises about 0.19 ps for each
ps of slew, against 0.02 ps below it.

12.5 Spare flops of release 2.1
-------------------------------

The spare flops of release 2.1 run on the clocks listed below, with what they
cost in idle (Allspice-MLSE block specification, sections 12.3 and 12.7).

.. table:: Clocks of the spare flops (release 2.1)

   ====================================  ================  ==================================  ====================================
   Flops                                 Count             Clock                               Idle cost
   ====================================  ================  ==================================  ====================================
   tile, flop 0 of each island           10 in each tile   ``clk`` behind the root gate        none, the root gate is shut in idle
   tile, ``spare_free_<n>``              10                free ``clk`` ahead of the root      about 1.4 uW each at TT, as a
                                         in each tile      gate, on the nearest free leaf      band flop
   top, flop 0 of each band island       20                free-running ``clk``                about 1.4 uW each at TT (run 92)
   top, flop 0 of each island in the     18                ``clk`` behind the column's far     none until the gate is opened
   channel and the strip                                   gate, ``clk_far_gate_<c>``
   top, ``spare_axi_<n>``                7                 ``axi_clk`` behind                  none until the gate is opened
                                                           ``axi_clk_spare_gate``
   ====================================  ================  ==================================  ====================================

A change in a tile's free-clock logic (the port registers, the segment
controller or the root gate's enable) takes a ``spare_free_<n>`` flop. These
flops are clocked while the root gate is shut, as it is while a tile holds
``sample_ready`` low at record start to load its settings, levels and first
seed. A change can therefore add a register there, for example one more
stage of the seed handshake. Each flop already hangs on a free leaf and
stands in a chain between two free registers, so the change moves no clock
pin and no stitch. It cuts the flop's ``D`` from the low tie of the nearest
island (``spare_<column>_<row>_low``) and drives it from its logic, as
section 12.3 describes. An island flop of the tile sees no edge while the
root gate is shut and serves only the gated logic. Release 2.0 had no spare
flop on the tile's free clock, and release 2.1 adds these.

A ``spare_free_<n>`` flop is clocked in idle whether it is used or not. Each
draws about 1.4 uW at TT, as the top's twenty band flops drew 0.028 mW in
run 92, and the tile's spare cells together take 0.10 points of its idle
ratio (runs 108 and 109).

The enable of a column's far gate is the ``QN`` output of the column's copy
of the ``clk`` reset (``u_fanout.column_reset_n[c]``), so the gate passes
edges only while that reset is asserted, and in shift, where its test
enable, ``scan_en``, opens it. A metal-only change that uses a far flop must
open the gate while its own logic works. It cuts the gate's enable from the
reset register's ``QN`` and drives it with the reset OR the change's own
enable, through a spare OR-type gate built from spare cells (a ``NOR2x1``
followed by an ``INVx2``), and the new enable path is timed at the gate. The
enable must not be tied high. That would clock the column's driver, delay
line and leaves in idle again. One column's share of the far tree drew about
0.037 mW in run 62, when it ran ungated, a sixth of 0.221 mW, which is about
0.45 points of the top's idle ratio against its 8.121 mW workload.

A change in the register file, which runs on ``axi_clk``, takes one of the
seven ``spare_axi_<n>`` flops, so that no flop is moved from ``clk`` to
``axi_clk`` and no chain has to cross from one clock to the other. The seven
stand behind one clock gate, ``axi_clk_spare_gate``, beside the ``axi_clk``
root buffer under the ``axi_clk`` pin. Its enable is the ``QN`` output of
the ``axi_clk`` reset synchronizer's output stage (``u_axi_reset.stage2``),
so the gate passes edges only while the ``axi_clk`` reset is asserted, and
in shift, where its test enable, ``scan_en``, opens it. A change that uses
one of these flops opens the gate as for a far gate. It cuts the enable from
the synchronizer's ``QN`` and drives it with the reset OR the change's own
enable through spare gates, and the new enable path is timed at the gate.
The flops cost nothing in idle until the gate is opened. While it is open,
its driver (``axi_clk_spare_drive``), the four delay lines and leaves and
all seven flops are clocked. That cost was not measured. Run 99 clocked
six such flops ungated, on three leaves and lines of their own, and read a
spare cost of 0.55 points against 0.35 points behind the gate (run 109).
With all its cells running, the gate held open therefore costs about 0.2
points of the top's idle ratio. The enable must
not be tied high. The band islands keep their ``clk`` flop for the ``clk``
logic of the register file.

13. ECO 2 (release 1.4)
=======================

Release 1.4 (commit 97e9728) made ECO 2, a metal-only change of the routed
top of release 1.3 built from 28 of its spare cells and new wires, which
added ``STATUS[2]``, ``IRQ_ENABLE[1]`` and the drop term of ``irq`` (record
35). It moved one spare flop of the band from the ``clk`` tree to the
register file's ``axi_clk`` settings gate, and from a ``clk`` chain to the
``axi_clk`` chain, so scan patterns of release 1.3 do not fit a part of
release 1.4. Its hand-off views, whose spare-cell list holds 466 cells, are
rebuilt from its commit (Allspice-MLSE ECOs, section 2). Revision B has the
same register map in its RTL. A part of release 1.3 reads 0 in
``STATUS[2]`` and ``IRQ_ENABLE[1]``, so software can tell it from a later
part by writing 1 to ``IRQ_ENABLE[1]`` and reading it back.

The masks that ECO 2 changed are listed below, from a layer-by-layer
comparison of the GDS of release 1.3 with that of the edited top (record
35). The area is that of the XOR of each layer's shapes. Every other layer
was unchanged: M1, M8, M9, V7, V8 and every layer below M1, the pin texts
among them.

.. table:: Masks changed by ECO 2

   ======  =====  ============
   Layer   Name   XOR um2
   ======  =====  ============
   20/0    M2     2.138
   21/0    V1     0.060
   25/0    V2     0.152
   30/0    M3     2.255
   35/0    V3     0.128
   40/0    M4     7.873
   45/0    V4     0.175
   50/0    M5     3.828
   55/0    V5     0.142
   60/0    M6     12.140
   65/0    V6     0.104
   70/0    M7     1.476
   ======  =====  ============
