// ============================================================================
// release_tracker_shadow.sv  Release and tracker with mutated stalled marks beside
// ============================================================================

module release_tracker_shadow #(
  parameter int STATIONS = 48
) (
  input  logic                clk,
  input  logic                rst_n,

  // ---------------------------------------------------------------- tracker side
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
  input  logic                age_valid,
  input  logic [5:0]          age_station,

  // ---------------------------------------------------------------- release side
  input  logic                enable,
  input  logic [11:0]         pb_base,
  input  logic [13:0]         max_msdu,
  input  logic [1:0][31:0]    desc_rdata,
  input  logic [31:0]         ctx_rdata,
  input  logic                arready,
  input  logic [127:0]        rdata,
  input  logic [1:0]          rresp,
  input  logic                rlast,
  input  logic                rvalid,
  input  logic                msdu_tready,

  output logic                differ
);

  // ---------------------------------------------------------------- outputs
  struct packed {
    logic                tracker_init_done;
    logic [3:0]          vreq_ready;
    logic [3:0]          vrsp_valid;
    logic [3:0]          vrsp_accept;
    logic [63:0]         sack_data;
    logic                sack_valid;
    logic                sack_wen;
    logic [7:0]          sack_waddr;
    logic [31:0]         sack_wdata;
    logic                sack_ren;
    logic [7:0]          sack_raddr;
    logic [1:0]          desc_wen;
    logic [3:0]          desc_wmask;
    logic [8:0]          desc_waddr;
    logic [31:0]         desc_wdata;
    logic                age_ready;
    logic                verdict_event;
    logic [2:0]          verdict_code;
    logic                landed_event;
    logic                discard_event;
    logic                discard_data_event;
    logic                release_init_done;
    logic [1:0]          desc_ren;
    logic [1:0][8:0]     desc_raddr;
    logic                ctx_wen;
    logic [7:0]          ctx_waddr;
    logic [31:0]         ctx_wdata;
    logic                ctx_ren;
    logic [7:0]          ctx_raddr;
    logic [31:0]         araddr;
    logic [7:0]          arlen;
    logic [2:0]          arsize;
    logic [1:0]          arburst;
    logic                arvalid;
    logic                rready;
    logic [127:0]        msdu_tdata;
    logic [15:0]         msdu_tkeep;
    logic                msdu_tlast;
    logic [6:0]          msdu_tuser;
    logic                msdu_tvalid;
    logic                msdu_event;
    logic                icv_error_event;
    logic                frame_error_event;
    logic                read_error_event;
  } outputs;

  // ---------------------------------------------------------------- release and tracker
  logic                desc_ann_valid;
  logic                desc_ann_select;
  logic [8:0]          desc_ann_word;
  logic                row_probe;
  logic [5:0]          row_station;
  logic [31:0]         row_landed;
  logic                row_busy;
  logic                adv_valid;
  logic                adv_ready;
  logic [5:0]          adv_station;
  logic                wev_valid;
  logic                wev_ready;
  logic                wev_kind;
  logic [5:0]          wev_station;
  logic [15:0]         wev_head;
  logic                busy_valid;
  logic [5:0]          busy_station;
  logic [STATIONS-1:0] claimed;
  logic [1:0]          queue_valid;
  logic [1:0][5:0]     queue_station;
  logic                queue_pop;
  logic [5:0]          discard_station;
  logic [STATIONS-1:0] stalled;
  logic [STATIONS-1:0] stalled_mutant;

  rsm_tracker_shadow #(
    .STATIONS (STATIONS)
  ) u_tracker (
    .clk                (clk),
    .rst_n              (rst_n),
    .init_done          (outputs.tracker_init_done),
    .age_limit          (age_limit),
    .age_now            (age_now),
    .vreq_valid         (vreq_valid),
    .vreq_ready         (outputs.vreq_ready),
    .vreq_status        (vreq_status),
    .vreq_station       (vreq_station),
    .vreq_ssn           (vreq_ssn),
    .vreq_tag           (vreq_tag),
    .vreq_oldest        (vreq_oldest),
    .vreq_boundary      (vreq_boundary),
    .vreq_offset        (vreq_offset),
    .vrsp_valid         (outputs.vrsp_valid),
    .vrsp_accept        (outputs.vrsp_accept),
    .sack_data          (outputs.sack_data),
    .sack_valid         (outputs.sack_valid),
    .sack_ready         (sack_ready),
    .sack_wen           (outputs.sack_wen),
    .sack_waddr         (outputs.sack_waddr),
    .sack_wdata         (outputs.sack_wdata),
    .sack_ren           (outputs.sack_ren),
    .sack_raddr         (outputs.sack_raddr),
    .sack_rdata         (sack_rdata),
    .desc_wen           (outputs.desc_wen),
    .desc_wmask         (outputs.desc_wmask),
    .desc_waddr         (outputs.desc_waddr),
    .desc_wdata         (outputs.desc_wdata),
    .desc_ann_valid     (desc_ann_valid),
    .desc_ann_select    (desc_ann_select),
    .desc_ann_word      (desc_ann_word),
    .land_valid         (land_valid),
    .land_station       (land_station),
    .land_ssn           (land_ssn),
    .row_probe          (row_probe),
    .row_station        (row_station),
    .row_landed         (row_landed),
    .row_busy           (row_busy),
    .adv_valid          (adv_valid),
    .adv_ready          (adv_ready),
    .adv_station        (adv_station),
    .age_valid          (age_valid),
    .age_ready          (outputs.age_ready),
    .age_station        (age_station),
    .wev_valid          (wev_valid),
    .wev_ready          (wev_ready),
    .wev_kind           (wev_kind),
    .wev_station        (wev_station),
    .wev_head           (wev_head),
    .busy_valid         (busy_valid),
    .busy_station       (busy_station),
    .claimed            (claimed),
    .queue_valid        (queue_valid),
    .queue_station      (queue_station),
    .queue_pop          (queue_pop),
    .stalled            (stalled),
    .stalled_mutant     (stalled_mutant),
    .discards_differ    (differ),
    .verdict_event      (outputs.verdict_event),
    .verdict_code       (outputs.verdict_code),
    .landed_event       (outputs.landed_event),
    .discard_event      (outputs.discard_event),
    .discard_station    (discard_station),
    .discard_data_event (outputs.discard_data_event)
  );

  rsm_release_shadow #(
    .STATIONS (STATIONS)
  ) u_release (
    .clk               (clk),
    .rst_n             (rst_n),
    .init_done         (outputs.release_init_done),
    .enable            (enable),
    .pb_base           (pb_base),
    .max_msdu          (max_msdu),
    .row_probe         (row_probe),
    .row_station       (row_station),
    .row_landed        (row_landed),
    .row_busy          (row_busy),
    .wev_valid         (wev_valid),
    .wev_ready         (wev_ready),
    .wev_kind          (wev_kind),
    .wev_station       (wev_station),
    .wev_head          (wev_head),
    .adv_valid         (adv_valid),
    .adv_ready         (adv_ready),
    .adv_station       (adv_station),
    .busy_valid        (busy_valid),
    .busy_station      (busy_station),
    .claimed           (claimed),
    .queue_valid       (queue_valid),
    .queue_station     (queue_station),
    .queue_pop         (queue_pop),
    .drop_valid        (outputs.discard_event),
    .drop_station      (discard_station),
    .stalled           (stalled),
    .stalled_mutant    (stalled_mutant),
    .desc_ann_valid    (desc_ann_valid),
    .desc_ann_select   (desc_ann_select),
    .desc_ann_word     (desc_ann_word),
    .desc_ren          (outputs.desc_ren),
    .desc_raddr        (outputs.desc_raddr),
    .desc_rdata        (desc_rdata),
    .ctx_wen           (outputs.ctx_wen),
    .ctx_waddr         (outputs.ctx_waddr),
    .ctx_wdata         (outputs.ctx_wdata),
    .ctx_ren           (outputs.ctx_ren),
    .ctx_raddr         (outputs.ctx_raddr),
    .ctx_rdata         (ctx_rdata),
    .araddr            (outputs.araddr),
    .arlen             (outputs.arlen),
    .arsize            (outputs.arsize),
    .arburst           (outputs.arburst),
    .arvalid           (outputs.arvalid),
    .arready           (arready),
    .rdata             (rdata),
    .rresp             (rresp),
    .rlast             (rlast),
    .rvalid            (rvalid),
    .rready            (outputs.rready),
    .msdu_tdata        (outputs.msdu_tdata),
    .msdu_tkeep        (outputs.msdu_tkeep),
    .msdu_tlast        (outputs.msdu_tlast),
    .msdu_tuser        (outputs.msdu_tuser),
    .msdu_tvalid       (outputs.msdu_tvalid),
    .msdu_tready       (msdu_tready),
    .msdu_event        (outputs.msdu_event),
    .icv_error_event   (outputs.icv_error_event),
    .frame_error_event (outputs.frame_error_event),
    .read_error_event  (outputs.read_error_event)
  );

  // ---------------------------------------------------------------- comparison
  // The mutated marks reach only a copy of the discard decision, and the marks reach nothing
  // else in either unit. While the two decisions agree, the mutated design therefore takes every
  // step of this one, so the assertion proves the two equivalent from a start of zeros. The SRAM
  // read data and every other input are free, which covers every SRAM content and neighbour.
  always_comb begin
    discards_agree: assert (!differ);
  end

endmodule
