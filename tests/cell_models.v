// ----------------------------------------------------------------------------
// cell_models.v  Kit cells that Liberty gives no function
// ----------------------------------------------------------------------------
// Netlist simulation takes every other cell's model from Liberty.

// ============================================================================
// Clock gate
// ============================================================================
// Latch open while CLK is low, as the Liberty state table gives it. An
// unknown latch passes no edge, as a gate that powered up closed. A rising
// edge from an unknown clock would reset the registers behind the gate,
// which the gate itself may never clock.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open <= ENA | SE;

  assign GCLK = CLK & (open === 1'b1);

endmodule

// ============================================================================
// Physical cells
// ============================================================================
module FILLERxp5_ASAP7_75t_L;
endmodule

module FILLER_ASAP7_75t_L;
endmodule

module DECAPx1_ASAP7_75t_L;
endmodule

module DECAPx2_ASAP7_75t_L;
endmodule

module DECAPx2b_ASAP7_75t_L;
endmodule

module DECAPx4_ASAP7_75t_L;
endmodule

module DECAPx6_ASAP7_75t_L;
endmodule

module DECAPx10_ASAP7_75t_L;
endmodule

module TAPCELL_ASAP7_75t_L;
endmodule

module TAPCELL_WITH_FILLER_ASAP7_75t_L;
endmodule

module FILLERxp5_ASAP7_75t_SL;
endmodule

module FILLER_ASAP7_75t_SL;
endmodule

module DECAPx1_ASAP7_75t_SL;
endmodule

module DECAPx2_ASAP7_75t_SL;
endmodule

module DECAPx2b_ASAP7_75t_SL;
endmodule

module DECAPx4_ASAP7_75t_SL;
endmodule

module DECAPx6_ASAP7_75t_SL;
endmodule

module DECAPx10_ASAP7_75t_SL;
endmodule

module TAPCELL_ASAP7_75t_SL;
endmodule

module TAPCELL_WITH_FILLER_ASAP7_75t_SL;
endmodule

module FILLERxp5_ASAP7_75t_R;
endmodule

module FILLER_ASAP7_75t_R;
endmodule

module DECAPx1_ASAP7_75t_R;
endmodule

module DECAPx2_ASAP7_75t_R;
endmodule

module DECAPx2b_ASAP7_75t_R;
endmodule

module DECAPx4_ASAP7_75t_R;
endmodule

module DECAPx6_ASAP7_75t_R;
endmodule

module DECAPx10_ASAP7_75t_R;
endmodule

module TAPCELL_ASAP7_75t_R;
endmodule

module TAPCELL_WITH_FILLER_ASAP7_75t_R;
endmodule
