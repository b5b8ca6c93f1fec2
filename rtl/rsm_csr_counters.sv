// ============================================================================
// rsm_csr_counters.sv  Sixteen 32-bit event counters
// ============================================================================

module rsm_csr_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] count_event,
  input  logic [3:0]  count_index,
  output logic [31:0] count_value
);

  logic [15:0][31:0] count;

  for (genvar i = 0; i < 16; i++) begin : g_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[i] <= 32'h0;
      end else if (count_event[i]) begin
        count[i] <= count[i] + 32'h1;
      end
    end
  end

  assign count_value = count[count_index];

endmodule
