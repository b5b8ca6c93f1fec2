// ============================================================================
// rsm_icv_crc.sv  Frame integrity check, CRC-32 over 128-bit beats
// ============================================================================

module rsm_icv_crc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         go,

  input  logic         r1_valid,
  input  logic [127:0] r1_data,
  input  logic [15:0]  r1_mask,
  input  logic [3:0]   r1_zeros,
  input  logic         r1_first,
  input  logic         r1_last,
  input  logic [4:0]   r1_keep,
  input  logic         r1_msdu_last,
  input  logic [5:0]   r1_station,
  input  logic         r1_error,
  input  logic [15:0]  r1_header,

  output logic         r2_valid,
  output logic [127:0] r2_data,
  output logic         r2_last,
  output logic [4:0]   r2_keep,
  output logic         r2_msdu_last,
  output logic [5:0]   r2_station,
  output logic         r2_error,
  output logic         r2_icv_bad
);

  localparam logic [31:0] POLY    = 32'hEDB88320;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  // ---------------------------------------------------------------- CRC matrices
  function automatic logic [31:0] crc_bits(input logic [31:0] state, input logic [127:0] data,
                                           input int bits);
    logic [31:0] c;
    c = state;
    for (int i = 0; i < bits; i++)
      c = (c >> 1) ^ (POLY & {32{c[0] ^ data[i]}});
    return c;
  endfunction

  function automatic logic [32*32-1:0] state_matrix();
    logic [32*32-1:0] m;
    logic [31:0]      column;
    m = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc_bits(32'(1) << j, 128'd0, 128);
      for (int i = 0; i < 32; i++)
        m[i*32 + j] = column[i];
    end
    return m;
  endfunction

  function automatic logic [32*128-1:0] data_matrix();
    logic [32*128-1:0] m;
    logic [31:0]       column;
    m = '0;
    for (int j = 0; j < 128; j++) begin
      column = crc_bits(32'd0, 128'(1) << j, 128);
      for (int i = 0; i < 32; i++)
        m[i*128 + j] = column[i];
    end
    return m;
  endfunction

  // Check value after k trailing zero bytes: the residue advanced k bytes.
  function automatic logic [32*16-1:0] check_table();
    logic [32*16-1:0] t;
    logic [31:0]      c;
    c = RESIDUE;
    for (int k = 0; k < 16; k++) begin
      t[k*32 +: 32] = c;
      c = crc_bits(c, 128'd0, 8);
    end
    return t;
  endfunction

  localparam logic [32*32-1:0]  STATE_MATRIX = state_matrix();
  localparam logic [32*128-1:0] DATA_MATRIX  = data_matrix();
  localparam logic [32*16-1:0]  CHECK_TABLE  = check_table();

  // ---------------------------------------------------------------- beat step
  logic [31:0]  state;
  logic [31:0]  start;
  logic [31:0]  state_in;
  logic [127:0] masked;
  logic [31:0]  state_next;

  assign start    = crc_bits(32'hFFFFFFFF, {112'd0, r1_header}, 16);
  assign state_in = r1_first ? start : state;

  always_comb begin
    for (int b = 0; b < 16; b++)
      masked[b*8 +: 8] = r1_data[b*8 +: 8] & {8{r1_mask[b]}};
    for (int i = 0; i < 32; i++)
      state_next[i] = ^(state_in & STATE_MATRIX[i*32 +: 32]) ^ ^(masked & DATA_MATRIX[i*128 +: 128]);
  end

  // ---------------------------------------------------------------- stage registers
  logic [3:0] zeros;
  logic       frame_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      r2_valid <= 1'b0;
    else if (go)
      r2_valid <= r1_valid;
  end

  always_ff @(posedge clk) begin
    if (go && r1_valid) begin
      state        <= state_next;
      frame_error  <= r1_error || (!r1_first && frame_error);
      zeros        <= r1_zeros;
      r2_data      <= r1_data;
      r2_last      <= r1_last;
      r2_keep      <= r1_keep;
      r2_msdu_last <= r1_msdu_last;
      r2_station   <= r1_station;
    end
  end

  assign r2_error   = frame_error;
  assign r2_icv_bad = (state != CHECK_TABLE[{zeros, 5'd0} +: 32]);

endmodule
