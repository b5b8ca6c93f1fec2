// ============================================================================
// rsm_crc32_word.sv  CRC-32 update over one 32-bit word
// ============================================================================

// Reflected CRC-32 (polynomial 0xEDB88320), bytes taken little-endian and
// least significant bit first, so the word simply folds into the state.
module rsm_crc32_word (
  input  logic [31:0] crc,
  input  logic [31:0] data,
  output logic [31:0] next
);

  logic [31:0] state;

  always_comb begin
    state = crc ^ data;
    for (int step = 0; step < 32; step++) begin
      state = (state >> 1) ^ (32'hEDB88320 & {32{state[0]}});
    end
    next = state;
  end

endmodule
