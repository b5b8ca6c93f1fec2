// ============================================================================
// reset_tb.sv  Control outputs known after minimum-length resets
// ============================================================================

`timescale 1ns / 1ps

module reset_tb;

  localparam real PERIOD      = 13.333;
  localparam int  CORE_LENGTH = 4;
  localparam int  CFG_LENGTH  = 8;
  localparam int  AFTER       = 400;
  localparam int  READY_LIMIT = 300;
  localparam int  CONTROLS    = 19;

  reg clk_core      = 1'b0;
  reg clk_cfg_phase = 1'b0;
  reg rst_core_n    = 1'b1;
  reg rst_cfg_n     = 1'b1;

  always #(PERIOD / 2.0) clk_core = ~clk_core;

  // The chip's divider: high in the cycle that ends with a clk_cfg edge
  always @(posedge clk_core) begin
    clk_cfg_phase <= #0.5 ~clk_cfg_phase;
  end

  // ---------------------------------------------------------------- design, inputs idle
  wire        rx0_tready;
  wire        rx1_tready;
  wire        rx2_tready;
  wire        rx3_tready;
  wire        pb_awvalid;
  wire        pb_wvalid;
  wire        pb_wlast;
  wire        pb_bready;
  wire        pb_arvalid;
  wire        pb_rready;
  wire        msdu_tvalid;
  wire        msdu_tlast;
  wire        sack_valid;
  wire        irq;
  wire        cfg_awready;
  wire        cfg_wready;
  wire        cfg_bvalid;
  wire        cfg_arready;
  wire        cfg_rvalid;

  rsm dut (
    .clk_core      (clk_core),
    .clk_cfg_phase (clk_cfg_phase),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .rx0_tdata     (32'd0),
    .rx0_tvalid    (1'b0),
    .rx0_tready    (rx0_tready),
    .rx0_tlast     (1'b0),
    .rx0_tuser     (14'd0),
    .rx1_tdata     (32'd0),
    .rx1_tvalid    (1'b0),
    .rx1_tready    (rx1_tready),
    .rx1_tlast     (1'b0),
    .rx1_tuser     (14'd0),
    .rx2_tdata     (32'd0),
    .rx2_tvalid    (1'b0),
    .rx2_tready    (rx2_tready),
    .rx2_tlast     (1'b0),
    .rx2_tuser     (14'd0),
    .rx3_tdata     (32'd0),
    .rx3_tvalid    (1'b0),
    .rx3_tready    (rx3_tready),
    .rx3_tlast     (1'b0),
    .rx3_tuser     (14'd0),
    .pb_awid       (),
    .pb_awaddr     (),
    .pb_awlen      (),
    .pb_awsize     (),
    .pb_awburst    (),
    .pb_awvalid    (pb_awvalid),
    .pb_awready    (1'b1),
    .pb_wdata      (),
    .pb_wstrb      (),
    .pb_wlast      (pb_wlast),
    .pb_wvalid     (pb_wvalid),
    .pb_wready     (1'b1),
    .pb_bid        (2'd0),
    .pb_bresp      (2'd0),
    .pb_bvalid     (1'b0),
    .pb_bready     (pb_bready),
    .pb_araddr     (),
    .pb_arlen      (),
    .pb_arsize     (),
    .pb_arburst    (),
    .pb_arvalid    (pb_arvalid),
    .pb_arready    (1'b1),
    .pb_rdata      (128'd0),
    .pb_rresp      (2'd0),
    .pb_rlast      (1'b0),
    .pb_rvalid     (1'b0),
    .pb_rready     (pb_rready),
    .msdu_tdata    (),
    .msdu_tkeep    (),
    .msdu_tlast    (msdu_tlast),
    .msdu_tuser    (),
    .msdu_tvalid   (msdu_tvalid),
    .msdu_tready   (1'b1),
    .sack_data     (),
    .sack_valid    (sack_valid),
    .sack_ready    (1'b1),
    .irq           (irq),
    .cfg_awaddr    (12'd0),
    .cfg_awvalid   (1'b0),
    .cfg_awready   (cfg_awready),
    .cfg_wdata     (32'd0),
    .cfg_wstrb     (4'd0),
    .cfg_wvalid    (1'b0),
    .cfg_wready    (cfg_wready),
    .cfg_bresp     (),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (1'b1),
    .cfg_araddr    (12'd0),
    .cfg_arvalid   (1'b0),
    .cfg_arready   (cfg_arready),
    .cfg_rdata     (),
    .cfg_rresp     (),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (1'b1),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  // ---------------------------------------------------------------- control outputs
  wire [CONTROLS-1:0] control = {
    rx0_tready, rx1_tready, rx2_tready, rx3_tready,
    pb_awvalid, pb_wvalid, pb_wlast, pb_bready, pb_arvalid, pb_rready,
    msdu_tvalid, msdu_tlast, sack_valid, irq,
    cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid
  };

  string names [CONTROLS] = '{
    "rx0_tready", "rx1_tready", "rx2_tready", "rx3_tready",
    "pb_awvalid", "pb_wvalid", "pb_wlast", "pb_bready", "pb_arvalid", "pb_rready",
    "msdu_tvalid", "msdu_tlast", "sack_valid", "irq",
    "cfg_awready", "cfg_wready", "cfg_bvalid", "cfg_arready", "cfg_rvalid"
  };

  // ---------------------------------------------------------------- resets
  // Both resets assert together a little after a clk_core edge, from an
  // unknown state, and each is released after its minimum length. Every
  // control output is sampled at each falling edge from the first rising
  // edge after the assertion on.
  integer cycle;
  integer unknown [CONTROLS];
  integer first [CONTROLS];
  integer ready_cycle;
  integer cfg_ready_cycle;
  integer bad;
  integer start_unknown;
  integer index;

  initial begin
    for (index = 0; index < CONTROLS; index = index + 1) begin
      unknown[index] = 0;
      first[index] = AFTER + 1;
    end
    ready_cycle = -1;
    cfg_ready_cycle = -1;

    // The start state is unknown, which the outputs must show.
    start_unknown = 0;
    repeat (3) @(posedge clk_core);
    for (index = 0; index < CONTROLS; index = index + 1) begin
      start_unknown = start_unknown + (control[index] !== 1'b0 && control[index] !== 1'b1);
    end
    #1.0;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;

    fork
      begin
        repeat (CORE_LENGTH) @(posedge clk_core);
        #1.0;
        rst_core_n = 1'b1;
      end
      begin
        repeat (CFG_LENGTH) @(posedge clk_core);
        #1.0;
        rst_cfg_n = 1'b1;
      end
    join_none

    // Cycles are counted from the release of rst_core_n.
    @(posedge clk_core);
    for (cycle = 1 - CORE_LENGTH; cycle <= AFTER; cycle = cycle + 1) begin
      @(negedge clk_core);
      for (index = 0; index < CONTROLS; index = index + 1) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          unknown[index] = unknown[index] + 1;
          if (first[index] > AFTER) begin
            first[index] = cycle;
          end
        end
      end
      if (ready_cycle < 0 && control[CONTROLS-1 -: 4] === 4'b1111) begin
        ready_cycle = cycle;
      end
      if (cfg_ready_cycle < 0 && cfg_awready === 1'b1 && cfg_wready === 1'b1 && cfg_arready === 1'b1) begin
        cfg_ready_cycle = cycle;
      end
    end

    // ------------------------------------------------------------ verdict
    bad = 0;
    for (index = 0; index < CONTROLS; index = index + 1) begin
      if (unknown[index] > 0) begin
        $display("unknown %s in %0d cycles, first in cycle %0d", names[CONTROLS - 1 - index], unknown[index], first[index]);
        bad = bad + 1;
      end
    end
    $display("outputs %0d before %0d checked %0d cycles unknown %0d lanes_ready %0d cfg_ready %0d", CONTROLS,
             start_unknown, AFTER + CORE_LENGTH, bad, ready_cycle, cfg_ready_cycle);
    if (start_unknown == 0) begin
      $display("no output unknown before reset, so the start state was not unknown");
      bad = bad + 1;
    end
    if (ready_cycle < 0 || ready_cycle > READY_LIMIT) begin
      $display("lanes not ready within %0d cycles of the core reset release", READY_LIMIT);
      bad = bad + 1;
    end
    if (bad == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
