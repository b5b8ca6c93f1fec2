// ============================================================================
// tracker_marks.sv  Tracker discards agree while differing marks are busy
// ============================================================================

module tracker_marks #(
  parameter int STATIONS = 48
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [11:0]         age_limit,
  input  logic [11:0]         age_now,
  input  logic [3:0]          vreq_valid,
  input  logic [3:0][2:0]     vreq_status,
  input  logic [3:0][5:0]     vreq_station,
  input  logic [3:0][15:0]    vreq_ssn,
  input  logic [3:0][7:0]     vreq_tag,
  input  logic [3:0]          vreq_oldest,
  input  logic [3:0]          vreq_boundary,
  input  logic [3:0][8:0]     vreq_offset,
  input  logic                sack_ready,
  input  logic [31:0]         sack_rdata,
  input  logic                land_valid,
  input  logic [5:0]          land_station,
  input  logic [15:0]         land_ssn,
  input  logic                row_probe,
  input  logic [5:0]          row_station,
  input  logic                adv_valid,
  input  logic [5:0]          adv_station,
  input  logic                age_valid,
  input  logic [5:0]          age_station,
  input  logic                wev_ready,
  input  logic                busy_valid,
  input  logic [5:0]          busy_station,
  input  logic [STATIONS-1:0] claimed,
  input  logic [1:0]          queue_valid,
  input  logic [1:0][5:0]     queue_station,
  input  logic                queue_pop,
  input  logic [STATIONS-1:0] stalled,
  input  logic [STATIONS-1:0] stalled_mutant
);

  logic differ;

  rsm_tracker_shadow #(
    .STATIONS (STATIONS)
  ) u_tracker (
    .clk                (clk),
    .rst_n              (rst_n),
    .init_done          (),
    .age_limit          (age_limit),
    .age_now            (age_now),
    .vreq_valid         (vreq_valid),
    .vreq_ready         (),
    .vreq_status        (vreq_status),
    .vreq_station       (vreq_station),
    .vreq_ssn           (vreq_ssn),
    .vreq_tag           (vreq_tag),
    .vreq_oldest        (vreq_oldest),
    .vreq_boundary      (vreq_boundary),
    .vreq_offset        (vreq_offset),
    .vrsp_valid         (),
    .vrsp_accept        (),
    .sack_data          (),
    .sack_valid         (),
    .sack_ready         (sack_ready),
    .sack_wen           (),
    .sack_waddr         (),
    .sack_wdata         (),
    .sack_ren           (),
    .sack_raddr         (),
    .sack_rdata         (sack_rdata),
    .desc_wen           (),
    .desc_wmask         (),
    .desc_waddr         (),
    .desc_wdata         (),
    .desc_ann_valid     (),
    .desc_ann_select    (),
    .desc_ann_word      (),
    .land_valid         (land_valid),
    .land_station       (land_station),
    .land_ssn           (land_ssn),
    .row_probe          (row_probe),
    .row_station        (row_station),
    .row_landed         (),
    .row_busy           (),
    .adv_valid          (adv_valid),
    .adv_ready          (),
    .adv_station        (adv_station),
    .age_valid          (age_valid),
    .age_ready          (),
    .age_station        (age_station),
    .wev_valid          (),
    .wev_ready          (wev_ready),
    .wev_kind           (),
    .wev_station        (),
    .wev_head           (),
    .busy_valid         (busy_valid),
    .busy_station       (busy_station),
    .claimed            (claimed),
    .queue_valid        (queue_valid),
    .queue_station      (queue_station),
    .queue_pop          (queue_pop),
    .stalled            (stalled),
    .stalled_mutant     (stalled_mutant),
    .discards_differ    (differ),
    .verdict_event      (),
    .verdict_code       (),
    .landed_event       (),
    .discard_event      (),
    .discard_station    (),
    .discard_data_event ()
  );

  // ---------------------------------------------------------------- release side
  // What release_marks proves of the release unit, for any neighbours.
  for (genvar s = 0; s < STATIONS; s++) begin : mark
    always_comb
      busy: assume (stalled_mutant[s] == stalled[s] || (busy_valid && busy_station == 6'(s)));
  end

  // ---------------------------------------------------------------- discard decisions
  // The busy match is loaded on the edge that loads the mark, and a busy station is never
  // discarded.
  always_comb begin
    loaded_marks:   assert (u_tracker.p3_stalled == u_tracker.p3_stalled_mutant || u_tracker.p3_busy);
    discards_agree: assert (!differ);
  end

endmodule
