// ============================================================================
// rsm_tb_sack_rx.sv  SACK record receiver with random backpressure
// ============================================================================

module rsm_tb_sack_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] sack_data,
  input  logic        sack_valid,
  output logic        sack_ready
);

  import rsm_tb_pkg::*;

  bit          pending;
  logic [63:0] pending_data;

  initial begin
    sack_ready = 1'b0;
    pending = 1'b0;
    pending_data = '0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (sack_valid)
        fail("SACK: sack_valid high while rst_core_n is asserted");
      pending = 1'b0;
      sack_ready <= 1'b0;
    end else begin
      if (pending && (!sack_valid || sack_data != pending_data))
        fail($sformatf("SACK: record %016h changed or withdrawn before sack_ready", pending_data));
      pending = sack_valid && !sack_ready;
      pending_data = sack_data;
      if (sack_valid && sack_ready)
        sack_q.push_back('{data: sack_data, cycle: cycle_now});
      sack_ready <= rnd_pct(RS_SACK, sack_ready_pct);
    end
  end

endmodule
