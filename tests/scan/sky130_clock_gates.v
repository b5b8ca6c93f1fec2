// ============================================================================
// sky130_clock_gates.v  Integrated clock gate models for netlist simulation
// ============================================================================

// The Liberty gives these cells a state table that Yosys does not read, so
// their function is written here: a latch open while CLK is low, ANDed with
// CLK.

module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(*) if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(*) if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(*) if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @(*) if (!CLK) enable <= GATE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_2 (input CLK, input GATE, output GCLK);
  reg enable;
  always @(*) if (!CLK) enable <= GATE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_4 (input CLK, input GATE, output GCLK);
  reg enable;
  always @(*) if (!CLK) enable <= GATE;
  assign GCLK = CLK & enable;
endmodule
