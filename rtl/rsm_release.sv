// ============================================================================
// rsm_release.sv  Release unit: window read-out, delineation, MSDU stream
// ============================================================================

module rsm_release #(
  parameter int STATIONS = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   init_done,
  input  logic                   enable,
  input  logic [11:0]            pb_base,
  input  logic [13:0]            max_msdu,

  output logic                   row_probe,
  output logic [5:0]             row_station,
  input  logic [31:0]            row_landed,
  input  logic                   row_busy,

  // Both window event kinds resynchronise alike, and only the slot bits of
  // the head are kept, so the kind and the upper head bits are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   wev_valid,
  output logic                   wev_ready,
  input  logic                   wev_kind,
  input  logic [5:0]             wev_station,
  input  logic [15:0]            wev_head,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                   adv_valid,
  input  logic                   adv_ready,
  output logic [5:0]             adv_station,

  output logic                   busy_valid,
  output logic [5:0]             busy_station,
  output logic [STATIONS-1:0]    claimed,
  output logic [1:0]             queue_valid,
  output logic [1:0][5:0]        queue_station,
  output logic                   queue_pop,
  input  logic                   drop_valid,
  input  logic [5:0]             drop_station,
  output logic [STATIONS-1:0]    stalled,

  input  logic                   desc_ann_valid,
  input  logic                   desc_ann_select,
  input  logic [8:0]             desc_ann_word,
  output logic [1:0]             desc_ren,
  output logic [1:0][8:0]        desc_raddr,
  input  logic [1:0][31:0]       desc_rdata,

  output logic                   ctx_wen,
  output logic [7:0]             ctx_waddr,
  output logic [31:0]            ctx_wdata,
  output logic                   ctx_ren,
  output logic [7:0]             ctx_raddr,
  input  logic [31:0]            ctx_rdata,

  output logic [31:0]            araddr,
  output logic [7:0]             arlen,
  output logic [2:0]             arsize,
  output logic [1:0]             arburst,
  output logic                   arvalid,
  input  logic                   arready,
  input  logic [127:0]           rdata,
  input  logic [1:0]             rresp,
  // Burst lengths come from the read records, so rlast is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   rvalid,
  output logic                   rready,

  output logic [127:0]           msdu_tdata,
  output logic [15:0]            msdu_tkeep,
  output logic                   msdu_tlast,
  output logic [6:0]             msdu_tuser,
  output logic                   msdu_tvalid,
  input  logic                   msdu_tready,

  output logic                   msdu_event,
  output logic                   icv_error_event,
  output logic                   frame_error_event,
  output logic                   read_error_event
);

  // Cycles a retired station stays out of the scan after its last advance,
  // to cover the tracker clearing the landed bit of the old head slot.
  localparam int SETTLE = 8;

  // ---------------------------------------------------------------- context clear after reset
  logic [5:0] init_station;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done    <= 1'b0;
      init_station <= '0;
    end else if (!init_done) begin
      init_station <= init_station + 6'd1;
      if (init_station == 6'(STATIONS - 1))
        init_done <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- unit wiring
  logic                cand_valid;
  logic                cand_dead;
  logic                cand_ready;
  logic [5:0]          cand_station;
  logic [4:0]          cand_head;
  logic [5:0]          cand_landed;
  logic [24:0]         cand_ctx;
  logic                cand_others;
  logic                cand_pop;

  logic                upd_valid;
  logic [5:0]          upd_station;
  logic [4:0]          upd_head;
  logic [4:0]          upd_need;
  logic                unclaim_valid;
  logic [5:0]          unclaim_station;
  logic                kill_valid;

  logic                ctx_load;
  logic [7:0]          ctx_load_addr;
  logic [31:0]         ctx_load_data;

  logic                turn_full;
  logic                turn_push;
  logic [5:0]          turn_station;
  logic [4:0]          turn_head;
  logic [6:0]          turn_landed;
  logic [1:0]          turn_state;
  logic [8:0]          turn_offset;
  logic [15:0]         turn_limit;
  logic                turn_done;

  logic                probe_valid;
  logic                probe_next;
  logic [5:0]          probe_station;
  logic [31:0]         probe_row;
  logic                stop_valid;
  logic [5:0]          stop_station;
  logic                grow_valid;
  logic [5:0]          grow_station;
  logic [15:0]         grow_limit;
  logic [6:0]          grow_landed;

  logic                info_room;
  logic                info_push;
  logic                info_last;
  logic [6:0]          info_pb;
  logic [4:0]          info_first_beat;
  logic [4:0]          info_last_beat;
  logic                info_boundary;
  logic [8:0]          info_offset;

  logic                beat_push;
  logic [127:0]        beat_data;
  logic                beat_error;
  logic                beat_room;
  logic                cmd_push;
  logic [3:0]          cmd_lane;
  logic                cmd_share;
  logic [15:0]         cmd_header;
  logic [5:0]          cmd_station;
  logic                cmd_error;
  logic                cmd_room;

  logic                adv_push;
  logic [5:0]          adv_push_station;
  logic [5:0]          adv_count;
  logic                adv_end;
  logic                adv_stalled;
  logic                adv_room;

  logic                fin_valid;
  logic [5:0]          fin_station;
  logic [4:0]          fin_head;
  logic [4:0]          fin_need;
  logic [24:0]         fin_ctx;

  logic                go;
  logic                r1_valid;
  logic [127:0]        r1_data;
  logic [15:0]         r1_mask;
  logic [3:0]          r1_zeros;
  logic                r1_first;
  logic                r1_last;
  logic [4:0]          r1_keep;
  logic                r1_msdu_last;
  logic [5:0]          r1_station;
  logic                r1_error;
  logic [15:0]         r1_header;
  logic                r2_valid;
  logic [127:0]        r2_data;
  logic                r2_last;
  logic [4:0]          r2_keep;
  logic                r2_msdu_last;
  logic [5:0]          r2_station;
  logic                r2_error;
  logic                r2_icv_bad;

  // ---------------------------------------------------------------- window events
  logic        ev_valid;
  logic [5:0]  ev_station;
  logic [4:0]  ev_head;
  logic        ev_apply;
  logic        ev_claimed;

  assign ev_claimed = claimed[ev_station];
  assign ev_apply   = ev_valid && init_done && !ev_claimed && !fin_valid;
  assign kill_valid = ev_valid && ev_claimed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid  <= 1'b0;
      wev_ready <= 1'b0;
    end else begin
      if (wev_valid && wev_ready)
        ev_valid <= 1'b1;
      else if (ev_apply)
        ev_valid <= 1'b0;
      wev_ready <= init_done && !(ev_valid && !ev_apply) && !(wev_valid && wev_ready);
    end
  end

  // Both event kinds put the station back to resynchronisation at the new head.
  always_ff @(posedge clk) begin
    if (wev_valid && wev_ready) begin
      ev_station <= wev_station;
      ev_head    <= wev_head[4:0];
    end
  end

  // ---------------------------------------------------------------- summary and context writes
  always_comb begin
    upd_valid   = fin_valid || ev_apply;
    upd_station = fin_valid ? fin_station : ev_station;
    upd_head    = fin_valid ? fin_head : ev_head;
    upd_need    = fin_valid ? fin_need : 5'd0;

    ctx_load      = !init_done || fin_valid || ev_apply;
    ctx_load_addr = !init_done ? {2'b00, init_station}
                  : fin_valid  ? {2'b00, fin_station}
                  :              {2'b00, ev_station};
    ctx_load_data = (init_done && fin_valid) ? {7'd0, fin_ctx} : 32'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_wen   <= 1'b0;
      ctx_waddr <= '0;
      ctx_wdata <= '0;
    end else begin
      ctx_wen <= ctx_load;
      if (ctx_load) begin
        ctx_waddr <= ctx_load_addr;
        ctx_wdata <= ctx_load_data;
      end
    end
  end

  // ---------------------------------------------------------------- turn table
  logic [5:0]  tt_station [4];
  logic [4:0]  tt_head    [4];
  logic [6:0]  tt_landed  [4];
  logic [1:0]  tt_state   [4];
  logic [8:0]  tt_offset  [4];
  logic [15:4] tt_limit   [4];
  logic [2:0]  tt_wptr;
  logic [1:0]  tt_last;
  logic [2:0]  tt_pptr;
  logic [2:0]  tt_rptr;
  logic [2:0]  tt_pnext;
  logic        retire;

  assign tt_pnext  = tt_pptr + 3'd1;
  assign tt_last   = tt_wptr[1:0] - 2'd1;
  assign turn_full = (tt_wptr - tt_rptr) == 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tt_wptr <= '0;
      tt_pptr <= '0;
      tt_rptr <= '0;
    end else begin
      if (turn_push)
        tt_wptr <= tt_wptr + 3'd1;
      if (turn_done)
        tt_pptr <= tt_pnext;
      if (retire)
        tt_rptr <= tt_rptr + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (turn_push) begin
      tt_station[tt_wptr[1:0]] <= turn_station;
      tt_head[tt_wptr[1:0]]    <= turn_head;
      tt_landed[tt_wptr[1:0]]  <= turn_landed;
      tt_state[tt_wptr[1:0]]   <= turn_state;
      tt_offset[tt_wptr[1:0]]  <= turn_offset;
      tt_limit[tt_wptr[1:0]]   <= turn_limit[15:4];
    end

    // A sliding turn is always the newest entry; its limits grow in place.
    if (grow_valid) begin
      tt_limit[tt_last]  <= grow_limit[15:4];
      tt_landed[tt_last] <= grow_landed;
    end
  end

  // ---------------------------------------------------------------- advances and turn retirement
  logic [5:0] aq_station [4];
  logic [5:0] aq_count   [4];
  logic       aq_end     [4];
  logic       aq_stalled [4];
  logic [1:0] aq_wptr;
  logic [1:0] aq_rptr;
  logic [2:0] aq_used;
  logic       aq_pop;
  logic       aq_valid;
  logic       aq_take;
  logic       out_free;
  logic [3:0] settle;
  logic       settling;
  logic       head_end;

  assign adv_room = (aq_used < 3'd4);
  assign aq_valid = (aq_used != 3'd0);
  assign out_free = !adv_valid || adv_ready;
  assign aq_take  = aq_valid && out_free && aq_count[aq_rptr] != 6'd0;
  assign head_end = aq_valid && aq_end[aq_rptr] && aq_count[aq_rptr] == 6'd0;
  assign retire   = settling && settle == 4'd0;
  assign aq_pop   = (aq_take && aq_count[aq_rptr] == 6'd1 && !aq_end[aq_rptr]) || retire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aq_wptr     <= '0;
      aq_rptr     <= '0;
      aq_used     <= '0;
      adv_valid   <= 1'b0;
      adv_station <= '0;
      settling    <= 1'b0;
      settle      <= '0;
      stalled     <= '0;
    end else begin
      if (adv_push)
        aq_wptr <= aq_wptr + 2'd1;
      if (aq_pop)
        aq_rptr <= aq_rptr + 2'd1;
      aq_used <= aq_used + {2'd0, adv_push} - {2'd0, aq_pop};

      if (out_free) begin
        adv_valid <= aq_take;
        if (aq_take)
          adv_station <= aq_station[aq_rptr];
      end

      // The stalled flag is raised only after the turn's last advance has
      // been taken, so an aging discard never races a pending advance.
      if (!settling && head_end && !adv_valid) begin
        settling <= 1'b1;
        settle   <= 4'(SETTLE - 1);
      end else if (settling && settle != 4'd0) begin
        settle <= settle - 4'd1;
      end else if (retire) begin
        settling <= 1'b0;
      end

      for (int s = 0; s < STATIONS; s++) begin
        if (cand_pop && !cand_dead && cand_station == 6'(s))
          stalled[s] <= 1'b0;
        else if (ev_apply && ev_station == 6'(s))
          stalled[s] <= 1'b0;
        else if (!settling && head_end && !adv_valid && aq_station[aq_rptr] == 6'(s))
          stalled[s] <= aq_stalled[aq_rptr];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (adv_push) begin
      aq_station[aq_wptr] <= adv_push_station;
      aq_count[aq_wptr]   <= adv_count;
      aq_end[aq_wptr]     <= adv_end;
      aq_stalled[aq_wptr] <= adv_stalled;
    end
    if (aq_take)
      aq_count[aq_rptr] <= aq_count[aq_rptr] - 6'd1;
  end

  assign queue_pop       = cand_pop;
  assign unclaim_valid   = retire;
  assign unclaim_station = tt_station[tt_rptr[1:0]];

  // ---------------------------------------------------------------- busy station
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_valid   <= 1'b0;
      busy_station <= '0;
    end else begin
      busy_valid   <= (tt_wptr != tt_rptr);
      busy_station <= tt_station[tt_rptr[1:0]];
    end
  end

  // ---------------------------------------------------------------- units
  rsm_release_sched #(
    .STATIONS (STATIONS)
  ) u_sched (
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (init_done),
    .row_probe       (row_probe),
    .row_station     (row_station),
    .row_landed      (row_landed),
    .row_busy        (row_busy),
    .upd_valid       (upd_valid),
    .upd_station     (upd_station),
    .upd_head        (upd_head),
    .upd_need        (upd_need),
    .unclaim_valid   (unclaim_valid),
    .unclaim_station (unclaim_station),
    .kill_valid      (kill_valid),
    .kill_station    (ev_station),
    .claimed         (claimed),
    .queue_valid     (queue_valid),
    .queue_station   (queue_station),
    .drop_valid      (drop_valid),
    .drop_station    (drop_station),
    .probe_valid     (probe_valid),
    .probe_next      (probe_next),
    .probe_station   (probe_station),
    .probe_row       (probe_row),
    .ctx_ren         (ctx_ren),
    .ctx_raddr       (ctx_raddr),
    .ctx_rdata       (ctx_rdata),
    .ctx_wload       (ctx_load),
    .ctx_wload_addr  (ctx_load_addr),
    .ctx_wload_data  (ctx_load_data),
    .cand_valid      (cand_valid),
    .cand_dead       (cand_dead),
    .cand_ready      (cand_ready),
    .cand_station    (cand_station),
    .cand_head       (cand_head),
    .cand_landed     (cand_landed),
    .cand_ctx        (cand_ctx),
    .cand_others     (cand_others),
    .cand_pop        (cand_pop)
  );

  rsm_release_fetch #(
    .SETTLE (SETTLE)
  ) u_fetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (enable && init_done),
    .pb_base         (pb_base),
    .max_msdu        (max_msdu),
    .cand_valid      (cand_valid),
    .cand_dead       (cand_dead),
    .cand_ready      (cand_ready),
    .cand_station    (cand_station),
    .cand_head       (cand_head),
    .cand_landed     (cand_landed),
    .cand_ctx        (cand_ctx),
    .cand_others     (cand_others),
    .cand_pop        (cand_pop),
    .turn_full       (turn_full),
    .turn_empty      (tt_wptr == tt_rptr),
    .turn_push       (turn_push),
    .turn_station    (turn_station),
    .turn_head       (turn_head),
    .turn_landed     (turn_landed),
    .turn_state      (turn_state),
    .turn_offset     (turn_offset),
    .turn_limit      (turn_limit),
    .probe_valid     (probe_valid),
    .probe_next      (probe_next),
    .probe_station   (probe_station),
    .probe_row       (probe_row),
    .adv_taken       (adv_valid && adv_ready),
    .adv_taken_station (adv_station),
    .stop_valid      (stop_valid),
    .stop_station    (stop_station),
    .grow_valid      (grow_valid),
    .grow_station    (grow_station),
    .grow_limit      (grow_limit),
    .grow_landed     (grow_landed),
    .desc_ann_valid  (desc_ann_valid),
    .desc_ann_select (desc_ann_select),
    .desc_ann_word   (desc_ann_word),
    .desc_ren        (desc_ren),
    .desc_raddr      (desc_raddr),
    .desc_rdata      (desc_rdata),
    .araddr          (araddr),
    .arlen           (arlen),
    .arsize          (arsize),
    .arburst         (arburst),
    .arvalid         (arvalid),
    .arready         (arready),
    .info_room       (info_room),
    .info_push       (info_push),
    .info_last       (info_last),
    .info_pb         (info_pb),
    .info_first_beat (info_first_beat),
    .info_last_beat  (info_last_beat),
    .info_boundary   (info_boundary),
    .info_offset     (info_offset)
  );

  rsm_release_parse u_parse (
    .clk               (clk),
    .rst_n             (rst_n),
    .max_msdu          (max_msdu),
    .rdata             (rdata),
    .rresp             (rresp),
    .rvalid            (rvalid),
    .rready            (rready),
    .info_push         (info_push),
    .info_last         (info_last),
    .info_pb           (info_pb),
    .info_first_beat   (info_first_beat),
    .info_last_beat    (info_last_beat),
    .info_boundary     (info_boundary),
    .info_offset       (info_offset),
    .info_room         (info_room),
    .turn_cur_valid    (tt_pptr != tt_wptr),
    .turn_nxt_valid    (tt_pptr != tt_wptr && tt_pnext != tt_wptr),
    .turn_cur_station  (tt_station[tt_pptr[1:0]]),
    .turn_cur_head     (tt_head[tt_pptr[1:0]]),
    .turn_cur_landed   (tt_landed[tt_pptr[1:0]]),
    .turn_cur_state    (tt_state[tt_pptr[1:0]]),
    .turn_cur_offset   (tt_offset[tt_pptr[1:0]]),
    .turn_cur_limit    ({tt_limit[tt_pptr[1:0]], rsm_pkg::LIMIT_LOW}),
    .turn_nxt_station  (tt_station[tt_pnext[1:0]]),
    .turn_nxt_head     (tt_head[tt_pnext[1:0]]),
    .turn_nxt_landed   (tt_landed[tt_pnext[1:0]]),
    .turn_nxt_state    (tt_state[tt_pnext[1:0]]),
    .turn_nxt_offset   (tt_offset[tt_pnext[1:0]]),
    .turn_nxt_limit    ({tt_limit[tt_pnext[1:0]], rsm_pkg::LIMIT_LOW}),
    .turn_done         (turn_done),
    .grow_valid        (grow_valid),
    .grow_station      (grow_station),
    .grow_limit        (grow_limit),
    .grow_landed       (grow_landed),
    .stop_valid        (stop_valid),
    .stop_station      (stop_station),
    .beat_push         (beat_push),
    .beat_data         (beat_data),
    .beat_error        (beat_error),
    .beat_room         (beat_room),
    .cmd_push          (cmd_push),
    .cmd_lane          (cmd_lane),
    .cmd_share         (cmd_share),
    .cmd_header        (cmd_header),
    .cmd_station       (cmd_station),
    .cmd_error         (cmd_error),
    .cmd_room          (cmd_room),
    .adv_push          (adv_push),
    .adv_station       (adv_push_station),
    .adv_count         (adv_count),
    .adv_end           (adv_end),
    .adv_stalled       (adv_stalled),
    .adv_room          (adv_room),
    .fin_valid         (fin_valid),
    .fin_station       (fin_station),
    .fin_head          (fin_head),
    .fin_need          (fin_need),
    .fin_ctx           (fin_ctx),
    .frame_error_event (frame_error_event),
    .read_error_event  (read_error_event)
  );

  rsm_realign u_realign (
    .clk          (clk),
    .rst_n        (rst_n),
    .go           (go),
    .beat_push    (beat_push),
    .beat_data    (beat_data),
    .beat_error   (beat_error),
    .beat_room    (beat_room),
    .cmd_push     (cmd_push),
    .cmd_lane     (cmd_lane),
    .cmd_share    (cmd_share),
    .cmd_header   (cmd_header),
    .cmd_station  (cmd_station),
    .cmd_error    (cmd_error),
    .cmd_room     (cmd_room),
    .r1_valid     (r1_valid),
    .r1_data      (r1_data),
    .r1_mask      (r1_mask),
    .r1_zeros     (r1_zeros),
    .r1_first     (r1_first),
    .r1_last      (r1_last),
    .r1_keep      (r1_keep),
    .r1_msdu_last (r1_msdu_last),
    .r1_station   (r1_station),
    .r1_error     (r1_error),
    .r1_header    (r1_header)
  );

  rsm_icv_crc u_icv (
    .clk          (clk),
    .rst_n        (rst_n),
    .go           (go),
    .r1_valid     (r1_valid),
    .r1_data      (r1_data),
    .r1_mask      (r1_mask),
    .r1_zeros     (r1_zeros),
    .r1_first     (r1_first),
    .r1_last      (r1_last),
    .r1_keep      (r1_keep),
    .r1_msdu_last (r1_msdu_last),
    .r1_station   (r1_station),
    .r1_error     (r1_error),
    .r1_header    (r1_header),
    .r2_valid     (r2_valid),
    .r2_data      (r2_data),
    .r2_last      (r2_last),
    .r2_keep      (r2_keep),
    .r2_msdu_last (r2_msdu_last),
    .r2_station   (r2_station),
    .r2_error     (r2_error),
    .r2_icv_bad   (r2_icv_bad)
  );

  rsm_release_out u_out (
    .clk             (clk),
    .rst_n           (rst_n),
    .go              (go),
    .r2_valid        (r2_valid),
    .r2_data         (r2_data),
    .r2_last         (r2_last),
    .r2_keep         (r2_keep),
    .r2_msdu_last    (r2_msdu_last),
    .r2_station      (r2_station),
    .r2_error        (r2_error),
    .r2_icv_bad      (r2_icv_bad),
    .msdu_tdata      (msdu_tdata),
    .msdu_tkeep      (msdu_tkeep),
    .msdu_tlast      (msdu_tlast),
    .msdu_tuser      (msdu_tuser),
    .msdu_tvalid     (msdu_tvalid),
    .msdu_tready     (msdu_tready),
    .msdu_event      (msdu_event),
    .icv_error_event (icv_error_event)
  );

endmodule
