// ============================================================================
// release_marks.sv  Release marks differ only while the station is busy
// ============================================================================

module release_marks #(
  parameter int STATIONS = 48
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                enable,
  input  logic [11:0]         pb_base,
  input  logic [13:0]         max_msdu,
  input  logic [31:0]         row_landed,
  input  logic                row_busy,
  input  logic                wev_valid,
  input  logic                wev_kind,
  input  logic [5:0]          wev_station,
  input  logic [15:0]         wev_head,
  input  logic                adv_ready,
  input  logic                drop_valid,
  input  logic [5:0]          drop_station,
  input  logic                desc_ann_valid,
  input  logic                desc_ann_select,
  input  logic [8:0]          desc_ann_word,
  input  logic [1:0][31:0]    desc_rdata,
  input  logic [31:0]         ctx_rdata,
  input  logic                arready,
  input  logic [127:0]        rdata,
  input  logic [1:0]          rresp,
  input  logic                rlast,
  input  logic                rvalid,
  input  logic                msdu_tready
);

  logic                adv_valid;
  logic                busy_valid;
  logic [5:0]          busy_station;
  logic [STATIONS-1:0] stalled;
  logic [STATIONS-1:0] stalled_mutant;

  // Every input of the unit is free, so the checks hold next to any tracker and memory.
  rsm_release_shadow #(
    .STATIONS (STATIONS)
  ) u_release (
    .clk               (clk),
    .rst_n             (rst_n),
    .init_done         (),
    .enable            (enable),
    .pb_base           (pb_base),
    .max_msdu          (max_msdu),
    .row_probe         (),
    .row_station       (),
    .row_landed        (row_landed),
    .row_busy          (row_busy),
    .wev_valid         (wev_valid),
    .wev_ready         (),
    .wev_kind          (wev_kind),
    .wev_station       (wev_station),
    .wev_head          (wev_head),
    .adv_valid         (adv_valid),
    .adv_ready         (adv_ready),
    .adv_station       (),
    .busy_valid        (busy_valid),
    .busy_station      (busy_station),
    .claimed           (),
    .queue_valid       (),
    .queue_station     (),
    .queue_pop         (),
    .drop_valid        (drop_valid),
    .drop_station      (drop_station),
    .stalled           (stalled),
    .stalled_mutant    (stalled_mutant),
    .desc_ann_valid    (desc_ann_valid),
    .desc_ann_select   (desc_ann_select),
    .desc_ann_word     (desc_ann_word),
    .desc_ren          (),
    .desc_raddr        (),
    .desc_rdata        (desc_rdata),
    .ctx_wen           (),
    .ctx_waddr         (),
    .ctx_wdata         (),
    .ctx_ren           (),
    .ctx_raddr         (),
    .ctx_rdata         (ctx_rdata),
    .araddr            (),
    .arlen             (),
    .arsize            (),
    .arburst           (),
    .arvalid           (),
    .arready           (arready),
    .rdata             (rdata),
    .rresp             (rresp),
    .rlast             (rlast),
    .rvalid            (rvalid),
    .rready            (),
    .msdu_tdata        (),
    .msdu_tkeep        (),
    .msdu_tlast        (),
    .msdu_tuser        (),
    .msdu_tvalid       (),
    .msdu_tready       (msdu_tready),
    .msdu_event        (),
    .icv_error_event   (),
    .frame_error_event (),
    .read_error_event  ()
  );

  // ---------------------------------------------------------------- invariants
  // The two marks differ only in the first settling cycle of the turn at the head of the advance
  // queue, one cycle after the unmutated mark is written, and the unit reports that station busy
  // in that cycle. The other checks make this inductive: the advance queue follows the turn
  // table, the settling head stays in place, and every station with a turn in flight is claimed,
  // so neither a new turn nor a window event clears its mark.
  localparam logic [3:0] LAST_SETTLE = 4'd7;

  localparam logic [1:0] CTX_RESYNC = 2'd0;

  // fetch state codes
  localparam logic [3:0] F_PREP1  = 4'd1;
  localparam logic [3:0] F_LOOK   = 4'd2;
  localparam logic [3:0] F_EXTEND = 4'd5;
  localparam logic [3:0] F_PREP2  = 4'd6;
  localparam logic [3:0] F_NEXT   = 4'd7;
  localparam logic [3:0] F_WAIT3  = 4'd11;
  localparam logic [3:0] F_ADDR   = 4'd12;

  // advance queue entries, oldest first
  logic [1:0] entry_slot [4];
  logic       entry_live [4];
  logic [2:0] ends_before [5];
  logic [2:0] entry_turn [4];
  logic [5:0] head_station;

  // turn table entries, oldest first
  logic [2:0] occupancy;
  logic [2:0] parsed;
  logic [1:0] turn_slot [4];
  logic       turn_live [4];

  // fetch turn not yet in the turn table
  logic [3:0] fetch_state;
  logic       unpushed;
  logic       holding;

  always_comb begin
    ends_before[0] = 3'd0;
    for (int k = 0; k < 4; k++) begin
      entry_slot[k]    = u_release.aq_rptr + 2'(k);
      entry_live[k]    = 3'(k) < u_release.aq_used;
      entry_turn[k]    = u_release.tt_rptr + ends_before[k];
      ends_before[k+1] = ends_before[k] + {2'd0, entry_live[k] && u_release.aq_end[entry_slot[k]]};
    end
    head_station = u_release.aq_station[u_release.aq_rptr];

    occupancy = u_release.tt_wptr - u_release.tt_rptr;
    parsed    = u_release.tt_pptr - u_release.tt_rptr;
    for (int j = 0; j < 4; j++) begin
      turn_slot[j] = u_release.tt_rptr[1:0] + 2'(j);
      turn_live[j] = 3'(j) < occupancy;
    end

    fetch_state = 4'(u_release.u_fetch.state);
    unpushed    = (fetch_state >= F_PREP1 && fetch_state <= F_PREP2)
                  || (u_release.u_fetch.resync_short && fetch_state >= F_NEXT && fetch_state <= F_WAIT3);
    holding     = unpushed || u_release.u_fetch.turn_push;
  end

  // marks and settling
  always_comb begin
    queue_used:        assert (u_release.aq_used <= 3'd4);
    queue_pointers:    assert (u_release.aq_wptr == u_release.aq_rptr + u_release.aq_used[1:0]);
    settle_range:      assert (u_release.settle <= LAST_SETTLE);
    settling_head:     assert (!u_release.settling || (u_release.head_end && !adv_valid));
    settling_mark:     assert (!u_release.settling
                               || stalled[head_station] == u_release.aq_stalled[u_release.aq_rptr]);
    first_settle_busy: assert (!(u_release.settling && u_release.settle == LAST_SETTLE)
                               || (busy_valid && busy_station == head_station));
  end

  for (genvar s = 0; s < STATIONS; s++) begin : mark
    always_comb begin
      first_settle: assert (stalled_mutant[s] == stalled[s]
                            || (u_release.settling && u_release.settle == LAST_SETTLE && head_station == 6'(s)));
      busy:         assert (stalled_mutant[s] == stalled[s] || (busy_valid && busy_station == 6'(s)));
    end
  end

  // advances against turns
  always_comb begin
    turn_occupancy: assert (occupancy <= 3'd4);
    turn_parsed:    assert (parsed <= occupancy);
    turn_ends:      assert (ends_before[4] + {2'd0, u_release.u_parse.fin_pending} == parsed);
    finish_station: assert (!u_release.u_parse.fin_pending
                            || u_release.u_parse.f_station == u_release.tt_station[2'(u_release.tt_pptr - 3'd1)]);
    parse_station:  assert (!u_release.u_parse.t_valid
                            || (u_release.tt_pptr != u_release.tt_wptr
                                && u_release.u_parse.t_station == u_release.tt_station[u_release.tt_pptr[1:0]]));
  end

  for (genvar k = 0; k < 4; k++) begin : entry
    always_comb begin
      station: assert (!entry_live[k]
                       || u_release.aq_station[entry_slot[k]] == u_release.tt_station[entry_turn[k][1:0]]);
      parsing: assert (!entry_live[k] || ends_before[k] != ends_before[4]
                       || u_release.u_parse.fin_pending || u_release.u_parse.t_valid);
    end
  end

  // fetch turn record
  always_comb begin
    fetch_state_code: assert (fetch_state <= F_ADDR);
    fetch_room:       assert (occupancy + {2'd0, holding} <= 3'd4);
    push_state:       assert (!u_release.u_fetch.turn_push
                              || (fetch_state == F_NEXT && !u_release.u_fetch.resync_short)
                              || (fetch_state == F_ADDR && u_release.u_fetch.resync_short));
    push_station:     assert (fetch_state < F_NEXT || u_release.u_fetch.turn_station == u_release.u_fetch.station);
    short_fixed:      assert (!u_release.u_fetch.others || !u_release.u_fetch.slide);
    extend_clear:     assert (!(fetch_state >= F_LOOK && fetch_state <= F_EXTEND) || !u_release.u_fetch.extend_q);
    extend_reason:    assert (fetch_state <= F_PREP1
                              || ((!u_release.u_fetch.extend_q || u_release.u_fetch.extend_ok)
                                  && (!u_release.u_fetch.extend_ok || u_release.u_fetch.look_taken
                                      || u_release.u_fetch.ctx_state != CTX_RESYNC)));
    short_one_pb:     assert (!(u_release.u_fetch.resync_short && fetch_state >= F_NEXT && fetch_state <= F_WAIT3)
                              || (u_release.u_fetch.pb == 7'd0 && u_release.u_fetch.ending
                                  && u_release.u_fetch.final_pb == 7'd0));
    short_last:       assert (!(u_release.u_fetch.resync_short && fetch_state == F_ADDR)
                              || (u_release.u_fetch.pb == 7'd0 && u_release.u_fetch.info_last));
  end

  // claims
  always_comb begin
    holding_claimed:     assert (!holding || u_release.claimed[u_release.u_fetch.station]);
    candidates_distinct: assert (!u_release.u_sched.q_valid[0] || !u_release.u_sched.q_valid[1]
                                 || u_release.u_sched.q_station[0] != u_release.u_sched.q_station[1]);
  end

  for (genvar j = 0; j < 4; j++) begin : turn
    always_comb begin
      claimed: assert (!turn_live[j] || u_release.claimed[u_release.tt_station[turn_slot[j]]]);
      fetch:   assert (!turn_live[j] || !holding || u_release.tt_station[turn_slot[j]] != u_release.u_fetch.station);
    end
    for (genvar i = 0; i < 2; i++) begin : candidate
      always_comb
        distinct: assert (!turn_live[j] || !u_release.u_sched.q_valid[i]
                          || u_release.tt_station[turn_slot[j]] != u_release.u_sched.q_station[i]);
    end
    for (genvar m = j + 1; m < 4; m++) begin : other
      always_comb
        distinct: assert (!turn_live[m] || u_release.tt_station[turn_slot[j]] != u_release.tt_station[turn_slot[m]]);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : candidate
    always_comb begin
      claimed: assert (!u_release.u_sched.q_valid[i] || u_release.claimed[u_release.u_sched.q_station[i]]);
      fetch:   assert (!u_release.u_sched.q_valid[i] || !holding
                       || u_release.u_sched.q_station[i] != u_release.u_fetch.station);
    end
  end

  // station range
  always_comb begin
    scan_range:    assert (u_release.u_sched.scan < 6'(STATIONS));
    stage1_range:  assert (u_release.u_sched.s1_station < 6'(STATIONS));
    stage2_range:  assert (u_release.u_sched.s2_station < 6'(STATIONS));
    stage3_range:  assert (u_release.u_sched.s3_station < 6'(STATIONS));
    holding_range: assert (!holding || u_release.u_fetch.station < 6'(STATIONS));
  end

  for (genvar i = 0; i < 2; i++) begin : candidate_range
    always_comb
      station: assert (!u_release.u_sched.q_valid[i] || u_release.u_sched.q_station[i] < 6'(STATIONS));
  end

  for (genvar j = 0; j < 4; j++) begin : turn_range
    always_comb
      station: assert (!turn_live[j] || u_release.tt_station[turn_slot[j]] < 6'(STATIONS));
  end

endmodule
