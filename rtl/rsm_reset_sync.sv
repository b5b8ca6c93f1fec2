// ============================================================================
// rsm_reset_sync.sv  Two-flop reset synchroniser with test bypass
// ============================================================================

module rsm_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage_first;
  logic stage_last;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_first <= 1'b0;
      stage_last  <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_last  <= stage_first;
    end
  end

  // The output falls only through the clear, never at a clock edge. The
  // constraints rely on it to drop clocked paths with the output falling.
  no_clocked_fall: assert property (@(posedge clk) disable iff (!reset_in_n) !$fell(stage_last));

  // In test mode the raw reset drives the domain, so that scan controls
  // every reset pin. The bypass is one kit mux to keep it a known cell.
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (stage_last),
    .A1 (reset_in_n),
    .S  (test_mode),
    .X  (reset_out_n)
  );

endmodule
