// ============================================================================
// rsm_release_parse.sv  Release frame delineation over read beats
// ============================================================================

module rsm_release_parse (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [13:0]  max_msdu,

  input  logic [127:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rvalid,
  output logic         rready,

  input  logic         info_push,
  input  logic         info_last,
  input  logic [6:0]   info_pb,
  input  logic [4:0]   info_first_beat,
  input  logic [4:0]   info_last_beat,
  input  logic         info_boundary,
  input  logic [8:0]   info_offset,
  output logic         info_room,

  input  logic         turn_cur_valid,
  input  logic         turn_nxt_valid,
  input  logic [5:0]   turn_cur_station,
  input  logic [4:0]   turn_cur_head,
  input  logic [6:0]   turn_cur_landed,
  input  logic [1:0]   turn_cur_state,
  input  logic [8:0]   turn_cur_offset,
  input  logic [15:0]  turn_cur_limit,
  input  logic [5:0]   turn_nxt_station,
  input  logic [4:0]   turn_nxt_head,
  input  logic [6:0]   turn_nxt_landed,
  input  logic [1:0]   turn_nxt_state,
  input  logic [8:0]   turn_nxt_offset,
  input  logic [15:0]  turn_nxt_limit,
  output logic         turn_done,

  input  logic         grow_valid,
  input  logic [5:0]   grow_station,
  input  logic [15:0]  grow_limit,
  input  logic [6:0]   grow_landed,
  output logic         stop_valid,
  output logic [5:0]   stop_station,

  output logic         beat_push,
  output logic [127:0] beat_data,
  output logic         beat_error,
  input  logic         beat_room,

  output logic         cmd_push,
  output logic [3:0]   cmd_lane,
  output logic         cmd_share,
  output logic [15:0]  cmd_header,
  output logic [5:0]   cmd_station,
  output logic         cmd_error,
  input  logic         cmd_room,

  output logic         adv_push,
  output logic [5:0]   adv_station,
  output logic [5:0]   adv_count,
  output logic         adv_end,
  output logic         adv_stalled,
  input  logic         adv_room,

  output logic         fin_valid,
  output logic [5:0]   fin_station,
  output logic [4:0]   fin_head,
  output logic [4:0]   fin_need,
  output logic [24:0]  fin_ctx,

  output logic         frame_error_event,
  output logic         read_error_event
);

  localparam logic [1:0] CTX_RESYNC  = 2'd0;
  localparam logic [1:0] CTX_HEADER  = 2'd1;
  localparam logic [1:0] CTX_PENDING = 2'd2;

  localparam logic [1:0] M_RESYNC = 2'd0;
  localparam logic [1:0] M_HEADER = 2'd1;
  localparam logic [1:0] M_SKIP   = 2'd2;

  // ---------------------------------------------------------------- prefix arithmetic
  // Sums and compares on the header path are written as Kogge-Stone prefix
  // networks, because a mapped 16-bit ripple carry alone takes about 12 ns at
  // the slow corner.
  function automatic logic [16:0] prefix_add(input logic [15:0] a, input logic [15:0] b, input logic cin);
    logic [15:0] g;
    logic [15:0] p;
    logic [15:0] carry;
    g = a & b;
    p = a ^ b;
    for (int d = 1; d < 16; d = d * 2) begin
      for (int i = 15; i >= d; i--) begin
        g[i] = g[i] | (p[i] & g[i-d]);
        p[i] = p[i] & p[i-d];
      end
    end
    carry[0] = cin;
    for (int i = 1; i < 16; i++)
      carry[i] = g[i-1] | (p[i-1] & cin);
    return {g[15] | (p[15] & cin), (a ^ b) ^ carry};
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [15:0] fast_sum(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] r;
    r = prefix_add(a, b, 1'b0);
    return r[15:0];
  endfunction

  function automatic logic [15:0] fast_diff(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] r;
    r = prefix_add(a, ~b, 1'b1);
    return r[15:0];
  endfunction

  // a > b, unsigned
  function automatic logic fast_above(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] r;
    r = prefix_add(b, ~a, 1'b1);
    return !r[16];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------- read data skid
  logic [127:0] r_data [2];
  logic         r_error [2];
  logic [1:0]   r_count;
  logic         r_take;
  logic         pop;
  logic [1:0]   r_count_next;

  assign r_take       = rvalid && rready;
  assign r_count_next = r_count + {1'b0, r_take} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_count          <= '0;
      rready           <= 1'b0;
      read_error_event <= 1'b0;
    end else begin
      r_count          <= r_count_next;
      rready           <= (r_count_next < 2'd2);
      read_error_event <= r_take && (rresp != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      r_data[0]  <= (r_count == 2'd2) ? r_data[1] : rdata;
      r_error[0] <= (r_count == 2'd2) ? r_error[1] : (rresp != 2'b00);
    end else if (r_take && r_count == 2'd0) begin
      r_data[0]  <= rdata;
      r_error[0] <= (rresp != 2'b00);
    end
    if (r_take && r_count_next == 2'd2) begin
      r_data[1]  <= rdata;
      r_error[1] <= (rresp != 2'b00);
    end
  end

  // ---------------------------------------------------------------- burst records
  // The record of the burst being parsed is held in its own flops, with the
  // beat index counted there, so the pop decision starts from flops and not
  // from the queue's read select.
  logic [27:0] info_mem [4];
  logic [1:0]  info_wptr;
  logic [1:0]  info_rptr;
  logic [2:0]  info_count;
  logic        info_pop;
  logic        info_load;
  logic [27:0] info_head;

  logic        i_valid;
  logic        i_last;
  logic [6:0]  i_pb;
  logic [4:0]  i_beat;
  logic [4:0]  i_b1;
  logic        i_fbf;
  logic [8:0]  i_doff;

  assign info_room = (info_count + {2'd0, i_valid}) < 3'd4;
  assign info_head = info_mem[info_rptr];
  assign info_load = (!i_valid || info_pop) && info_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_wptr  <= '0;
      info_rptr  <= '0;
      info_count <= '0;
      i_valid    <= 1'b0;
    end else begin
      if (info_push)
        info_wptr <= info_wptr + 2'd1;
      if (info_load)
        info_rptr <= info_rptr + 2'd1;
      info_count <= info_count + {2'd0, info_push} - {2'd0, info_load};
      if (info_load)
        i_valid <= 1'b1;
      else if (info_pop)
        i_valid <= 1'b0;
    end
  end

  // current record and running beat index
  always_ff @(posedge clk) begin
    if (info_load)
      {i_last, i_pb, i_beat, i_b1, i_fbf, i_doff} <= info_head;
    else if (pop)
      i_beat <= i_beat + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (info_push)
      info_mem[info_wptr] <= {info_last, info_pb, info_first_beat, info_last_beat, info_boundary,
                              info_offset};
  end

  // ---------------------------------------------------------------- turn state
  // Positions are byte offsets from the turn's head PB, modulo 64 KiB. Every
  // pair that is compared lies less than 32 KiB apart, so each compare is the
  // sign of a 16-bit difference and a sliding turn may run on indefinitely.
  logic        t_valid;
  logic [5:0]  t_station;
  logic [4:0]  t_head;
  logic [6:0]  t_landed;
  logic [15:0] t_limit;
  logic [15:4] t_limit_high;
  logic [15:0] t_landed_limit;

  assign t_landed_limit = {t_landed - 7'd1, 9'd506};
  assign t_limit        = {t_limit_high, rsm_pkg::LIMIT_LOW};

  logic [1:0]  mode;
  logic        ready;
  logic [15:0] pos;
  logic [11:0] hbeat;
  logic        share;
  logic        from_frame;
  logic [15:0] region_end;
  logic [11:0] region_from;
  logic [13:0] pend_len;
  logic        pend_stall;
  logic        sticky;
  logic [7:0]  prev_byte;
  logic        prev_error;
  logic [6:0]  adv_done;
  logic [6:0]  pb_done;

  // ---------------------------------------------------------------- current beat
  logic [127:0] beat;
  logic         beat_err;
  logic         beat_valid;
  logic [4:0]   cur_b;
  logic [11:0]  bidx;
  logic         burst_end;
  logic         turn_last;
  logic         fin_pending;
  logic         can;
  logic         step;

  assign beat       = r_data[0];
  assign beat_err   = r_error[0];
  assign beat_valid = t_valid && r_count != 2'd0 && i_valid;
  assign cur_b      = i_beat;
  assign bidx       = {i_pb, cur_b};
  assign burst_end  = (cur_b == i_b1);
  assign turn_last  = i_last && burst_end;
  assign can        = beat_valid && beat_room && cmd_room && !(turn_last && fin_pending);
  assign step       = t_valid && (beat_valid ? can : (mode == M_HEADER && !ready));

  // ---------------------------------------------------------------- position values
  // Registered one cycle after every move of the position, so the header
  // decision starts from flops: lane select, rooms to the limits, frame end base.
  logic [15:0] lane_hot;
  logic [15:0] read_room;
  logic [15:0] landed_room;
  logic [13:0] window_room;
  logic [15:0] pos_end_base;

  // ---------------------------------------------------------------- header fields
  logic [7:0]  h0;
  logic [7:0]  h1;
  logic [15:0] hlen;
  logic        herr;
  logic [15:0] frame_end;
  logic        is_pad;
  logic        is_bad;
  logic        is_unread;
  logic        is_stalled;
  logic [15:0] pos_inc;

  always_comb begin
    h0 = lane_hot[15] ? prev_byte : 8'd0;
    h1 = lane_hot[15] ? beat[7:0] : 8'd0;
    for (int i = 0; i < 15; i++) begin
      h0 = h0 | (beat[i*8 +: 8] & {8{lane_hot[i]}});
      h1 = h1 | (beat[(i+1)*8 +: 8] & {8{lane_hot[i]}});
    end
  end

  logic [13:0] max_length;

  always_ff @(posedge clk) begin
    max_length <= max_msdu;
  end

  assign hlen       = {h1, h0};
  assign herr       = beat_err || (lane_hot[15] && prev_error);
  assign frame_end  = fast_sum(pos_end_base, hlen);
  assign is_pad     = (hlen == 16'd0);
  assign is_bad     = fast_above(hlen, {2'd0, max_length}) || fast_above(hlen, {2'd0, window_room});
  assign is_unread  = read_room[15] || fast_above(hlen, {1'b0, read_room[14:0]});
  assign is_stalled = landed_room[15] || fast_above(hlen, {1'b0, landed_room[14:0]});
  assign pos_inc    = pos + 16'd1;

  // ---------------------------------------------------------------- modular compares
  // Only the sign and the low bits of the modular differences are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] ahead_beats;
  logic [15:0] from_beats;
  logic [15:0] end_bytes;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        pos_ahead;
  logic        in_region;
  logic        past_region;

  assign ahead_beats = fast_diff({4'd0, pos[15:4]}, {4'd0, bidx});
  assign from_beats  = fast_diff({4'd0, bidx}, {4'd0, region_from});
  assign end_bytes   = fast_diff({bidx, 4'd0}, region_end);
  assign pos_ahead   = ahead_beats[11:0] != 12'd0 && !ahead_beats[11];
  assign in_region   = !from_beats[11] && end_bytes[15];
  assign past_region = !end_bytes[15];

  // ---------------------------------------------------------------- next state
  logic [1:0]  n_mode;
  logic        n_ready;
  logic [15:0] n_pos;
  logic [11:0] n_hbeat;
  logic        n_share;
  logic        n_from;
  logic [15:0] n_region_end;
  logic [13:0] n_pend_len;
  logic        n_pend_stall;
  logic        accept;
  logic        unread;
  logic        start_here;
  logic        bad_event;

  always_comb begin
    n_mode       = mode;
    n_ready      = ready;
    n_pos        = pos;
    n_hbeat      = hbeat;
    n_share      = share;
    n_from       = from_frame;
    n_region_end = region_end;
    n_pend_len   = pend_len;
    n_pend_stall = pend_stall;
    pop          = 1'b0;
    accept       = 1'b0;
    unread       = 1'b0;
    start_here   = 1'b0;
    bad_event    = 1'b0;

    if (mode == M_HEADER && !ready) begin
      // position derived values, one cycle after a move
      if (from_frame && pos[8:0] == 9'd0) begin
        n_mode = M_RESYNC;
      end else if (pos[8:0] == 9'd511) begin
        n_mode = M_RESYNC;
        n_pos  = {pos[15:9] + 7'd1, 9'd0};
      end else begin
        n_ready = 1'b1;
        n_hbeat = pos_inc[15:4];
        n_share = from_frame && pos[3:0] != 4'd0 && pos[3:0] < 4'd14;
      end
      pop = beat_valid && pos_ahead;
    end else if (mode == M_HEADER && beat_valid && hbeat == bidx) begin
      // frame header
      if (is_pad) begin
        n_mode = M_RESYNC;
        n_pos  = {pos[15:9] + 7'd1, 9'd0};
        pop    = 1'b1;
      end else if (is_bad) begin
        bad_event = 1'b1;
        n_mode    = M_RESYNC;
        n_pos     = pos_inc;
      end else if (is_unread) begin
        unread       = 1'b1;
        n_mode       = M_SKIP;
        n_pend_len   = hlen[13:0];
        n_pend_stall = is_stalled;
        pop          = 1'b1;
      end else begin
        accept       = 1'b1;
        start_here   = !lane_hot[14];
        n_mode       = M_HEADER;
        n_ready      = 1'b0;
        n_from       = 1'b1;
        n_pos        = frame_end;
        n_region_end = frame_end;
        pop          = (hlen > 16'd14);
      end
    end else if (mode == M_RESYNC && beat_valid && pos[15:9] == i_pb) begin
      // descriptor of the PB at the position
      if (i_fbf && !fast_above({7'd0, pos[8:0]}, {7'd0, i_doff}) && i_doff != 9'd511) begin
        n_mode  = M_HEADER;
        n_ready = 1'b0;
        n_from  = 1'b0;
        n_pos   = {pos[15:9], i_doff};
      end else begin
        n_pos = {pos[15:9] + 7'd1, 9'd0};
        pop   = 1'b1;
      end
    end else begin
      pop = beat_valid;
    end

    if (!can) begin
      pop = 1'b0;
    end
  end

  // A beat goes to the realigner when any accepted frame has a byte in it.
  assign beat_push  = pop && (in_region || sticky || (accept && start_here));
  assign beat_data  = beat;
  assign beat_error = beat_err;

  assign cmd_push    = step && accept;
  assign cmd_lane    = pos[3:0] + 4'd2;
  assign cmd_share   = share;
  assign cmd_header  = hlen;
  assign cmd_station = t_station;
  assign cmd_error   = herr;

  // ---------------------------------------------------------------- turn load and finish
  logic last_pop;
  logic load_cur;
  logic load_nxt;
  logic load;

  assign last_pop  = pop && turn_last;
  logic next_ok;

  assign load_cur  = !t_valid && turn_cur_valid;
  assign load_nxt  = last_pop && turn_nxt_valid && next_ok;
  assign load      = load_cur || load_nxt;
  assign turn_done = last_pop;
  assign info_pop  = pop && burst_end;

  logic [1:0]  load_state;
  logic [8:0]  load_offset;
  logic [6:0]  load_landed;

  assign load_state  = load_nxt ? turn_nxt_state : turn_cur_state;
  assign load_offset = load_nxt ? turn_nxt_offset : turn_cur_offset;
  assign load_landed = load_nxt ? turn_nxt_landed : turn_cur_landed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_valid           <= 1'b0;
      mode              <= M_RESYNC;
      ready             <= 1'b0;
      sticky            <= 1'b0;
      frame_error_event <= 1'b0;
      stop_valid        <= 1'b0;
    end else begin
      frame_error_event <= step && bad_event;
      stop_valid        <= step && unread;
      if (step)
        sticky <= pop ? 1'b0 : (sticky || in_region || (accept && start_here));
      if (load) begin
        t_valid <= 1'b1;
        mode    <= (load_state == CTX_RESYNC) ? M_RESYNC : M_HEADER;
        ready   <= load_nxt;
      end else if (last_pop) begin
        t_valid <= 1'b0;
      end else if (step) begin
        mode  <= n_mode;
        ready <= n_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    stop_station <= t_station;

    if (load) begin
      t_station      <= load_nxt ? turn_nxt_station : turn_cur_station;
      t_head         <= load_nxt ? turn_nxt_head : turn_cur_head;
      t_landed       <= load_landed;
      t_limit_high   <= load_nxt ? turn_nxt_limit[15:4] : turn_cur_limit[15:4];
      pos            <= {7'd0, load_offset};
      hbeat          <= {7'd0, 5'(({1'b0, load_offset} + 10'd1) >> 4)};
      share          <= 1'b0;
      from_frame     <= 1'b0;
      region_end     <= '0;
      region_from    <= '0;
      pend_len       <= '0;
      pend_stall     <= 1'b0;
    end else begin
      if (t_valid && grow_valid && grow_station == t_station) begin
        t_limit_high   <= grow_limit[15:4];
        t_landed       <= grow_landed;
      end
      if (step) begin
        pos        <= n_pos;
        hbeat      <= n_hbeat;
        share      <= n_share;
        from_frame <= n_from;
        pend_len   <= n_pend_len;
        pend_stall <= n_pend_stall;
        if (accept) begin
          region_end  <= n_region_end;
          region_from <= start_here ? bidx : bidx + 12'd1;
        end else if (pop && past_region) begin
          // keep the finished region just behind the parse point
          region_end  <= {bidx, 4'd0};
          region_from <= bidx;
        end
      end
    end
    if (pop) begin
      prev_byte  <= beat[127:120];
      prev_error <= beat_err;
    end
  end

  // Position values follow the registers above one cycle later. Every move of
  // the position is followed by a ready or resynchronisation cycle, and so is
  // a turn load from idle, so a header is never judged on stale values. A
  // back-to-back load takes them from copies made a cycle earlier from the
  // next turn's table entry; a load right after the entry changed goes idle
  // for a cycle instead.
  logic [15:0] next_offset;
  logic [15:0] next_landed_limit;
  logic [15:0] next_lane_hot;
  logic [15:0] next_read_room;
  logic [15:0] next_landed_room;
  logic [13:0] next_window_room;
  logic [15:0] next_end_base;

  assign next_offset       = {7'd0, turn_nxt_offset};
  assign next_landed_limit = {turn_nxt_landed - 7'd1, 9'd506};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      next_ok <= 1'b0;
    else
      next_ok <= turn_nxt_valid && !turn_done;
  end

  always_ff @(posedge clk) begin
    next_lane_hot    <= 16'(1) << turn_nxt_offset[3:0];
    next_read_room   <= fast_diff(turn_nxt_limit, next_offset);
    next_landed_room <= fast_diff(next_landed_limit, next_offset);
    next_window_room <= 14'(fast_diff(16'd15866, next_offset));
    next_end_base    <= fast_sum(next_offset, 16'd6);
  end

  always_ff @(posedge clk) begin
    if (load_nxt) begin
      lane_hot     <= next_lane_hot;
      read_room    <= next_read_room;
      landed_room  <= next_landed_room;
      window_room  <= next_window_room;
      pos_end_base <= next_end_base;
    end else begin
      lane_hot     <= 16'(1) << pos[3:0];
      read_room    <= fast_diff(t_limit, pos);
      landed_room  <= fast_diff(t_landed_limit, pos);
      window_room  <= 14'(fast_diff(16'd15866, {7'd0, pos[8:0]}));
      pos_end_base <= fast_sum(pos, 16'd6);
    end
  end

  // ---------------------------------------------------------------- advances
  // A PB is advanced only after its last beat has been read and the parse
  // position has left it, so the tracker never frees a slot still being read.
  logic        fin_go;
  logic        adv_regular;
  logic [6:0]  pos_pb;
  logic [6:0]  consumed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]  done_lag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  adv_lag;

  assign pos_pb      = pos[15:9];
  assign done_lag    = pos_pb - pb_done;
  assign consumed    = done_lag[6] ? pos_pb : pb_done;
  assign adv_lag     = consumed - adv_done;
  assign adv_regular = t_valid && adv_room && !fin_go && adv_lag != 7'd0 && !adv_lag[6];

  always_ff @(posedge clk) begin
    if (load) begin
      adv_done <= '0;
      pb_done  <= '0;
    end else begin
      if (adv_regular)
        adv_done <= adv_done + 7'd1;
      if (pop && cur_b == 5'd31)
        pb_done <= pb_done + 7'd1;
    end
  end

  // ---------------------------------------------------------------- finish stage
  logic [1:0]  f_mode;
  logic        f_ready;
  logic        f_from;
  logic [15:0] f_pos;
  logic [13:0] f_len;
  logic        f_stall;
  logic [5:0]  f_station;
  logic [4:0]  f_head;
  logic [6:0]  f_landed;
  logic [6:0]  f_adv_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fin_pending <= 1'b0;
    else if (last_pop)
      fin_pending <= 1'b1;
    else if (fin_go)
      fin_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (last_pop) begin
      f_mode     <= n_mode;
      f_ready    <= n_ready;
      f_from     <= n_from;
      f_pos      <= n_pos;
      f_len      <= n_pend_len;
      f_stall    <= n_pend_stall;
      f_station  <= t_station;
      f_head     <= t_head;
      f_landed   <= t_landed;
      f_adv_done <= adv_regular ? adv_done + 7'd1 : adv_done;
    end
  end

  logic [1:0]  fin_state;
  logic [8:0]  fin_offset;
  logic [13:0] fin_len;
  logic [6:0]  fin_pb;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]  fin_beyond;
  logic [6:0]  fin_left;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        fin_stall;
  logic [13:0] fin_last_byte;

  always_comb begin
    fin_state  = CTX_RESYNC;
    fin_offset = f_pos[8:0];
    fin_len    = '0;
    fin_pb     = f_pos[15:9];
    case (f_mode)
      M_SKIP: begin
        fin_state = CTX_PENDING;
        fin_len   = f_len;
      end
      M_HEADER: begin
        if (!f_ready && f_from && f_pos[8:0] == 9'd0) begin
          fin_state = CTX_RESYNC;
        end else if (!f_ready && f_pos[8:0] == 9'd511) begin
          fin_state  = CTX_RESYNC;
          fin_offset = 9'd0;
          fin_pb     = f_pos[15:9] + 7'd1;
        end else begin
          fin_state = CTX_HEADER;
        end
      end
      default: begin
        fin_state = CTX_RESYNC;
      end
    endcase
    fin_beyond = fin_pb - f_landed;
    fin_stall  = (f_mode == M_SKIP) ? f_stall : !fin_beyond[6];
  end

  assign fin_left      = fin_pb - f_adv_done;
  assign fin_last_byte = 14'(fast_sum({7'd0, fin_offset} + 16'd5, {2'd0, fin_len}));
  assign fin_go        = fin_pending && adv_room;
  assign fin_valid     = fin_go;
  assign fin_station   = f_station;
  assign fin_head      = f_head + fin_pb[4:0];
  assign fin_need      = (fin_state == CTX_PENDING) ? 5'(fin_last_byte >> 9) : 5'd0;
  assign fin_ctx       = {fin_len, fin_offset, fin_state};

  assign adv_push    = fin_go || adv_regular;
  assign adv_station = fin_go ? f_station : t_station;
  assign adv_count   = fin_go ? fin_left[5:0] : 6'd1;
  assign adv_end     = fin_go;
  assign adv_stalled = fin_stall;

endmodule
