// ============================================================================
// rsm_realign.sv  MSDU realigner from read beats to frame beats
// ============================================================================

module rsm_realign (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         go,

  input  logic         beat_push,
  input  logic [127:0] beat_data,
  input  logic         beat_error,
  output logic         beat_room,

  input  logic         cmd_push,
  input  logic [3:0]   cmd_lane,
  input  logic         cmd_share,
  input  logic [15:0]  cmd_header,
  input  logic [5:0]   cmd_station,
  input  logic         cmd_error,
  output logic         cmd_room,

  output logic         r1_valid,
  output logic [127:0] r1_data,
  output logic [15:0]  r1_mask,
  output logic [3:0]   r1_zeros,
  output logic         r1_first,
  output logic         r1_last,
  output logic [4:0]   r1_keep,
  output logic         r1_msdu_last,
  output logic [5:0]   r1_station,
  output logic         r1_error,
  output logic [15:0]  r1_header
);

  // ---------------------------------------------------------------- beat queue
  logic [127:0] bq_data  [4];
  logic         bq_error [4];
  logic [1:0]   bq_wptr;
  logic [1:0]   bq_rptr;
  logic [2:0]   bq_count;
  logic [1:0]   pops;
  logic [1:0]   bq_next_ptr;

  assign beat_room   = (bq_count < 3'd4);
  assign bq_next_ptr = bq_rptr + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bq_wptr  <= '0;
      bq_rptr  <= '0;
      bq_count <= '0;
    end else begin
      if (beat_push)
        bq_wptr <= bq_wptr + 2'd1;
      bq_rptr  <= bq_rptr + pops;
      bq_count <= bq_count + {2'd0, beat_push} - {1'b0, pops};
    end
  end

  // The free entry at the write pointer takes the offered beat in every cycle
  // with room, pushed or not; only a push advances the pointer. The entry's
  // clock gate then opens on the local room count and not on the parser's
  // header decision, which arrives late in the cycle. The bytes of a free
  // entry reach the output only in byte lanes that the beat's mask clears.
  always_ff @(posedge clk) begin
    if (beat_room) begin
      bq_data[bq_wptr]  <= beat_data;
      bq_error[bq_wptr] <= beat_error;
    end
  end

  // ---------------------------------------------------------------- command queue
  // Four entries hold every header of the beat the parser is on, so the parser
  // never waits for room while the frame ahead still needs that beat.
  logic [27:0] cq_mem [4];
  logic [1:0]  cq_wptr;
  logic [1:0]  cq_rptr;
  logic [2:0]  cq_count;
  logic        cq_valid;
  logic        load;

  logic [3:0]  c_lane;
  logic        c_share;
  logic [15:0] c_header;
  logic [5:0]  c_station;
  logic        c_error;

  assign cmd_room = (cq_count < 3'd4);
  assign cq_valid = (cq_count != 3'd0);
  assign {c_lane, c_share, c_header, c_station, c_error} = cq_mem[cq_rptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cq_wptr  <= '0;
      cq_rptr  <= '0;
      cq_count <= '0;
    end else begin
      if (cmd_push)
        cq_wptr <= cq_wptr + 2'd1;
      if (load)
        cq_rptr <= cq_rptr + 2'd1;
      cq_count <= cq_count + {2'd0, cmd_push} - {2'd0, load};
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_push)
      cq_mem[cq_wptr] <= {cmd_lane, cmd_share, cmd_header, cmd_station, cmd_error};
  end

  // ---------------------------------------------------------------- frame in progress
  logic        active;
  logic        leftover;
  logic [3:0]  ptr;
  logic [3:0]  ptr_slice [4];
  logic [14:0] remain;
  logic [13:0] msdu_remain;
  logic        first;
  logic [5:0]  station;
  logic [15:0] header;
  logic        header_error;

  logic [4:0]  count;
  logic [4:0]  keep;
  logic        need_next;
  logic        emit;
  logic        last;
  logic        end_now;
  logic        left_now;
  logic        pop_a;
  logic        pop_b;

  assign count     = (remain >= 15'd16) ? 5'd16 : remain[4:0];
  assign keep      = (msdu_remain >= 14'd16) ? 5'd16 : msdu_remain[4:0];
  assign need_next = ({1'b0, ptr} + count) > 5'd16;
  assign emit      = go && active && (bq_count >= 3'd1) && (!need_next || bq_count >= 3'd2);
  assign last      = (remain <= 15'd16);
  assign end_now   = emit && last;
  assign left_now  = end_now || leftover;
  assign load      = go && cq_valid && (!active || end_now);
  assign pop_a     = emit && (!last || need_next);
  assign pop_b     = load && left_now && !c_share;
  assign pops      = {1'b0, pop_a} + {1'b0, pop_b};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active   <= 1'b0;
      leftover <= 1'b0;
    end else begin
      if (load)
        active <= 1'b1;
      else if (end_now)
        active <= 1'b0;
      if (load)
        leftover <= 1'b0;
      else if (end_now)
        leftover <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      ptr          <= c_lane;
      remain       <= {1'b0, c_header[13:0]} + 15'd4;
      msdu_remain  <= c_header[13:0];
      first        <= 1'b1;
      station      <= c_station;
      header       <= c_header;
      header_error <= c_error;
      for (int i = 0; i < 4; i++)
        ptr_slice[i] <= c_lane;
    end else if (emit) begin
      remain      <= remain - 15'd16;
      msdu_remain <= (msdu_remain > 14'd16) ? msdu_remain - 14'd16 : 14'd0;
      first       <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- byte shifter
  // Each 32-bit output slice has its own copy of the shift amount to keep the
  // select fan-out of the 128-bit shifter low.
  logic [255:0] window;
  logic [127:0] shifted;
  logic         window_error;

  assign window       = {bq_data[bq_next_ptr], bq_data[bq_rptr]};
  assign window_error = bq_error[bq_rptr] || (need_next && bq_error[bq_next_ptr]);

  always_comb begin
    for (int i = 0; i < 4; i++)
      shifted[i*32 +: 32] = 32'(window >> {ptr_slice[i], 3'd0} >> (i*32));
  end

  // ---------------------------------------------------------------- stage output
  logic [15:0] mask;

  always_comb begin
    mask = '0;
    for (int i = 0; i < 16; i++)
      mask[i] = (5'(i) < count);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      r1_valid <= 1'b0;
    else if (go)
      r1_valid <= emit;
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      r1_data      <= shifted;
      r1_mask      <= mask;
      r1_zeros     <= 4'(5'd16 - count);
      r1_first     <= first;
      r1_last      <= last;
      r1_keep      <= keep;
      r1_msdu_last <= (msdu_remain != 14'd0) && (msdu_remain <= 14'd16);
      r1_station   <= station;
      r1_error     <= window_error || (first && header_error);
      r1_header    <= header;
    end
  end

endmodule
