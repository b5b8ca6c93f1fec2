// ============================================================================
// rsm.sv  PHY-block reassembler, top level
// ============================================================================

module rsm #(
  parameter int STATIONS = 48
) (
  // ---------------------------------------------------------------- clocks and resets
  input  logic         clk_core,
  input  logic         clk_cfg_phase,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  // ---------------------------------------------------------------- ingress lanes
  input  logic [31:0]  rx0_tdata,
  input  logic         rx0_tvalid,
  output logic         rx0_tready,
  input  logic         rx0_tlast,
  input  logic [13:0]  rx0_tuser,
  input  logic [31:0]  rx1_tdata,
  input  logic         rx1_tvalid,
  output logic         rx1_tready,
  input  logic         rx1_tlast,
  input  logic [13:0]  rx1_tuser,
  input  logic [31:0]  rx2_tdata,
  input  logic         rx2_tvalid,
  output logic         rx2_tready,
  input  logic         rx2_tlast,
  input  logic [13:0]  rx2_tuser,
  input  logic [31:0]  rx3_tdata,
  input  logic         rx3_tvalid,
  output logic         rx3_tready,
  input  logic         rx3_tlast,
  input  logic [13:0]  rx3_tuser,

  // ---------------------------------------------------------------- packet buffer, AXI4 master
  output logic [1:0]   pb_awid,
  output logic [31:0]  pb_awaddr,
  output logic [7:0]   pb_awlen,
  output logic [2:0]   pb_awsize,
  output logic [1:0]   pb_awburst,
  output logic         pb_awvalid,
  input  logic         pb_awready,
  output logic [127:0] pb_wdata,
  output logic [15:0]  pb_wstrb,
  output logic         pb_wlast,
  output logic         pb_wvalid,
  input  logic         pb_wready,
  input  logic [1:0]   pb_bid,
  input  logic [1:0]   pb_bresp,
  input  logic         pb_bvalid,
  output logic         pb_bready,
  output logic [31:0]  pb_araddr,
  output logic [7:0]   pb_arlen,
  output logic [2:0]   pb_arsize,
  output logic [1:0]   pb_arburst,
  output logic         pb_arvalid,
  input  logic         pb_arready,
  input  logic [127:0] pb_rdata,
  input  logic [1:0]   pb_rresp,
  input  logic         pb_rlast,
  input  logic         pb_rvalid,
  output logic         pb_rready,

  // ---------------------------------------------------------------- MSDU stream
  output logic [127:0] msdu_tdata,
  output logic [15:0]  msdu_tkeep,
  output logic         msdu_tlast,
  output logic [6:0]   msdu_tuser,
  output logic         msdu_tvalid,
  input  logic         msdu_tready,

  // ---------------------------------------------------------------- SACK records and interrupt
  output logic [63:0]  sack_data,
  output logic         sack_valid,
  input  logic         sack_ready,
  output logic         irq,

  // ---------------------------------------------------------------- configuration, AXI4-Lite slave
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [11:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,

  // ---------------------------------------------------------------- test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int LANES = 4;

  // ---------------------------------------------------------------- clocks and resets
  logic clk_cfg;
  logic core_rst_n;
  logic cfg_rst_n;

  rsm_clocking u_clocking (
    .clk_core      (clk_core),
    .clk_cfg_phase (clk_cfg_phase),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .clk_cfg       (clk_cfg),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n)
  );

  // Chains are stitched after synthesis, so the outputs stand at zero here.
  assign scan_out = 8'h00;

  // ---------------------------------------------------------------- configuration and status
  logic [LANES-1:0] lane_enable;
  logic             release_enable;
  logic             aging_enable;
  logic [11:0]      pb_base;
  logic [11:0]      age_limit;
  logic [15:0]      age_tick;
  logic [13:0]      max_msdu;
  logic [LANES-1:0] no_free_slot;
  logic             tracker_ready;
  logic             release_ready;
  logic             core_ready;

  assign core_ready = tracker_ready & release_ready;

  // ---------------------------------------------------------------- unit events
  logic       verdict_event;
  logic [2:0] verdict_code;
  logic       landed_event;
  logic       discard_event;
  logic       discard_data_event;
  logic       write_error_event;
  logic       msdu_event;
  logic       icv_error_event;
  logic       frame_error_event;
  logic       read_error_event;

  // ---------------------------------------------------------------- staging SRAM ports
  logic [LANES-1:0]       stg_wen;
  logic [LANES-1:0][8:0]  stg_waddr;
  logic [LANES-1:0][31:0] stg_wdata;
  logic [LANES-1:0]       stg_ren;
  logic [LANES-1:0][8:0]  stg_raddr;
  logic [LANES-1:0][31:0] stg_rdata;

  // ---------------------------------------------------------------- lane to tracker and merge
  logic [LANES-1:0]       vreq_valid;
  logic [LANES-1:0]       vreq_ready;
  logic [LANES-1:0][2:0]  vreq_status;
  logic [LANES-1:0][5:0]  vreq_station;
  logic [LANES-1:0][15:0] vreq_ssn;
  logic [LANES-1:0][7:0]  vreq_tag;
  logic [LANES-1:0]       vreq_oldest;
  logic [LANES-1:0]       vreq_boundary;
  logic [LANES-1:0][8:0]  vreq_offset;
  logic [LANES-1:0]       vrsp_valid;
  logic [LANES-1:0]       vrsp_accept;

  logic [LANES-1:0]       pb_valid;
  logic [LANES-1:0]       pb_ready;
  logic [LANES-1:0][1:0]  pb_slot;
  logic [LANES-1:0][5:0]  pb_station;
  logic [LANES-1:0][15:0] pb_ssn;
  logic [LANES-1:0]       slot_free_valid;
  logic [LANES-1:0][1:0]  slot_free;

  // ---------------------------------------------------------------- ingress lanes
  logic [LANES-1:0][31:0] rx_tdata;
  logic [LANES-1:0]       rx_tvalid;
  logic [LANES-1:0]       rx_tready;
  logic [LANES-1:0]       rx_tlast;
  logic [LANES-1:0][13:0] rx_tuser;

  assign rx_tdata  = {rx3_tdata, rx2_tdata, rx1_tdata, rx0_tdata};
  assign rx_tvalid = {rx3_tvalid, rx2_tvalid, rx1_tvalid, rx0_tvalid};
  assign rx_tlast  = {rx3_tlast, rx2_tlast, rx1_tlast, rx0_tlast};
  assign rx_tuser  = {rx3_tuser, rx2_tuser, rx1_tuser, rx0_tuser};

  assign rx0_tready = rx_tready[0];
  assign rx1_tready = rx_tready[1];
  assign rx2_tready = rx_tready[2];
  assign rx3_tready = rx_tready[3];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rsm_ingress u_ingress (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .lane_enable     (lane_enable[lane]),
      .core_ready      (core_ready),
      .rx_tdata        (rx_tdata[lane]),
      .rx_tvalid       (rx_tvalid[lane]),
      .rx_tready       (rx_tready[lane]),
      .rx_tlast        (rx_tlast[lane]),
      .rx_tuser        (rx_tuser[lane]),
      .stg_wen         (stg_wen[lane]),
      .stg_waddr       (stg_waddr[lane]),
      .stg_wdata       (stg_wdata[lane]),
      .vreq_valid      (vreq_valid[lane]),
      .vreq_ready      (vreq_ready[lane]),
      .vreq_status     (vreq_status[lane]),
      .vreq_station    (vreq_station[lane]),
      .vreq_ssn        (vreq_ssn[lane]),
      .vreq_tag        (vreq_tag[lane]),
      .vreq_oldest     (vreq_oldest[lane]),
      .vreq_boundary   (vreq_boundary[lane]),
      .vreq_offset     (vreq_offset[lane]),
      .vrsp_valid      (vrsp_valid[lane]),
      .vrsp_accept     (vrsp_accept[lane]),
      .pb_valid        (pb_valid[lane]),
      .pb_ready        (pb_ready[lane]),
      .pb_slot         (pb_slot[lane]),
      .pb_station      (pb_station[lane]),
      .pb_ssn          (pb_ssn[lane]),
      .slot_free_valid (slot_free_valid[lane]),
      .slot_free       (slot_free[lane]),
      .no_free_slot    (no_free_slot[lane])
    );
  end

  // ---------------------------------------------------------------- staging SRAMs
  rsm_sram_512x32 u_stg0 (
    .clk    (clk_core),
    .w_en   (stg_wen[0]),
    .w_mask (4'hf),
    .w_addr (stg_waddr[0]),
    .w_data (stg_wdata[0]),
    .r_en   (stg_ren[0]),
    .r_addr (stg_raddr[0]),
    .r_data (stg_rdata[0])
  );

  rsm_sram_512x32 u_stg1 (
    .clk    (clk_core),
    .w_en   (stg_wen[1]),
    .w_mask (4'hf),
    .w_addr (stg_waddr[1]),
    .w_data (stg_wdata[1]),
    .r_en   (stg_ren[1]),
    .r_addr (stg_raddr[1]),
    .r_data (stg_rdata[1])
  );

  rsm_sram_512x32 u_stg2 (
    .clk    (clk_core),
    .w_en   (stg_wen[2]),
    .w_mask (4'hf),
    .w_addr (stg_waddr[2]),
    .w_data (stg_wdata[2]),
    .r_en   (stg_ren[2]),
    .r_addr (stg_raddr[2]),
    .r_data (stg_rdata[2])
  );

  rsm_sram_512x32 u_stg3 (
    .clk    (clk_core),
    .w_en   (stg_wen[3]),
    .w_mask (4'hf),
    .w_addr (stg_waddr[3]),
    .w_data (stg_wdata[3]),
    .r_en   (stg_ren[3]),
    .r_addr (stg_raddr[3]),
    .r_data (stg_rdata[3])
  );

  // ---------------------------------------------------------------- merge
  logic        land_valid;
  logic [5:0]  land_station;
  logic [15:0] land_ssn;

  rsm_merge u_merge (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .pb_base         (pb_base),
    .pb_valid        (pb_valid),
    .pb_ready        (pb_ready),
    .pb_slot         (pb_slot),
    .pb_station      (pb_station),
    .pb_ssn          (pb_ssn),
    .slot_free_valid (slot_free_valid),
    .slot_free       (slot_free),
    .stg_ren         (stg_ren),
    .stg_raddr       (stg_raddr),
    .stg_rdata       (stg_rdata),
    .awid            (pb_awid),
    .awaddr          (pb_awaddr),
    .awlen           (pb_awlen),
    .awsize          (pb_awsize),
    .awburst         (pb_awburst),
    .awvalid         (pb_awvalid),
    .awready         (pb_awready),
    .wdata           (pb_wdata),
    .wstrb           (pb_wstrb),
    .wlast           (pb_wlast),
    .wvalid          (pb_wvalid),
    .wready          (pb_wready),
    .bid             (pb_bid),
    .bresp           (pb_bresp),
    .bvalid          (pb_bvalid),
    .bready          (pb_bready),
    .land_valid      (land_valid),
    .land_station    (land_station),
    .land_ssn        (land_ssn),
    .write_error     (write_error_event)
  );

  // ---------------------------------------------------------------- tracker
  logic                   sack_wen;
  logic [7:0]             sack_waddr;
  logic [31:0]            sack_wdata;
  logic                   sack_ren;
  logic [7:0]             sack_raddr;
  logic [31:0]            sack_rdata;

  logic [1:0]             desc_wen;
  logic [3:0]             desc_wmask;
  logic [8:0]             desc_waddr;
  logic [31:0]            desc_wdata;
  logic                   desc_ann_valid;
  logic                   desc_ann_select;
  logic [8:0]             desc_ann_word;
  logic [1:0]             desc_ren;
  logic [1:0][8:0]        desc_raddr;
  logic [1:0][31:0]       desc_rdata;

  logic                   row_probe;
  logic [5:0]             row_station;
  logic [31:0]            row_landed;
  logic                   row_busy;
  logic                   adv_valid;
  logic                   adv_ready;
  logic [5:0]             adv_station;
  logic                   age_valid;
  logic                   age_ready;
  logic [5:0]             age_station;
  logic [11:0]            age_now;
  logic                   wev_valid;
  logic                   wev_ready;
  logic                   wev_kind;
  logic [5:0]             wev_station;
  logic [15:0]            wev_head;
  logic                   busy_valid;
  logic [5:0]             busy_station;
  logic [STATIONS-1:0]    claimed;
  logic [1:0]             queue_valid;
  logic [1:0][5:0]        queue_station;
  logic                   queue_pop;
  logic [5:0]             discard_station;
  logic [STATIONS-1:0]    stalled;

  rsm_tracker #(
    .STATIONS (STATIONS)
  ) u_tracker (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .init_done          (tracker_ready),
    .age_limit          (age_limit),
    .age_now            (age_now),
    .vreq_valid         (vreq_valid),
    .vreq_ready         (vreq_ready),
    .vreq_status        (vreq_status),
    .vreq_station       (vreq_station),
    .vreq_ssn           (vreq_ssn),
    .vreq_tag           (vreq_tag),
    .vreq_oldest        (vreq_oldest),
    .vreq_boundary      (vreq_boundary),
    .vreq_offset        (vreq_offset),
    .vrsp_valid         (vrsp_valid),
    .vrsp_accept        (vrsp_accept),
    .sack_data          (sack_data),
    .sack_valid         (sack_valid),
    .sack_ready         (sack_ready),
    .sack_wen           (sack_wen),
    .sack_waddr         (sack_waddr),
    .sack_wdata         (sack_wdata),
    .sack_ren           (sack_ren),
    .sack_raddr         (sack_raddr),
    .sack_rdata         (sack_rdata),
    .desc_wen           (desc_wen),
    .desc_wmask         (desc_wmask),
    .desc_waddr         (desc_waddr),
    .desc_wdata         (desc_wdata),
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
    .age_ready          (age_ready),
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
    .verdict_event      (verdict_event),
    .verdict_code       (verdict_code),
    .landed_event       (landed_event),
    .discard_event      (discard_event),
    .discard_station    (discard_station),
    .discard_data_event (discard_data_event)
  );

  rsm_sram_256x32 u_sack (
    .clk    (clk_core),
    .w_en   (sack_wen),
    .w_mask (4'hf),
    .w_addr (sack_waddr),
    .w_data (sack_wdata),
    .r_en   (sack_ren),
    .r_addr (sack_raddr),
    .r_data (sack_rdata)
  );

  rsm_sram_512x32 u_desc0 (
    .clk    (clk_core),
    .w_en   (desc_wen[0]),
    .w_mask (desc_wmask),
    .w_addr (desc_waddr),
    .w_data (desc_wdata),
    .r_en   (desc_ren[0]),
    .r_addr (desc_raddr[0]),
    .r_data (desc_rdata[0])
  );

  rsm_sram_512x32 u_desc1 (
    .clk    (clk_core),
    .w_en   (desc_wen[1]),
    .w_mask (desc_wmask),
    .w_addr (desc_waddr),
    .w_data (desc_wdata),
    .r_en   (desc_ren[1]),
    .r_addr (desc_raddr[1]),
    .r_data (desc_rdata[1])
  );

  // ---------------------------------------------------------------- aging
  rsm_aging #(
    .STATIONS (STATIONS)
  ) u_aging (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .enable      (aging_enable),
    .age_tick    (age_tick),
    .age_now     (age_now),
    .age_valid   (age_valid),
    .age_ready   (age_ready),
    .age_station (age_station)
  );

  // ---------------------------------------------------------------- release
  logic        ctx_wen;
  logic [7:0]  ctx_waddr;
  logic [31:0] ctx_wdata;
  logic        ctx_ren;
  logic [7:0]  ctx_raddr;
  logic [31:0] ctx_rdata;

  rsm_release #(
    .STATIONS (STATIONS)
  ) u_release (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .init_done       (release_ready),
    .enable          (release_enable),
    .pb_base         (pb_base),
    .max_msdu        (max_msdu),
    .row_probe       (row_probe),
    .row_station     (row_station),
    .row_landed      (row_landed),
    .row_busy        (row_busy),
    .wev_valid       (wev_valid),
    .wev_ready       (wev_ready),
    .wev_kind        (wev_kind),
    .wev_station     (wev_station),
    .wev_head        (wev_head),
    .adv_valid       (adv_valid),
    .adv_ready       (adv_ready),
    .adv_station     (adv_station),
    .busy_valid      (busy_valid),
    .busy_station    (busy_station),
    .claimed         (claimed),
    .queue_valid     (queue_valid),
    .queue_station   (queue_station),
    .queue_pop       (queue_pop),
    .drop_valid      (discard_event),
    .drop_station    (discard_station),
    .stalled         (stalled),
    .desc_ann_valid  (desc_ann_valid),
    .desc_ann_select (desc_ann_select),
    .desc_ann_word   (desc_ann_word),
    .desc_ren        (desc_ren),
    .desc_raddr      (desc_raddr),
    .desc_rdata      (desc_rdata),
    .ctx_wen         (ctx_wen),
    .ctx_waddr       (ctx_waddr),
    .ctx_wdata       (ctx_wdata),
    .ctx_ren         (ctx_ren),
    .ctx_raddr       (ctx_raddr),
    .ctx_rdata       (ctx_rdata),
    .araddr          (pb_araddr),
    .arlen           (pb_arlen),
    .arsize          (pb_arsize),
    .arburst         (pb_arburst),
    .arvalid         (pb_arvalid),
    .arready         (pb_arready),
    .rdata           (pb_rdata),
    .rresp           (pb_rresp),
    .rlast           (pb_rlast),
    .rvalid          (pb_rvalid),
    .rready          (pb_rready),
    .msdu_tdata      (msdu_tdata),
    .msdu_tkeep      (msdu_tkeep),
    .msdu_tlast      (msdu_tlast),
    .msdu_tuser      (msdu_tuser),
    .msdu_tvalid     (msdu_tvalid),
    .msdu_tready     (msdu_tready),
    .msdu_event      (msdu_event),
    .icv_error_event (icv_error_event),
    .frame_error_event (frame_error_event),
    .read_error_event  (read_error_event)
  );

  rsm_sram_256x32 u_ctx (
    .clk    (clk_core),
    .w_en   (ctx_wen),
    .w_mask (4'hf),
    .w_addr (ctx_waddr),
    .w_data (ctx_wdata),
    .r_en   (ctx_ren),
    .r_addr (ctx_raddr),
    .r_data (ctx_rdata)
  );

  // ---------------------------------------------------------------- registers
  rsm_csr #(
    .STATIONS (STATIONS)
  ) u_csr (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .clk_cfg            (clk_cfg),
    .cfg_rst_n          (cfg_rst_n),
    .clk_cfg_phase      (clk_cfg_phase),
    .awaddr             (cfg_awaddr),
    .awvalid            (cfg_awvalid),
    .awready            (cfg_awready),
    .wdata              (cfg_wdata),
    .wstrb              (cfg_wstrb),
    .wvalid             (cfg_wvalid),
    .wready             (cfg_wready),
    .bresp              (cfg_bresp),
    .bvalid             (cfg_bvalid),
    .bready             (cfg_bready),
    .araddr             (cfg_araddr),
    .arvalid            (cfg_arvalid),
    .arready            (cfg_arready),
    .rdata              (cfg_rdata),
    .rresp              (cfg_rresp),
    .rvalid             (cfg_rvalid),
    .rready             (cfg_rready),
    .lane_enable        (lane_enable),
    .release_enable     (release_enable),
    .aging_enable       (aging_enable),
    .pb_base            (pb_base),
    .age_limit          (age_limit),
    .age_tick           (age_tick),
    .max_msdu           (max_msdu),
    .core_ready         (core_ready),
    .no_free_slot       (no_free_slot),
    .verdict_event      (verdict_event),
    .verdict_code       (verdict_code),
    .landed_event       (landed_event),
    .discard_event      (discard_event),
    .discard_data_event (discard_data_event),
    .write_error_event  (write_error_event),
    .msdu_event         (msdu_event),
    .icv_error_event    (icv_error_event),
    .frame_error_event  (frame_error_event),
    .read_error_event   (read_error_event),
    .irq                (irq)
  );

endmodule
