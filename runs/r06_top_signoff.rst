.. ----------------------------------------------------------------------------
.. r06_top_signoff.rst  First whole sign-off of the top
.. ----------------------------------------------------------------------------

==================================
Run 10: first sign-off of the top
==================================

The whole sign-off ran on the routed top of the layout flow at commit
246da76, with the views of the signed-off tile (commit abd6b80). It passed 27
checks, among them slack in both modes at every corner, clocks, DRC, LVS,
gate simulation, mutants, the tile's level and the symbol-rate goal, and
failed three.

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 39 s
           fail constant_output: ... s_axi_bresp[0]
           fail unread_input: ... s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wdata[31]
   FAIL  ir           0 of 2 items passed, 341 s
           fail drop/VDD: 5.5967 % (at most 2), 39.2 mV at g_tile[2].u_tile (74.172, 52.38)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mlse_top (not signed off): 27 passed; failed: structure, ir, record

The structure items are the bits that the interface description leaves
unused (bit 0 of the write response, which is 0 for both OKAY and SLVERR, the
word-offset address bits and bit 31 of the write data). They are now listed
under ``[[allow]]`` with these reasons. ``record`` had no row for the top,
which is recorded once the top's closure work settles.

The IR drop stays open. The top's own cells see under 0.4% of drop, and
every tile instance reads 0.661 to 0.665 V against 0.700 V, the lower row
worst. The drop therefore lies between the M6 and M7 straps and the tiles'
M5 pins, or in the way the analysis loads each tile with its 8.2 mW. The two
have not been separated yet, so the row in ``signoff/pending`` gives the
figure and no fix.

.. table:: Main figures of run 10

   ====================  ============
   Figure                Value
   ====================  ============
   setup slack           +36.7 ps
   hold slack            +6.1 ps
   cell area (own)       4,993 um2
   die area              67,287 um2
   power (TT, workload)  104.3 mW
   IR drop               5.65%
   ====================  ============
