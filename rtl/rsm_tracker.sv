// ============================================================================
// rsm_tracker.sv  Station windows, verdicts, SACK records and landed bits
// ============================================================================

module rsm_tracker
  import rsm_pkg::*;
#(
  parameter int STATIONS = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   init_done,
  input  logic [11:0]            age_limit,
  input  logic [11:0]            age_now,

  input  logic [3:0]             vreq_valid,
  output logic [3:0]             vreq_ready,
  input  logic [3:0][2:0]        vreq_status,
  input  logic [3:0][5:0]        vreq_station,
  input  logic [3:0][15:0]       vreq_ssn,
  input  logic [3:0][7:0]        vreq_tag,
  input  logic [3:0]             vreq_oldest,
  input  logic [3:0]             vreq_boundary,
  input  logic [3:0][8:0]        vreq_offset,
  output logic [3:0]             vrsp_valid,
  output logic [3:0]             vrsp_accept,

  output logic [63:0]            sack_data,
  output logic                   sack_valid,
  input  logic                   sack_ready,

  output logic                   sack_wen,
  output logic [7:0]             sack_waddr,
  output logic [31:0]            sack_wdata,
  output logic                   sack_ren,
  output logic [7:0]             sack_raddr,
  input  logic [31:0]            sack_rdata,

  output logic [1:0]             desc_wen,
  output logic [3:0]             desc_wmask,
  output logic [8:0]             desc_waddr,
  output logic [31:0]            desc_wdata,
  output logic                   desc_ann_valid,
  output logic                   desc_ann_select,
  output logic [8:0]             desc_ann_word,

  input  logic                   land_valid,
  input  logic [5:0]             land_station,
  // A landing is already known to be in its window, so only its slot is used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]            land_ssn,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   row_probe,
  input  logic [5:0]             row_station,
  output logic [31:0]            row_landed,
  output logic                   row_busy,

  input  logic                   adv_valid,
  output logic                   adv_ready,
  input  logic [5:0]             adv_station,
  input  logic                   age_valid,
  output logic                   age_ready,
  input  logic [5:0]             age_station,

  output logic                   wev_valid,
  input  logic                   wev_ready,
  output logic                   wev_kind,
  output logic [5:0]             wev_station,
  output logic [15:0]            wev_head,

  input  logic                   busy_valid,
  input  logic [5:0]             busy_station,
  input  logic [STATIONS-1:0]    claimed,
  input  logic [1:0]             queue_valid,
  input  logic [1:0][5:0]        queue_station,
  input  logic                   queue_pop,
  input  logic [STATIONS-1:0]    stalled,

  output logic                   verdict_event,
  output logic [2:0]             verdict_code,
  output logic                   landed_event,
  output logic                   discard_event,
  output logic [5:0]             discard_station,
  output logic                   discard_data_event
);

  localparam int LANES         = 4;
  localparam int RECORD_WORDS  = 2 * STATIONS;
  localparam int SACK_STORE    = 3;
  localparam int SACK_CREDITS  = SACK_STORE + 1;
  localparam int EVENT_STORE   = 2;
  localparam int EVENT_CREDITS = EVENT_STORE + 1;
  localparam int RECORD_BITS   = 52;
  localparam int EVENT_BITS    = 23;

  localparam logic [1:0] KIND_VERDICT = 2'd0;
  localparam logic [1:0] KIND_ADVANCE = 2'd1;
  localparam logic [1:0] KIND_AGE     = 2'd2;

  // ==========================================================================
  // Record clearing after reset
  // ==========================================================================

  logic       init_started;
  logic [7:0] init_address;
  logic       init_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_started <= 1'b0;
      init_address <= '0;
      init_done    <= 1'b0;
    end else if (!init_started) begin
      init_started <= 1'b1;
    end else if (!init_done) begin
      init_address <= init_address + 1'b1;
      if (init_address == 8'(RECORD_WORDS - 1)) begin
        init_done <= 1'b1;
      end
    end
  end

  assign init_write = init_started & ~init_done;

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  logic                 p1_valid;
  logic [1:0]           p1_kind;
  logic [5:0]           p1_station;
  logic                 p1_read;
  logic                 p2_valid;
  logic                 p2_record;
  logic [5:0]           p2_station;
  logic                 p3_valid;
  logic                 p3_record;
  logic [5:0]           p3_station;
  logic                 p4_record;
  logic [5:0]           p4_station;

  logic [2:0]           sack_credits;
  logic [1:0]           event_credits;
  logic                 sack_room;
  logic                 event_room;
  logic [LANES-1:0]     opens_window;
  logic [LANES-1:0]     lane_eligible;
  logic [1:0]           round_robin;
  logic                 lane_hit;
  logic [1:0]           lane_choice;
  logic [1:0]           lane_index;
  logic                 grant_open;
  logic                 grant_lane;
  logic                 grant_advance;
  logic                 grant_age;
  logic                 grant;
  logic [1:0]           grant_kind;
  logic [5:0]           grant_station;
  logic                 grant_station_valid;
  logic                 grant_record;
  logic                 grant_reserve;

  assign sack_room  = (sack_credits != 3'd0);
  assign event_room = (event_credits != 2'd0);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_eligible
    assign opens_window[lane]  = vreq_oldest[lane] & (vreq_status[lane] == VERDICT_ACCEPTED);
    assign lane_eligible[lane] = vreq_valid[lane] & sack_room & (event_room | ~opens_window[lane]);
  end

  always_comb begin
    lane_hit    = 1'b0;
    lane_choice = round_robin;
    for (int i = 0; i < LANES; i++) begin
      lane_index = round_robin + 2'(i);
      if (!lane_hit && lane_eligible[lane_index]) begin
        lane_hit    = 1'b1;
        lane_choice = lane_index;
      end
    end
  end

  // The bitmap read of the previous grant holds the read port for a cycle.
  assign grant_open    = init_done & ~p1_valid;
  assign grant_lane    = grant_open & lane_hit;
  assign grant_advance = grant_open & ~lane_hit & adv_valid;
  assign grant_age     = grant_open & ~lane_hit & ~adv_valid & age_valid & event_room;
  assign grant         = grant_lane | grant_advance | grant_age;

  always_comb begin
    if (grant_lane) begin
      grant_kind    = KIND_VERDICT;
      grant_station = vreq_station[lane_choice];
    end else if (grant_advance) begin
      grant_kind    = KIND_ADVANCE;
      grant_station = adv_station;
    end else begin
      grant_kind    = KIND_AGE;
      grant_station = age_station;
    end
  end

  assign grant_station_valid = ({1'b0, grant_station} < 7'(STATIONS));
  assign grant_record        = grant_station_valid;
  assign grant_reserve       = (grant_lane & opens_window[lane_choice]) | grant_age;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_ready
    assign vreq_ready[lane] = grant_lane & (lane_choice == 2'(lane));
  end

  assign adv_ready = grant_advance;
  assign age_ready = grant_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_robin <= '0;
    end else if (grant_lane) begin
      round_robin <= lane_choice + 1'b1;
    end
  end

  // ==========================================================================
  // Forwarding decision
  // ==========================================================================

  // A record whose write-back is not yet complete belongs to a request granted
  // two to four edges earlier. At most two such requests exist, and by the
  // time the new request selects its record their results sit in the history
  // registers, the youngest in history 0.
  logic       youngest_valid;
  logic [5:0] youngest_station;
  logic       second_valid;
  logic [5:0] second_station;
  logic       grant_forward0;
  logic       grant_forward1;
  logic       grant_read;

  always_comb begin
    youngest_valid   = 1'b0;
    youngest_station = p4_station;
    second_valid     = 1'b0;
    second_station   = p4_station;
    if (p2_record) begin
      youngest_valid   = 1'b1;
      youngest_station = p2_station;
      second_valid     = p4_record;
    end else if (p3_record) begin
      youngest_valid   = 1'b1;
      youngest_station = p3_station;
    end else if (p4_record) begin
      youngest_valid   = 1'b1;
    end
  end

  assign grant_forward0 = youngest_valid & (youngest_station == grant_station);
  assign grant_forward1 = ~grant_forward0 & second_valid & (second_station == grant_station);
  assign grant_read     = grant_record & ~grant_forward0 & ~grant_forward1;

  // ==========================================================================
  // Record read port
  // ==========================================================================

  assign sack_ren   = (grant & grant_read) | (p1_valid & p1_read);
  assign sack_raddr = p1_valid ? {1'b0, p1_station, 1'b1} : {1'b0, grant_station, 1'b0};

  // ==========================================================================
  // Pipeline stage 1: request registers
  // ==========================================================================

  logic       p1_record;
  logic       p1_forward0;
  logic       p1_forward1;
  logic       p1_reserve;
  logic [1:0] request_lane;
  logic [15:0] request_ssn;
  logic [7:0] request_tag;
  logic [2:0] request_status;
  logic       request_oldest;
  logic       request_boundary;
  logic [8:0] request_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid    <= 1'b0;
      p1_kind     <= KIND_VERDICT;
      p1_station  <= '0;
      p1_record   <= 1'b0;
      p1_read     <= 1'b0;
      p1_forward0 <= 1'b0;
      p1_forward1 <= 1'b0;
      p1_reserve  <= 1'b0;
    end else begin
      p1_valid <= grant;
      if (grant) begin
        p1_kind     <= grant_kind;
        p1_station  <= grant_station;
        p1_record   <= grant_record;
        p1_read     <= grant_read;
        p1_forward0 <= grant_forward0;
        p1_forward1 <= grant_forward1;
        p1_reserve  <= grant_reserve;
      end
    end
  end

  // Grants are at least two edges apart, so these hold until stage 3 copies them.
  always_ff @(posedge clk) begin
    if (grant_lane) begin
      request_lane     <= lane_choice;
      request_ssn      <= vreq_ssn[lane_choice];
      request_tag      <= vreq_tag[lane_choice];
      request_status   <= vreq_status[lane_choice];
      request_oldest   <= vreq_oldest[lane_choice];
      request_boundary <= vreq_boundary[lane_choice];
      request_offset   <= vreq_offset[lane_choice];
    end
  end

  // ==========================================================================
  // Pipeline stage 2: head word select
  // ==========================================================================

  logic [1:0]  p2_kind;
  logic        p2_forward0;
  logic        p2_forward1;
  logic        p2_reserve;

  logic [28:0] h0_head_word;
  logic [31:0] h0_bitmap;
  logic [28:0] h1_head_word;
  logic [31:0] h1_bitmap;

  logic [28:0] head_word_select;
  logic [15:0] window_offset;
  logic [11:0] stamp_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid    <= 1'b0;
      p2_kind     <= KIND_VERDICT;
      p2_station  <= '0;
      p2_record   <= 1'b0;
      p2_forward0 <= 1'b0;
      p2_forward1 <= 1'b0;
      p2_reserve  <= 1'b0;
    end else begin
      p2_valid    <= p1_valid;
      p2_record   <= p1_valid & p1_record;
      if (p1_valid) begin
        p2_kind     <= p1_kind;
        p2_station  <= p1_station;
        p2_forward0 <= p1_forward0;
        p2_forward1 <= p1_forward1;
        p2_reserve  <= p1_reserve;
      end
    end
  end

  always_comb begin
    if (p2_forward0) begin
      head_word_select = h0_head_word;
    end else if (p2_forward1) begin
      head_word_select = h1_head_word;
    end else begin
      head_word_select = sack_rdata[28:0];
    end
  end

  assign window_offset = request_ssn - head_word_select[15:0];
  assign stamp_age     = age_now - head_word_select[27:16];

  // head slot masks for the discard, one stage early
  logic [31:0] head_bit_select;
  logic [31:0] below_head_select;

  assign head_bit_select   = 32'd1 << head_word_select[4:0];
  assign below_head_select = ~(32'hffff_ffff << head_word_select[4:0]);

  // ==========================================================================
  // Pipeline stage 3: bitmap select and decision
  // ==========================================================================

  logic [1:0]  p3_kind;
  logic        p3_forward0;
  logic        p3_forward1;
  logic        p3_reserve;
  logic [28:0] p3_head_word;
  logic [31:0] p3_head_bit;
  logic [31:0] p3_below_head;
  logic [10:0] p3_head_upper_next;
  logic        p3_in_window;
  logic        p3_behind;
  logic        p3_expired;
  logic [31:0] p3_landed;
  logic        p3_stalled;
  logic        p3_busy;
  logic [1:0]  p3_lane;
  logic [15:0] p3_ssn;
  logic [7:0]  p3_tag;
  logic [2:0]  p3_status;
  logic        p3_oldest;
  logic        p3_boundary;
  logic [8:0]  p3_offset;

  logic [STATIONS-1:0][31:0] landed_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_valid    <= 1'b0;
      p3_kind     <= KIND_VERDICT;
      p3_station  <= '0;
      p3_record   <= 1'b0;
      p3_forward0 <= 1'b0;
      p3_forward1 <= 1'b0;
      p3_reserve  <= 1'b0;
    end else begin
      p3_valid  <= p2_valid;
      p3_record <= p2_record;
      if (p2_valid) begin
        p3_kind     <= p2_kind;
        p3_station  <= p2_station;
        p3_forward0 <= p2_forward0;
        p3_forward1 <= p2_forward1;
        p3_reserve  <= p2_reserve;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      p3_head_word       <= head_word_select;
      p3_head_bit        <= head_bit_select;
      p3_below_head      <= below_head_select;
      p3_head_upper_next <= head_word_select[15:5] + 11'd1;
      p3_in_window       <= (window_offset < 16'd32);
      p3_behind          <= window_offset[15];
      p3_expired         <= (stamp_age > age_limit);
      p3_stalled         <= stalled[p2_station];
      p3_busy            <= busy_valid & (busy_station == p2_station);
      p3_lane            <= request_lane;
      p3_ssn             <= request_ssn;
      p3_tag             <= request_tag;
      p3_status          <= request_status;
      p3_oldest          <= request_oldest;
      p3_boundary        <= request_boundary;
      p3_offset          <= request_offset;
    end
  end

  // record fields
  logic [31:0] bitmap;
  logic [15:0] head;
  logic        active;
  logic [4:0]  slot;
  logic [4:0]  head_slot;
  logic [31:0] slot_bit;
  logic [31:0] head_bit;
  logic        bitmap_empty;

  always_comb begin
    if (p3_forward0) begin
      bitmap = h0_bitmap;
    end else if (p3_forward1) begin
      bitmap = h1_bitmap;
    end else begin
      bitmap = sack_rdata;
    end
  end

  assign head         = p3_head_word[15:0];
  assign active       = p3_head_word[28] & p3_record;
  assign slot         = p3_ssn[4:0];
  assign head_slot    = head[4:0];
  assign slot_bit     = 32'd1 << slot;
  assign head_bit     = p3_head_bit;
  assign bitmap_empty = (bitmap == 32'd0);

  // verdict
  logic       is_verdict;
  logic       is_advance;
  logic       is_age;
  logic [2:0] code;
  logic       opens;
  logic       accepts;

  assign is_verdict = p3_valid & (p3_kind == KIND_VERDICT);
  assign is_advance = p3_valid & (p3_kind == KIND_ADVANCE);
  assign is_age     = p3_valid & (p3_kind == KIND_AGE);

  always_comb begin
    opens = 1'b0;
    if (p3_status != VERDICT_ACCEPTED) begin
      code = p3_status;
    end else if (!p3_record) begin
      code = VERDICT_BAD_STATION;
    end else if (!active) begin
      opens = p3_oldest;
      code  = p3_oldest ? VERDICT_ACCEPTED : VERDICT_NO_WINDOW;
    end else if (p3_in_window) begin
      code = ((bitmap & slot_bit) != 32'd0) ? VERDICT_DUPLICATE : VERDICT_ACCEPTED;
    end else if (p3_behind) begin
      code = VERDICT_DUPLICATE;
    end else begin
      code = VERDICT_AHEAD;
    end
  end

  assign accepts = is_verdict & (code == VERDICT_ACCEPTED);

  // aging decision
  logic        blocked;
  logic        in_flight;
  logic        head_landed;
  logic        hole;
  logic        closes;
  logic        discards;
  logic [31:0] run_start;
  logic [31:0] wrapped;
  logic        wrapped_any;
  logic [31:0] search;
  logic [4:0]  highest;
  logic [15:0] discard_head;

  // A discard waits while the release side works on the station or is about
  // to start on it: a station claimed other than by a queued candidate (a
  // popped candidate and every turn in flight, until the turn retires), and
  // the station whose candidate the fetch section pops on this edge. A queued
  // candidate is marked dead by the discard's announcement (discard_station)
  // before it can be popped.
  // Release keeps busy_valid up until its advance is taken; the two advance
  // terms cover the handshake edge itself.
  logic claim_hit;

  always_comb begin
    claim_hit = (claimed[p3_station]
                 & ~(queue_valid[0] & (queue_station[0] == p3_station))
                 & ~(queue_valid[1] & (queue_station[1] == p3_station)))
              | (queue_pop & queue_valid[0] & (queue_station[0] == p3_station));
  end

  assign blocked = p3_busy
                 | claim_hit
                 | (adv_valid & (adv_station == p3_station))
                 | (p1_valid & (p1_kind == KIND_ADVANCE) & (p1_station == p3_station));

  // The window has a hole exactly when a run of accepted slots starts at a
  // slot other than the head, so the bitmap needs no rotation by the head.
  assign run_start   = bitmap & ~{bitmap[30:0], bitmap[31]};
  assign hole        = ((run_start & ~head_bit) != 32'd0);
  assign head_landed = ((p3_landed & head_bit) != 32'd0);
  assign in_flight   = ((bitmap & ~p3_landed) != 32'd0);

  assign closes   = is_age & active & p3_expired & bitmap_empty & ~blocked;
  assign discards = is_age & active & p3_expired & ~bitmap_empty & ~in_flight & ~blocked
                  & (~head_landed | (p3_stalled & hole));

  // Accepted slots below the head slot lie at the top of the window.
  assign wrapped     = bitmap & p3_below_head;
  assign wrapped_any = (wrapped != 32'd0);
  assign search      = wrapped_any ? wrapped : bitmap;

  always_comb begin
    highest = 5'd0;
    for (int k = 0; k < 32; k++) begin
      if (search[k]) begin
        highest = 5'(k);
      end
    end
  end

  // A wrapped search ends below the head slot, so it never carries out of slot 31.
  assign discard_head[4:0]  = highest + 5'd1;
  assign discard_head[15:5] = (wrapped_any | (highest == 5'd31)) ? p3_head_upper_next : head[15:5];

  // new record
  logic [28:0] next_head_word;
  logic [31:0] next_bitmap;
  logic        changed;
  logic        event_push;
  logic        event_kind;
  logic [15:0] event_head;

  always_comb begin
    next_head_word = p3_head_word;
    next_bitmap    = bitmap;
    if (is_verdict && opens) begin
      next_head_word = {1'b1, age_now, p3_ssn};
      next_bitmap    = slot_bit;
    end else if (accepts) begin
      next_bitmap = bitmap | slot_bit;
      if (bitmap_empty) begin
        next_head_word[27:16] = age_now;
      end
    end else if (is_advance) begin
      next_head_word = {1'b1, age_now, head + 16'd1};
      next_bitmap    = bitmap & ~head_bit;
    end else if (closes) begin
      next_head_word[28] = 1'b0;
    end else if (discards) begin
      next_head_word = {1'b1, age_now, discard_head};
      next_bitmap    = 32'd0;
    end
  end

  assign changed    = accepts | is_advance | closes | discards;
  assign event_push = (is_verdict & opens) | discards;
  assign event_kind = discards ? WINDOW_DISCARDED : WINDOW_OPENED;
  assign event_head = discards ? discard_head : p3_ssn;

  advance_landed: assert property (@(posedge clk)
                   !is_advance || (active && bitmap[head_slot] && landed_bits[p3_station][head_slot]));

  // ==========================================================================
  // Result registers, history and write-back
  // ==========================================================================

  logic [5:0]  write_station;
  logic [28:0] write_head_word;
  logic [31:0] write_bitmap;
  logic        write_head_phase;
  logic        write_bitmap_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p4_record          <= 1'b0;
      p4_station         <= '0;
      write_head_phase   <= 1'b0;
      write_bitmap_phase <= 1'b0;
    end else begin
      p4_record          <= p3_record;
      write_head_phase   <= p3_record & changed;
      write_bitmap_phase <= write_head_phase;
      if (p3_valid) begin
        p4_station <= p3_station;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p3_record) begin
      h0_head_word <= next_head_word;
      h0_bitmap    <= next_bitmap;
      h1_head_word <= h0_head_word;
      h1_bitmap    <= h0_bitmap;
    end
    if (p3_record && changed) begin
      write_station   <= p3_station;
      write_head_word <= next_head_word;
      write_bitmap    <= next_bitmap;
    end
  end

  // Head word at the first edge after the result, bitmap at the second.
  assign sack_wen   = init_write | write_head_phase | write_bitmap_phase;
  assign sack_waddr = init_write ? init_address : {1'b0, write_station, write_bitmap_phase};
  assign sack_wdata = init_write ? 32'd0
                    : write_bitmap_phase ? write_bitmap
                    : {3'd0, write_head_word};

  // ==========================================================================
  // Landed bits
  // ==========================================================================

  logic [STATIONS-1:0] land_row;
  logic [31:0]         land_column;
  logic [STATIONS-1:0] clear_row;
  logic [31:0]         clear_column;

  assign land_column  = 32'd1 << land_ssn[4:0];
  assign clear_column = discards ? 32'hffff_ffff : head_bit;

  for (genvar station = 0; station < STATIONS; station++) begin : g_landed
    assign land_row[station]  = land_valid & (land_station == 6'(station));
    assign clear_row[station] = (is_advance | discards) & (p3_station == 6'(station));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        landed_bits[station] <= '0;
      end else if (land_row[station] | clear_row[station]) begin
        landed_bits[station] <= (landed_bits[station] & ~(clear_row[station] ? clear_column : 32'd0))
                              | (land_row[station] ? land_column : 32'd0);
      end
    end
  end

  landing_once: assert property (@(posedge clk)
                   !land_valid || (({1'b0, land_station} < 7'(STATIONS))
                                   && !landed_bits[land_station][land_ssn[4:0]]));

  // ==========================================================================
  // Landed row port
  // ==========================================================================

  // Only an age request needs its landed row. It reads the row in stage 1, or
  // in stage 2 when the release probes in its stage 1 cycle. The release never
  // probes in two consecutive cycles, so a probe always gets the port. A stage
  // 1 read takes in the landing and the clearing of its own edge, so it holds
  // exactly what a stage 2 read would see. row_busy tells the release one edge
  // ahead that the port is taken unless it probes.
  logic        grant_row;
  logic        p1_row;
  logic        p2_row;
  logic        row_early;
  logic [5:0]  port_station;
  logic [31:0] port_row;
  logic        early_land;
  logic        early_clear;
  logic [31:0] early_row;

  assign grant_row = grant & grant_record & (grant_kind == KIND_AGE);
  assign row_early = p1_row & ~row_probe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_row   <= 1'b0;
      p2_row   <= 1'b0;
      row_busy <= 1'b0;
    end else begin
      p1_row   <= grant_row;
      p2_row   <= p1_row & row_probe;
      row_busy <= grant_row | (p1_row & row_probe);
    end
  end

  always_comb begin
    if (p2_row) begin
      port_station = p2_station;
    end else if (row_early) begin
      port_station = p1_station;
    end else begin
      port_station = row_station;
    end
  end

  assign port_row = landed_bits[port_station];

  // stage 1 read with this edge's updates
  assign early_land  = land_valid & (land_station == p1_station);
  assign early_clear = (is_advance | discards) & (p3_station == p1_station);
  assign early_row   = (port_row & ~(early_clear ? clear_column : 32'd0))
                     | (early_land ? land_column : 32'd0);

  always_ff @(posedge clk) begin
    if (row_early | p2_row) begin
      p3_landed <= p2_row ? port_row : early_row;
    end
    row_landed <= port_row;
  end

  early_row_exact: assert property (@(posedge clk)
                   !(p2_valid && p2_record && (p2_kind == KIND_AGE) && !p2_row)
                   || (p3_landed == landed_bits[p2_station]));
  probe_not_refused: assert property (@(posedge clk) !(row_probe && p2_row));
  busy_announced: assert property (@(posedge clk) row_busy == (p1_row | p2_row));

  // ==========================================================================
  // Lane responses and events
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vrsp_valid         <= '0;
      vrsp_accept        <= '0;
      verdict_event      <= 1'b0;
      verdict_code       <= VERDICT_ACCEPTED;
      landed_event       <= 1'b0;
      discard_event      <= 1'b0;
      discard_station    <= '0;
      discard_data_event <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        vrsp_valid[lane]  <= is_verdict & (p3_lane == 2'(lane));
        vrsp_accept[lane] <= accepts & (p3_lane == 2'(lane));
      end
      verdict_event      <= is_verdict;
      verdict_code       <= code;
      landed_event       <= land_valid;
      discard_event      <= closes | discards;
      discard_station    <= p3_station;
      discard_data_event <= discards;
    end
  end

  // ==========================================================================
  // Descriptor write, announced one cycle ahead
  // ==========================================================================

  logic [15:0] announce_entry;
  logic        announce_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_ann_valid <= 1'b0;
      desc_wen       <= '0;
    end else begin
      desc_ann_valid <= accepts;
      desc_wen       <= {desc_ann_valid & desc_ann_select, desc_ann_valid & ~desc_ann_select};
    end
  end

  always_ff @(posedge clk) begin
    if (accepts) begin
      desc_ann_select <= p3_station[5];
      desc_ann_word   <= {p3_station[4:0], slot[4:1]};
      announce_entry  <= {6'd0, p3_boundary, p3_offset};
      announce_high   <= slot[0];
    end
    if (desc_ann_valid) begin
      desc_waddr <= desc_ann_word;
      desc_wmask <= announce_high ? 4'b1100 : 4'b0011;
      desc_wdata <= {announce_entry, announce_entry};
    end
  end

  // ==========================================================================
  // SACK records and window events
  // ==========================================================================

  logic [RECORD_BITS-1:0] record;
  logic                   active_after;
  logic [51:0]            sack_record;
  logic [EVENT_BITS-1:0]  event_data;

  // Built from the verdict alone, so the discard arithmetic stays off this path.
  assign active_after = opens | active;
  assign record = {active_after, code, p3_tag, p3_lane, p3_station,
                   active_after ? (opens ? p3_ssn : head) : 16'd0, p3_ssn};

  rsm_tracker_queue #(
    .WIDTH (RECORD_BITS),
    .DEPTH (SACK_STORE)
  ) u_sack_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (is_verdict),
    .push_data (record),
    .out_valid (sack_valid),
    .out_ready (sack_ready),
    .out_data  (sack_record)
  );

  assign sack_data = {12'd0, sack_record};

  rsm_tracker_queue #(
    .WIDTH (EVENT_BITS),
    .DEPTH (EVENT_STORE)
  ) u_event_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (event_push),
    .push_data ({event_kind, p3_station, event_head}),
    .out_valid (wev_valid),
    .out_ready (wev_ready),
    .out_data  (event_data)
  );

  assign wev_kind    = event_data[22];
  assign wev_station = event_data[21:16];
  assign wev_head    = event_data[15:0];

  // credits for the two queues
  logic sack_taken;
  logic event_taken;
  logic event_returned;

  assign sack_taken     = sack_valid & sack_ready;
  assign event_taken    = wev_valid & wev_ready;
  assign event_returned = p3_valid & p3_reserve & ~event_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sack_credits  <= 3'(SACK_CREDITS);
      event_credits <= 2'(EVENT_CREDITS);
    end else begin
      sack_credits  <= sack_credits - {2'd0, grant_lane} + {2'd0, sack_taken};
      event_credits <= event_credits - {1'd0, grant & grant_reserve}
                     + {1'd0, event_taken} + {1'd0, event_returned};
    end
  end

endmodule
