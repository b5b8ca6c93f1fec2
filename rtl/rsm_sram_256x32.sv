// ============================================================================
// rsm_sram_256x32.sv  256x32 SRAM macro with registered read port
// ============================================================================

module rsm_sram_256x32 (
  input  logic        clk,
  input  logic        w_en,
  input  logic [3:0]  w_mask,
  input  logic [7:0]  w_addr,
  input  logic [31:0] w_data,
  input  logic        r_en,
  input  logic [7:0]  r_addr,
  output logic [31:0] r_data
);

  logic [31:0] macro_data;
  logic        read_pending;

  // port 0 writes only, port 1 reads only
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~w_en),
    .web0   (1'b0),
    .wmask0 (w_mask),
    .addr0  (w_addr),
    .din0   (w_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~r_en),
    .addr1  (r_addr),
    .dout1  (macro_data)
  );

  // The macro output settles after the falling edge and is lost after the
  // next rising edge, so it is captured here and held until the next read.
  always_ff @(posedge clk) begin
    read_pending <= r_en;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      r_data <= macro_data;
    end
  end

  // same-address read and write
  always @(posedge clk) begin
    a_no_collision : assert (!(w_en && r_en && (w_addr == r_addr)));
  end

endmodule
