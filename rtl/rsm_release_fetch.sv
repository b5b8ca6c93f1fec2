// ============================================================================
// rsm_release_fetch.sv  Release turn start, descriptor and AXI4 reads
// ============================================================================

module rsm_release_fetch #(
  parameter int LOOKAHEAD = 4,
  parameter int SETTLE    = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [11:0]       pb_base,
  input  logic [13:0]       max_msdu,

  input  logic              cand_valid,
  input  logic              cand_dead,
  input  logic              cand_ready,
  input  logic [5:0]        cand_station,
  input  logic [4:0]        cand_head,
  input  logic [5:0]        cand_landed,
  input  logic [24:0]       cand_ctx,
  input  logic              cand_others,
  output logic              cand_pop,

  input  logic              turn_full,
  input  logic              turn_empty,
  output logic              turn_push,
  output logic [5:0]        turn_station,
  output logic [4:0]        turn_head,
  output logic [6:0]        turn_landed,
  output logic [1:0]        turn_state,
  output logic [8:0]        turn_offset,
  output logic [15:0]       turn_limit,

  output logic              probe_valid,
  output logic              probe_next,
  output logic [5:0]        probe_station,
  input  logic [31:0]       probe_row,
  input  logic              adv_taken,
  input  logic [5:0]        adv_taken_station,
  input  logic              stop_valid,
  input  logic [5:0]        stop_station,
  output logic              grow_valid,
  output logic [5:0]        grow_station,
  output logic [15:0]       grow_limit,
  output logic [6:0]        grow_landed,

  input  logic              desc_ann_valid,
  input  logic              desc_ann_select,
  input  logic [8:0]        desc_ann_word,
  output logic [1:0]        desc_ren,
  output logic [1:0][8:0]   desc_raddr,
  input  logic [1:0][31:0]  desc_rdata,

  output logic [31:0]       araddr,
  output logic [7:0]        arlen,
  output logic [2:0]        arsize,
  output logic [1:0]        arburst,
  output logic              arvalid,
  input  logic              arready,

  input  logic              info_room,
  output logic              info_push,
  output logic              info_last,
  output logic [6:0]        info_pb,
  output logic [4:0]        info_first_beat,
  output logic [4:0]        info_last_beat,
  output logic              info_boundary,
  output logic [8:0]        info_offset
);

  localparam logic [1:0] CTX_RESYNC  = 2'd0;
  localparam logic [1:0] CTX_HEADER  = 2'd1;
  localparam logic [1:0] CTX_PENDING = 2'd2;

  typedef enum logic [3:0] {
    F_IDLE,
    F_PREP1,
    F_LOOK,
    F_LOOK_WAIT,
    F_CHOOSE,
    F_EXTEND,
    F_PREP2,
    F_NEXT,
    F_DESC,
    F_WAIT1,
    F_WAIT2,
    F_WAIT3,
    F_ADDR
  } fetch_state_t;

  fetch_state_t state;

  // ---------------------------------------------------------------- turn registers
  logic [5:0]  station;
  logic [4:0]  head;
  logic [5:0]  landed_run;
  logic [1:0]  ctx_state;
  logic [8:0]  ctx_offset;
  logic [13:0] ctx_length;
  logic        others;
  logic [14:0] frame_end;
  logic [6:0]  pb;
  logic        first_pb;
  logic [4:0]  slot;
  logic [4:0]  first_beat;
  logic [4:0]  last_beat;
  logic        final_now;
  logic        desc_select;
  logic [8:0]  desc_word;
  logic        ann_hit;
  logic [9:0]  desc_entry;

  logic        slide;
  logic        ending;
  logic [6:0]  final_pb;
  logic [4:0]  final_beat;
  logic        final_short;
  logic        resync_short;
  logic        resync_hit;
  logic [4:0]  resync_beat;
  logic [9:0]  pending_end;
  logic        look_taken;

  assign cand_pop = (state == F_IDLE) && cand_valid
                    && (cand_dead || (cand_ready && start && !turn_full));

  assign slot        = head + pb[4:0];
  // pb counts modulo 128 and a sliding turn runs on past that, so the turn's
  // first PB has a flag of its own.
  assign first_beat  = first_pb ? ctx_offset[8:4] : 5'd0;
  assign final_now   = ending && pb == final_pb;
  assign last_beat   = !final_now ? 5'd31 : final_short ? first_beat : resync_short ? resync_beat : final_beat;
  assign desc_select = station[5];
  assign desc_word   = {station[4:0], slot[4:1]};
  assign ann_hit     = desc_ann_valid && desc_ann_select == desc_select && desc_ann_word == desc_word;
  assign desc_entry  = slot[0] ? desc_rdata[desc_select][25:16] : desc_rdata[desc_select][9:0];

  // ---------------------------------------------------------------- short resynchronising turn
  // With others waiting, a turn that resynchronises reads the head PB only up
  // to the beat holding the boundary's second byte, or one beat without a
  // usable boundary. Its turn record is pushed once the descriptor is known.
  // A boundary found in a later landed PB makes the turn a full one.
  assign resync_short = others && ctx_state == CTX_RESYNC && !look_taken;
  assign resync_hit   = desc_entry[9] && desc_entry[8:0] != 9'd511 && desc_entry[8:0] >= ctx_offset;
  assign resync_beat  = resync_hit ? 5'(({1'b0, desc_entry[8:0]} + 10'd1) >> 4) : first_beat;

  // ---------------------------------------------------------------- last landed boundary
  // A fixed turn first reads the descriptors of its last five landed PBs
  // (three words). Every frame that starts before the latest boundary found
  // there has landed whole, so the turn streams all of them. The frame in
  // progress at the end of the run starts in one of those PBs for every MSDU
  // of up to 2,044 bytes.
  logic              look_wanted;
  logic              look_useless;
  logic [5:0]        pending_last_pb;
  logic [1:0]        look_count;
  logic [1:0]        capture_count;
  logic [2:0]        look_line;
  logic [4:0]        last_slot;
  logic [3:0]        look_pair;
  logic [8:0]        look_word;
  logic              look_ann_hit;
  logic              look_issue;
  logic [2:0][9:0]   word_low;
  logic [2:0][9:0]   word_high;
  logic [4:0][9:0]   entry;
  logic [4:0]        usable;
  logic [4:0]        last_pb;
  logic [4:0]        look_pb;
  logic [8:0]        look_offset;
  logic              look_hit;
  logic [9:0]        look_end;

  assign look_wanted     = others && landed_run > 6'd1;
  assign last_slot       = head + landed_run[4:0] - 5'd1;
  assign look_pair       = last_slot[4:1] - {2'd0, look_count};
  assign look_word       = {station[4:0], look_pair};
  assign look_ann_hit    = desc_ann_valid && desc_ann_select == desc_select && desc_ann_word == look_word;
  assign pending_last_pb = 6'(({6'd0, ctx_offset} + {1'b0, ctx_length} + 15'd5) >> 9);
  assign look_useless    = ctx_state == CTX_PENDING && pending_last_pb == {1'b0, last_pb};
  assign look_issue      = state == F_LOOK && !look_ann_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      look_line <= '0;
    else
      look_line <= {look_line[1:0], look_issue};
  end

  always_ff @(posedge clk) begin
    if (state == F_PREP1) begin
      look_count    <= '0;
      capture_count <= '0;
    end else begin
      if (look_issue)
        look_count <= look_count + 2'd1;
      if (look_line[2])
        capture_count <= capture_count + 2'd1;
    end
    if (look_line[2]) begin
      word_low[capture_count]  <= desc_rdata[desc_select][9:0];
      word_high[capture_count] <= desc_rdata[desc_select][25:16];
    end
  end

  // entry d is the descriptor of PB last_pb - d
  always_comb begin
    if (last_slot[0])
      entry = {word_high[2], word_low[1], word_high[1], word_low[0], word_high[0]};
    else
      entry = {word_low[2], word_high[2], word_low[1], word_high[1], word_low[0]};
    for (int d = 0; d < 5; d++)
      usable[d] = entry[d][9] && entry[d][8:0] != 9'd511 && landed_run > 6'(d);
  end

  assign last_pb = landed_run[4:0] - 5'd1;

  // latest usable boundary wins
  always_comb begin
    look_pb     = last_pb;
    look_offset = entry[0][8:0];
    for (int d = 4; d >= 0; d--) begin
      if (usable[d]) begin
        look_pb     = last_pb - 5'(d);
        look_offset = entry[d][8:0];
      end
    end
  end

  assign look_hit = look_wanted && usable != 5'd0;
  assign look_end = {look_pb, 5'(({1'b0, look_offset} + 10'd1) >> 4)};

  // ---------------------------------------------------------------- read end of a fixed turn
  // With other stations waiting, a turn reads only what is known to be needed,
  // so a station whose next frame turns out incomplete wastes no read beats.
  // The last frame whose header is known is read as well when even an MSDU
  // of max_msdu bytes from that header would lie inside the landed run.
  logic [9:0]  landed_end;
  logic [9:0]  base_end;
  logic [9:0]  base_end_q;
  logic [9:0]  chosen_end;
  logic [14:0] base_start;
  logic [14:0] frame_span;
  logic        extend_ok;
  logic        extend_q;
  logic [9:0]  extend_end_q;
  logic [9:0]  look_end_q;
  logic [14:0] last_start;
  logic [15:0] span_end;
  logic        span_landed;
  logic [9:0]  span_beat;
  logic [9:0]  extend_end;

  assign landed_end  = {landed_run[4:0] - 5'd1, 5'h1f};
  assign pending_end = (frame_end[8:0] == 9'd0 || frame_end[8:0] == 9'd511) ? 10'((frame_end - 15'd1) >> 4)
                                                                            : 10'((frame_end + 15'd1) >> 4);

  always_comb begin
    base_end   = landed_end;
    base_start = {6'd0, ctx_offset};
    case (ctx_state)
      CTX_PENDING: begin
        base_start = frame_end;
        if (pending_end < base_end)
          base_end = pending_end;
      end
      CTX_HEADER: begin
        base_end = {5'd0, 5'(({1'b0, ctx_offset} + 10'd1) >> 4)};
      end
      default: begin
        base_end = 10'd31;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == F_PREP1) begin
      frame_span  <= {1'b0, max_msdu} + 15'd6;
      look_taken  <= 1'b0;
      extend_ok   <= 1'b0;
    end else if (state == F_LOOK) begin
      base_end_q  <= base_end;
    end else if (state == F_CHOOSE) begin
      look_taken  <= look_hit && look_end > base_end_q;
      extend_ok   <= (look_hit && look_end > base_end_q) || ctx_state != CTX_RESYNC;
      look_end_q  <= look_end;
      last_start  <= (look_hit && look_end > base_end_q) ? {1'b0, look_pb, look_offset} : base_start;
    end
  end

  always_ff @(posedge clk) begin
    if (state == F_PREP1)
      extend_q <= 1'b0;
    else if (state == F_EXTEND)
      extend_q <= extend_ok && span_landed;
    if (state == F_EXTEND)
      extend_end_q <= extend_end;
  end

  assign span_end    = {1'b0, last_start} + {1'b0, frame_span};
  assign span_landed = span_end <= {1'b0, landed_run, 9'd0};
  assign span_beat   = 10'((span_end + 16'd1) >> 4);
  assign extend_end  = (span_beat < landed_end) ? span_beat : landed_end;

  always_comb begin
    chosen_end = landed_end;
    if (others) begin
      chosen_end = base_end;
      if (look_taken)
        chosen_end = look_end_q;
      if (extend_q && extend_end_q > chosen_end)
        chosen_end = extend_end_q;
    end
  end

  // ---------------------------------------------------------------- sliding turn
  // A turn started with no other station waiting and no other turn in flight
  // keeps reading past its first landed run. PB k of the turn uses the slot of PB k-32, so it is probed only
  // once the advance of PB k-32 is SETTLE cycles old and its landed bit is clear.
  logic [6:0]  verified;
  logic [6:0]  commit;
  logic [6:0]  settled;
  logic [SETTLE-1:0] settle_line;
  logic [4:0]  probe_slot;
  logic        probe_sample;
  logic        probe_miss;
  logic        open;
  logic        can_probe;
  logic        settle_ok;
  logic        hold;
  logic        issued;
  logic [6:0]  next_pb;
  logic [6:0]  spare;
  logic        yield;
  logic        stop_hit;
  logic        dry;
  logic        end_now;

  assign open      = slide && !ending && state != F_IDLE && state != F_PREP1 && state != F_PREP2
                     && state != F_LOOK && state != F_LOOK_WAIT && state != F_CHOOSE && state != F_EXTEND;
  assign settle_ok = (verified - settled) < 7'd32;
  assign can_probe = open && !probe_valid && !probe_sample && (verified - pb) <= 7'(LOOKAHEAD + 1) && settle_ok;
  assign hold      = state == F_NEXT && (verified - pb) == 7'd1;
  assign issued    = state == F_ADDR || (state == F_WAIT3 && info_room);
  assign next_pb   = issued ? pb + 7'd1 : pb;
  assign spare     = commit - 7'd1;
  assign yield     = (cand_valid && !cand_dead) || !start;
  assign stop_hit  = stop_valid && stop_station == station;
  assign dry       = hold && !probe_valid && !probe_sample && (probe_miss || !settle_ok);
  assign end_now   = open && (yield || stop_hit || dry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_valid  <= 1'b0;
      probe_sample <= 1'b0;
      probe_miss   <= 1'b0;
      settle_line  <= '0;
    end else begin
      probe_valid  <= can_probe;
      probe_sample <= probe_valid;
      if (probe_valid || state == F_PREP2)
        probe_miss <= 1'b0;
      else if (probe_sample)
        probe_miss <= !probe_row[probe_slot];
      if (state == F_PREP2)
        settle_line <= '0;
      else
        settle_line <= {settle_line[SETTLE-2:0], adv_taken && adv_taken_station == station};
    end
  end

  always_ff @(posedge clk) begin
    if (can_probe)
      probe_slot <= head + verified[4:0];
    if (state == F_PREP2)
      settled <= '0;
    else if (settle_line[SETTLE-1])
      settled <= settled + 7'd1;
  end

  assign probe_station = station;
  // A probe starts only outside F_IDLE, where the station is loaded, so the
  // station of the next cycle's probe is the present one.
  assign probe_next    = can_probe;

  // ---------------------------------------------------------------- control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= F_IDLE;
      turn_push <= 1'b0;
      desc_ren  <= '0;
      arvalid   <= 1'b0;
      info_push <= 1'b0;
      pb        <= '0;
      first_pb  <= 1'b0;
      ending    <= 1'b0;
    end else begin
      turn_push <= 1'b0;
      desc_ren  <= '0;
      info_push <= 1'b0;

      if (end_now)
        ending <= 1'b1;

      case (state)
        F_IDLE: begin
          if (cand_pop && !cand_dead)
            state <= F_PREP1;
        end
        F_PREP1: begin
          // A pending frame that ends in the last landed PB leaves nothing to look for.
          state <= (look_wanted && !look_useless) ? F_LOOK : F_PREP2;
        end
        F_LOOK: begin
          // Hold a read a cycle while the tracker writes its word.
          if (!look_ann_hit) begin
            desc_ren[desc_select] <= 1'b1;
            if (look_count == 2'd2)
              state <= F_LOOK_WAIT;
          end
        end
        F_LOOK_WAIT: begin
          if (look_line[2] && capture_count == 2'd2)
            state <= F_CHOOSE;
        end
        F_CHOOSE: begin
          state <= F_EXTEND;
        end
        F_EXTEND: begin
          state <= F_PREP2;
        end
        F_PREP2: begin
          turn_push <= !resync_short;
          pb        <= '0;
          first_pb  <= 1'b1;
          ending    <= !slide;
          state     <= F_NEXT;
        end
        F_NEXT: begin
          if (ending || (verified - pb) > 7'd1 || dry)
            state <= F_DESC;
        end
        F_DESC: begin
          // Hold the read a cycle while the tracker writes this word.
          if (!ann_hit) begin
            desc_ren[desc_select] <= 1'b1;
            state                 <= F_WAIT1;
          end
        end
        F_WAIT1: begin
          state <= F_WAIT2;
        end
        F_WAIT2: begin
          state <= F_WAIT3;
        end
        F_WAIT3: begin
          if (info_room) begin
            arvalid   <= 1'b1;
            turn_push <= resync_short && first_pb;
            state     <= F_ADDR;
          end
        end
        F_ADDR: begin
          if (arready) begin
            arvalid   <= 1'b0;
            info_push <= 1'b1;
            pb        <= pb + 7'd1;
            first_pb  <= 1'b0;
            state     <= info_last ? F_IDLE : F_NEXT;
          end
        end
        default: begin
          state <= F_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- turn end choice
  // A yielding turn still reads every PB already promised to the parser; a
  // stopped turn ends with a single beat, which the parser only drains.
  always_ff @(posedge clk) begin
    if (state == F_PREP2) begin
      final_pb    <= {2'd0, chosen_end[9:5]};
      final_beat  <= chosen_end[4:0];
      final_short <= 1'b0;
    end else if (open && stop_hit) begin
      final_pb    <= next_pb;
      final_short <= 1'b1;
    end else if (open && (yield || dry)) begin
      final_pb    <= (spare - next_pb) < 7'd64 ? spare : next_pb;
      final_beat  <= 5'd31;
      final_short <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- verified and promised PBs
  // The first promise covers a pending frame in full, so a frame longer than
  // the lookahead is taken whole by the turn after the one that found it.
  logic [6:0] pending_pbs;
  logic [6:0] first_commit;

  assign pending_pbs  = (ctx_state == CTX_PENDING) ? 7'(((frame_end - 15'd1) >> 9) + 15'd1) : 7'd0;
  assign first_commit = (pending_pbs > 7'(LOOKAHEAD)) ? pending_pbs : 7'(LOOKAHEAD);

  always_ff @(posedge clk) begin
    if (state == F_PREP2) begin
      verified <= {1'b0, landed_run};
      commit   <= (first_commit < {1'b0, landed_run}) ? first_commit : {1'b0, landed_run};
    end else begin
      if (probe_sample && probe_row[probe_slot] && open)
        verified <= verified + 7'd1;
      // The promise holds still on the edge that ends the turn, which takes
      // its last PB from this value of commit.
      if (open && !end_now && commit != verified && ((commit - pb) < 7'(LOOKAHEAD) || (commit - pb) >= 7'd64))
        commit <= commit + 7'd1;
    end
  end

  // Only a sliding turn reports growth; the turn table and the parser take it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      grow_valid <= 1'b0;
    else
      grow_valid <= slide && state != F_IDLE && state != F_PREP1 && state != F_PREP2;
  end

  logic [15:0] grow_bytes;
  logic [15:4] grow_limit_high;

  assign grow_bytes = {commit, 9'd0} - 16'd6;
  assign grow_limit = {grow_limit_high, rsm_pkg::LIMIT_LOW};

  always_ff @(posedge clk) begin
    grow_station    <= station;
    grow_limit_high <= grow_bytes[15:4];
    grow_landed     <= verified;
  end

  // ---------------------------------------------------------------- datapath
  always_ff @(posedge clk) begin
    if (cand_pop && !cand_dead) begin
      station    <= cand_station;
      head       <= cand_head;
      landed_run <= cand_landed;
      ctx_state  <= cand_ctx[1:0];
      ctx_offset <= cand_ctx[10:2];
      ctx_length <= cand_ctx[24:11];
      others     <= cand_others;
      slide      <= !cand_others && turn_empty;
    end

    if (state == F_PREP1)
      frame_end <= {6'd0, ctx_offset} + {1'b0, ctx_length} + 15'd6;

    if (state == F_DESC && !ann_hit) begin
      desc_raddr[0] <= desc_word;
      desc_raddr[1] <= desc_word;
    end

    if (look_issue) begin
      desc_raddr[0] <= look_word;
      desc_raddr[1] <= look_word;
    end

    if (state == F_WAIT3 && info_room) begin
      araddr          <= {pb_base, station, slot, first_beat, 4'h0};
      arlen           <= {3'd0, last_beat - first_beat};
      info_last       <= final_now;
      info_pb         <= pb;
      info_first_beat <= first_beat;
      info_last_beat  <= last_beat;
      info_boundary   <= desc_entry[9];
      info_offset     <= desc_entry[8:0];
    end
  end

  assign arsize  = 3'd4;
  assign arburst = 2'b01;

  // ---------------------------------------------------------------- turn record
  logic [15:0] limit_bytes;
  logic [15:0] resync_bytes;
  logic [15:4] turn_limit_high;

  assign limit_bytes  = slide ? {((first_commit < {1'b0, landed_run}) ? first_commit : {1'b0, landed_run}), 9'd0} - 16'd6
                              : {2'd0, chosen_end, 4'd0} + 16'd10;
  assign resync_bytes = {7'd0, resync_beat, 4'd0} + 16'd10;
  assign turn_limit   = {turn_limit_high, rsm_pkg::LIMIT_LOW};

  always_ff @(posedge clk) begin
    if (state == F_PREP2) begin
      turn_station <= station;
      turn_head    <= head;
      turn_landed  <= {1'b0, landed_run};
      turn_state   <= ctx_state;
      turn_offset  <= ctx_offset;
      turn_limit_high <= limit_bytes[15:4];
    end else if (state == F_WAIT3 && resync_short && first_pb) begin
      turn_limit_high <= resync_bytes[15:4];
    end
  end

endmodule
