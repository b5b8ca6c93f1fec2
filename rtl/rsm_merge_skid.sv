// ============================================================================
// rsm_merge_skid.sv  Two-entry pipeline stage with registered ready
// ============================================================================

module rsm_merge_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_move;
  logic             in_take;

  assign in_ready = ~skid_valid;
  assign out_move = ~out_valid | out_ready;
  assign in_take  = in_valid & ~skid_valid;

  // ---------------------------------------------------------------- control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_move) begin
      out_valid  <= skid_valid | in_valid;
      skid_valid <= 1'b0;
    end else if (in_take) begin
      skid_valid <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- data
  always_ff @(posedge clk) begin
    if (out_move && skid_valid) begin
      out_data <= skid_data;
    end else if (out_move && in_valid) begin
      out_data <= in_data;
    end

    if (!out_move && in_take) begin
      skid_data <= in_data;
    end
  end

endmodule
