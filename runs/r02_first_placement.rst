.. ----------------------------------------------------------------------------
.. r02_first_placement.rst  First placement and the outlines
.. ----------------------------------------------------------------------------

=====================================
Runs 3 to 6: first placement
=====================================

Both levels were placed on the netlists of runs 1 and 2 (commit b255b32 of
the layout stages), with scan flops swapped in, the tile's bit-sliced columns
fixed and the scan chains stitched. Timing was read at SS in ``func`` with 5%
derates and the uncertainties in.

The plan sized the tile at 53 x 124 um for 25,000 cells. With 15,000 cells
that outline would have left the tile at about 37%, so the outline was
derived again. After the scan swap the tile placed at 2,289 um2 and reached
2,338 um2 at global route. At 62% that needs a core of 3,770 um2. The die
must be about 1.3:1 with six tiles across and two rows high, which sets the
tile's width against its height, and gives 782 sites by 356 rows, or
42.228 x 96.120 um. The die follows at 295.272 x 227.880 um (1.30:1), with
channels of 6.156 um across and 6.210 um between the rows and a 24 um band.

.. table:: Placement and global route

   =====  ==============  ===========  ======  ==========================================
   Level  Stage           Setup WNS    Hold    Note
   =====  ==============  ===========  ======  ==========================================
   tile   placement       +23.8 ps     +15.4   60.8% utilization
   tile   global route    +24.2 ps     +10.0   62.1% utilization, no overflow
   top    placement       +5.3 ps      -52.3   before hold repair
   top    global route    +28.6 ps     +10.0   no overflow
   =====  ==============  ===========  ======  ==========================================

The tile's worst path at placement was the FFE adder tree
(``u_ffe.product_odd[4][4]`` to ``u_ffe.out_odd[1]``). The ACS recursion was
not critical. The top's worst path at placement was a tile's scan output on
its way to the west edge, and at global route the confusion counters.

Both levels passed the bar of -48 ps with margin, so no RTL change was made
for timing. The top needed about 9,500 hold buffers at first, because the
60 ps hold uncertainty of ``axi_clk`` and a clock skew of about 72 ps broke
the shift links of the scan chains. Regrouping each chain by clock leaf after
the tree (commit 0ac4adc) and allowing the kit's delay cells for hold repair
(commit 024063a) brought this to about 3,600.
