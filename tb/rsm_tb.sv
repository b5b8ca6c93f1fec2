// ============================================================================
// rsm_tb.sv  Self-checking top-level testbench of the reassembler
// ============================================================================

`timescale 1ns/1ps

module rsm_tb;

  import rsm_tb_pkg::*;

  // SACK latency bounds
  localparam int SACK_LIMIT           = 6;
  localparam int SACK_CONTENDED_LIMIT = 12;
  localparam int SACK_ANY_LIMIT       = 13;
  localparam int READY_LIMIT          = 300;
  localparam int INIT_EXTRA_CYCLES    = 5;
  localparam longint WATCHDOG_CYCLES  = 400_000;

  // Release latency from a landing to the first MSDU beat, besides one scanner sweep of STATIONS
  // cycles. Landing report and landed flop 2, scanner stages 3, context read 2, descriptor read with
  // its hold 3, AR 1, packet-buffer read latency 4 and R register 1, and the parser, realigner, ICV
  // and output sections 4.
  localparam int DRAIN_STAGES         = 20;
  localparam int WINDOW_INPUT_CYCLES  = 1040;

  // ---------------------------------------------------------------- clocks and resets
  logic clk_core      = 1'b0;
  logic clk_cfg       = 1'b0;
  logic clk_cfg_phase = 1'b0;
  logic rst_core_n    = 1'b0;
  logic rst_cfg_n     = 1'b0;
  bit   phase_hold    = 1'b0;
  real  period_ns     = 13.333;

  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 13.333;
    half = period_ns / 2.0;
    forever begin
      #(half);
      cycle_now = cycle_now + 1;
      clk_core = 1'b1;
      clk_cfg = clk_cfg_phase;
      #(half);
      clk_core = 1'b0;
      clk_cfg = 1'b0;
    end
  end

  // The chip's divider; holding it for one cycle moves clk_cfg to the other clk_core edge.
  always @(posedge clk_core) begin
    if (phase_hold)
      phase_hold = 1'b0;
    else
      clk_cfg_phase <= ~clk_cfg_phase;
  end

  // ---------------------------------------------------------------- design under test
  logic [31:0]  rx_tdata  [LANES];
  logic         rx_tvalid [LANES];
  logic         rx_tready [LANES];
  logic         rx_tlast  [LANES];
  logic [13:0]  rx_tuser  [LANES];

  logic [1:0]   pb_awid;
  logic [31:0]  pb_awaddr;
  logic [7:0]   pb_awlen;
  logic [2:0]   pb_awsize;
  logic [1:0]   pb_awburst;
  logic         pb_awvalid;
  logic         pb_awready;
  logic [127:0] pb_wdata;
  logic [15:0]  pb_wstrb;
  logic         pb_wlast;
  logic         pb_wvalid;
  logic         pb_wready;
  logic [1:0]   pb_bid;
  logic [1:0]   pb_bresp;
  logic         pb_bvalid;
  logic         pb_bready;
  logic [31:0]  pb_araddr;
  logic [7:0]   pb_arlen;
  logic [2:0]   pb_arsize;
  logic [1:0]   pb_arburst;
  logic         pb_arvalid;
  logic         pb_arready;
  logic [127:0] pb_rdata;
  logic [1:0]   pb_rresp;
  logic         pb_rlast;
  logic         pb_rvalid;
  logic         pb_rready;

  logic [127:0] msdu_tdata;
  logic [15:0]  msdu_tkeep;
  logic         msdu_tlast;
  logic [6:0]   msdu_tuser;
  logic         msdu_tvalid;
  logic         msdu_tready;

  logic [63:0]  sack_data;
  logic         sack_valid;
  logic         sack_ready;
  logic         irq;

  logic [11:0]  cfg_awaddr;
  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [11:0]  cfg_araddr;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [7:0]   scan_out;

  rsm dut (
    .clk_core      (clk_core),
    .clk_cfg_phase (clk_cfg_phase),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .rx0_tdata     (rx_tdata[0]),
    .rx0_tvalid    (rx_tvalid[0]),
    .rx0_tready    (rx_tready[0]),
    .rx0_tlast     (rx_tlast[0]),
    .rx0_tuser     (rx_tuser[0]),
    .rx1_tdata     (rx_tdata[1]),
    .rx1_tvalid    (rx_tvalid[1]),
    .rx1_tready    (rx_tready[1]),
    .rx1_tlast     (rx_tlast[1]),
    .rx1_tuser     (rx_tuser[1]),
    .rx2_tdata     (rx_tdata[2]),
    .rx2_tvalid    (rx_tvalid[2]),
    .rx2_tready    (rx_tready[2]),
    .rx2_tlast     (rx_tlast[2]),
    .rx2_tuser     (rx_tuser[2]),
    .rx3_tdata     (rx_tdata[3]),
    .rx3_tvalid    (rx_tvalid[3]),
    .rx3_tready    (rx_tready[3]),
    .rx3_tlast     (rx_tlast[3]),
    .rx3_tuser     (rx_tuser[3]),
    .pb_awid       (pb_awid),
    .pb_awaddr     (pb_awaddr),
    .pb_awlen      (pb_awlen),
    .pb_awsize     (pb_awsize),
    .pb_awburst    (pb_awburst),
    .pb_awvalid    (pb_awvalid),
    .pb_awready    (pb_awready),
    .pb_wdata      (pb_wdata),
    .pb_wstrb      (pb_wstrb),
    .pb_wlast      (pb_wlast),
    .pb_wvalid     (pb_wvalid),
    .pb_wready     (pb_wready),
    .pb_bid        (pb_bid),
    .pb_bresp      (pb_bresp),
    .pb_bvalid     (pb_bvalid),
    .pb_bready     (pb_bready),
    .pb_araddr     (pb_araddr),
    .pb_arlen      (pb_arlen),
    .pb_arsize     (pb_arsize),
    .pb_arburst    (pb_arburst),
    .pb_arvalid    (pb_arvalid),
    .pb_arready    (pb_arready),
    .pb_rdata      (pb_rdata),
    .pb_rresp      (pb_rresp),
    .pb_rlast      (pb_rlast),
    .pb_rvalid     (pb_rvalid),
    .pb_rready     (pb_rready),
    .msdu_tdata    (msdu_tdata),
    .msdu_tkeep    (msdu_tkeep),
    .msdu_tlast    (msdu_tlast),
    .msdu_tuser    (msdu_tuser),
    .msdu_tvalid   (msdu_tvalid),
    .msdu_tready   (msdu_tready),
    .sack_data     (sack_data),
    .sack_valid    (sack_valid),
    .sack_ready    (sack_ready),
    .irq           (irq),
    .cfg_awaddr    (cfg_awaddr),
    .cfg_awvalid   (cfg_awvalid),
    .cfg_awready   (cfg_awready),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_wvalid    (cfg_wvalid),
    .cfg_wready    (cfg_wready),
    .cfg_bresp     (cfg_bresp),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (cfg_bready),
    .cfg_araddr    (cfg_araddr),
    .cfg_arvalid   (cfg_arvalid),
    .cfg_arready   (cfg_arready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (cfg_rready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------- bench agents
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rsm_tb_lane #(
      .LANE (l)
    ) u_lane (
      .clk    (clk_core),
      .rst_n  (rst_core_n),
      .tdata  (rx_tdata[l]),
      .tvalid (rx_tvalid[l]),
      .tready (rx_tready[l]),
      .tlast  (rx_tlast[l]),
      .tuser  (rx_tuser[l])
    );
  end

  rsm_tb_pbmem u_pbmem (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .awid    (pb_awid),
    .awaddr  (pb_awaddr),
    .awlen   (pb_awlen),
    .awsize  (pb_awsize),
    .awburst (pb_awburst),
    .awvalid (pb_awvalid),
    .awready (pb_awready),
    .wdata   (pb_wdata),
    .wstrb   (pb_wstrb),
    .wlast   (pb_wlast),
    .wvalid  (pb_wvalid),
    .wready  (pb_wready),
    .bid     (pb_bid),
    .bresp   (pb_bresp),
    .bvalid  (pb_bvalid),
    .bready  (pb_bready),
    .araddr  (pb_araddr),
    .arlen   (pb_arlen),
    .arsize  (pb_arsize),
    .arburst (pb_arburst),
    .arvalid (pb_arvalid),
    .arready (pb_arready),
    .rdata   (pb_rdata),
    .rresp   (pb_rresp),
    .rlast   (pb_rlast),
    .rvalid  (pb_rvalid),
    .rready  (pb_rready)
  );

  rsm_tb_msdu_rx u_msdu (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .tdata  (msdu_tdata),
    .tkeep  (msdu_tkeep),
    .tlast  (msdu_tlast),
    .tuser  (msdu_tuser),
    .tvalid (msdu_tvalid),
    .tready (msdu_tready)
  );

  rsm_tb_sack_rx u_sack (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .sack_data  (sack_data),
    .sack_valid (sack_valid),
    .sack_ready (sack_ready)
  );

  rsm_tb_cfg_master u_cfg (
    .clk     (clk_cfg),
    .rst_n   (rst_cfg_n),
    .awaddr  (cfg_awaddr),
    .awvalid (cfg_awvalid),
    .awready (cfg_awready),
    .wdata   (cfg_wdata),
    .wstrb   (cfg_wstrb),
    .wvalid  (cfg_wvalid),
    .wready  (cfg_wready),
    .bresp   (cfg_bresp),
    .bvalid  (cfg_bvalid),
    .bready  (cfg_bready),
    .araddr  (cfg_araddr),
    .arvalid (cfg_arvalid),
    .arready (cfg_arready),
    .rdata   (cfg_rdata),
    .rresp   (cfg_rresp),
    .rvalid  (cfg_rvalid),
    .rready  (cfg_rready)
  );

  rsm_tb_scoreboard u_score (
    .clk (clk_core)
  );

  // ---------------------------------------------------------------- port rules around resets
  longint core_release = -1000;
  bit     rx_seen      = 1'b0;
  bit     lanes_opened = 1'b0;
  bit     unknown_seen = 1'b0;

  always @(posedge clk_core) begin
    bit accepted;
    accepted = 1'b0;
    for (int l = 0; l < LANES; l++)
      if (rx_tvalid[l] && rx_tready[l])
        accepted = 1'b1;

    if ((!rst_core_n || !rst_cfg_n) && (cfg_awready || cfg_wready || cfg_arready))
      fail($sformatf("AXI4-Lite ready (AW %0b W %0b AR %0b) while a reset is asserted", cfg_awready, cfg_wready,
                     cfg_arready));
    if (!rst_core_n && irq)
      fail("irq high while rst_core_n is asserted");
    if ((!rst_core_n || !rst_cfg_n) && (cfg_bvalid || cfg_rvalid))
      fail($sformatf("AXI4-Lite response valid (B %0b R %0b) while a reset is asserted", cfg_bvalid, cfg_rvalid));

    // Clearing 2 x STATIONS station words through one write port takes as many cycles.
    if (rst_core_n && accepted && cycle_now < core_release + 2 * stations)
      fail($sformatf("a lane accepted a word %0d cycles after rst_core_n ended, before initialisation can be done",
                     cycle_now - core_release));
    if (rst_core_n && accepted)
      rx_seen = 1'b1;

    // The first edge at which a lane can take a word is the (2 x STATIONS + 5)th after rst_core_n rises.
    if (!rst_core_n)
      lanes_opened = 1'b0;
    if (rst_core_n && !lanes_opened && (rx_tready[0] || rx_tready[1] || rx_tready[2] || rx_tready[3])) begin
      lanes_opened = 1'b1;
      if (cycle_now - core_release != 2 * stations + INIT_EXTRA_CYCLES)
        fail($sformatf("lanes ready %0d cycles after rst_core_n ended, not 2 x %0d + %0d", cycle_now - core_release,
                       stations, INIT_EXTRA_CYCLES));
    end
    if (rst_core_n && !rx_seen && (pb_awvalid || pb_wvalid || pb_arvalid || msdu_tvalid || sack_valid))
      fail("a master port is active after reset before any PB was accepted");

    if (cycle_now > 2 && !unknown_seen &&
        $isunknown({rx_tready[0], rx_tready[1], rx_tready[2], rx_tready[3], pb_awvalid, pb_wvalid, pb_bready,
                    pb_arvalid, pb_rready, msdu_tvalid, sack_valid, irq, cfg_awready, cfg_wready, cfg_bvalid,
                    cfg_arready, cfg_rvalid})) begin
      unknown_seen = 1'b1;
      fail("a control output is unknown after reset");
    end
  end

  // The first AXI4-Lite handshake can complete at the third clk_cfg edge after rst_core_n rises and
  // at the fourth after rst_cfg_n rises, and a ready of an idle channel is high from then on.
  int cfg_edges_core = 0;
  int cfg_edges_cfg  = 0;

  always @(posedge clk_cfg) begin
    bit first;
    cfg_edges_core = !rst_core_n ? 0 : (cfg_edges_core < 8) ? cfg_edges_core + 1 : cfg_edges_core;
    cfg_edges_cfg = !rst_cfg_n ? 0 : (cfg_edges_cfg < 8) ? cfg_edges_cfg + 1 : cfg_edges_cfg;
    if ((cfg_edges_core < 3 || cfg_edges_cfg < 4) && (rst_core_n && rst_cfg_n) &&
        (cfg_awready || cfg_wready || cfg_arready))
      fail($sformatf("AXI4-Lite ready (AW %0b W %0b AR %0b) at clk_cfg edge %0d after rst_core_n and %0d after rst_cfg_n",
                     cfg_awready, cfg_wready, cfg_arready, cfg_edges_core, cfg_edges_cfg));
    first = (cfg_edges_core == 3 && cfg_edges_cfg >= 4) || (cfg_edges_cfg == 4 && cfg_edges_core >= 3);
    if (first && !u_cfg.read_open && !cfg_arready)
      fail($sformatf("AXI4-Lite: cfg_arready low at clk_cfg edge %0d after rst_core_n and %0d after rst_cfg_n",
                     cfg_edges_core, cfg_edges_cfg));
    if (first && !u_cfg.write_open && !(cfg_awready && cfg_wready))
      fail($sformatf("AXI4-Lite: cfg_awready %0b cfg_wready %0b at clk_cfg edge %0d after rst_core_n and %0d after rst_cfg_n",
                     cfg_awready, cfg_wready, cfg_edges_core, cfg_edges_cfg));
  end

  // ---------------------------------------------------------------- packet-buffer address log
  bit          address_log = 1'b0;
  int          aw_log_id   [$];
  logic [31:0] ar_log_addr [$];
  int          ar_log_len  [$];

  always @(posedge clk_core)
    if (address_log && rst_core_n) begin
      if (pb_awvalid && pb_awready)
        aw_log_id.push_back(int'(pb_awid));
      if (pb_arvalid && pb_arready) begin
        ar_log_addr.push_back(pb_araddr);
        ar_log_len.push_back(int'(pb_arlen));
      end
    end

  // ---------------------------------------------------------------- register shadow
  logic [31:0] shadow_ctrl;
  logic [31:0] shadow_base;
  logic [31:0] shadow_limit;
  logic [31:0] shadow_tick;
  logic [31:0] shadow_max;
  logic [31:0] shadow_irq_enable;

  function automatic void shadow_reset();
    shadow_ctrl = 32'h0;
    shadow_base = 32'h0;
    shadow_limit = 32'd500;
    shadow_tick = 32'd7499;
    shadow_max = 32'd1536;
    shadow_irq_enable = 32'h0;
    pb_base_addr = 32'h0;
    aging_on = 1'b0;
  endfunction

  function automatic logic [31:0] strobe_merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++)
      merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
    return merged;
  endfunction

  function automatic logic [31:0] register_mask(logic [11:0] address);
    case (address)
      R_CTRL:       return 32'h0000_003F;
      R_PB_BASE:    return 32'hFFF0_0000;
      R_AGE_LIMIT:  return 32'h0000_0FFF;
      R_AGE_TICK:   return 32'h0000_FFFF;
      R_MAX_MSDU:   return 32'h0000_3FFF;
      R_IRQ_ENABLE: return 32'h0000_003F;
      default:      return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] shadow_of(logic [11:0] address);
    case (address)
      R_CTRL:       return shadow_ctrl;
      R_PB_BASE:    return shadow_base;
      R_AGE_LIMIT:  return shadow_limit;
      R_AGE_TICK:   return shadow_tick;
      R_MAX_MSDU:   return shadow_max;
      R_IRQ_ENABLE: return shadow_irq_enable;
      default:      return 32'h0;
    endcase
  endfunction

  function automatic void shadow_set(logic [11:0] address, logic [31:0] value);
    value &= register_mask(address);
    case (address)
      R_CTRL:       shadow_ctrl = value;
      R_PB_BASE:    shadow_base = value;
      R_AGE_LIMIT:  shadow_limit = value;
      R_AGE_TICK:   shadow_tick = value;
      R_MAX_MSDU:   shadow_max = value;
      R_IRQ_ENABLE: shadow_irq_enable = value;
      default:      ;
    endcase
    pb_base_addr = {shadow_base[31:20], 20'h0};
    aging_on = shadow_ctrl[5] && shadow_limit[11:0] != 12'hFFF;
  endfunction

  // ---------------------------------------------------------------- register access
  bit cfg_busy = 1'b0;

  task automatic cfg_write_raw(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int order,
                               output logic [1:0] resp, output bit done);
    cfg_w_address = address;
    cfg_w_data = data;
    cfg_w_strobe = strobe;
    cfg_w_order = order;
    cfg_w_request = 1'b1;
    while (cfg_w_request)
      @(posedge clk_core);
    resp = cfg_w_resp;
    done = cfg_w_done;
  endtask

  task automatic cfg_read_raw(logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                              output bit done);
    cfg_r_address = address;
    cfg_r_request = 1'b1;
    while (cfg_r_request)
      @(posedge clk_core);
    data = cfg_r_data;
    resp = cfg_r_resp;
    done = cfg_r_done;
  endtask

  task automatic cfg_lock();
    while (cfg_busy)
      @(posedge clk_core);
    cfg_busy = 1'b1;
  endtask

  task automatic csr_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, int order = 0,
                           logic [1:0] expect_resp = 2'b00);
    logic [1:0]  resp;
    bit          done;
    logic [31:0] prior;
    logic [31:0] after;
    cfg_lock();
    prior = shadow_of({address[11:2], 2'b00});
    cfg_write_raw(address, data, strobe, order, resp, done);
    cfg_busy = 1'b0;
    if (!done) begin
      fail($sformatf("register write %03h cut short", address));
      return;
    end
    if (resp != expect_resp)
      fail($sformatf("register write %03h = %08h: BRESP %0d, expected %0d", address, data, resp, expect_resp));
    if (resp == 2'b00 && register_mask({address[11:2], 2'b00}) != 0) begin
      after = strobe_merge(prior, data, strobe) & register_mask({address[11:2], 2'b00});
      if ({address[11:2], 2'b00} == R_CTRL)
        ctrl_history.push_back('{from_cycle: (u_cfg.aw_cycle > u_cfg.w_cycle) ? u_cfg.aw_cycle : u_cfg.w_cycle,
                                 to_cycle: u_cfg.b_cycle + 2, prior: prior[3:0], after: after[3:0]});
      shadow_set({address[11:2], 2'b00}, after);
    end
  endtask

  task automatic csr_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expect_resp = 2'b00);
    logic [1:0] resp;
    bit         done;
    cfg_lock();
    cfg_read_raw(address, data, resp, done);
    cfg_busy = 1'b0;
    if (!done) begin
      fail($sformatf("register read %03h cut short", address));
      return;
    end
    if (resp != expect_resp)
      fail($sformatf("register read %03h: RRESP %0d, expected %0d", address, resp, expect_resp));
  endtask

  task automatic csr_expect(logic [11:0] address, logic [31:0] wanted, string what);
    logic [31:0] data;
    csr_read(address, data);
    if (data !== wanted)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, wanted));
  endtask

  // ---------------------------------------------------------------- reset sequences
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Bench state follows rst_core_n at its falling edge, in one process.
  always @(negedge rst_core_n)
    if (cycle_now > 0)
      note_core_reset();

  function automatic void note_core_reset();
    u_score.core_reset();
    traffic_core_reset();
    ctrl_history.push_back('{from_cycle: cycle_now, to_cycle: cycle_now, prior: 4'h0, after: 4'h0});
    shadow_reset();
    pbm_werr_count = 0;
    pbm_rerr_count = 0;
    pbm_werr_burst = -1;
    pbm_rerr_beat = -1;
    rx_seen = 1'b0;
    core_in_reset = 1'b1;
  endfunction

  // Resets change half a cycle after a clk_core edge, away from every sampling edge.
  task automatic reset_pulse(int core_cycles, int cfg_cycles, bit move_phase = 1'b0, bit now = 1'b0);
    int longest;
    if (!now)
      @(negedge clk_core);
    #1;
    if (core_cycles > 0)
      rst_core_n = 1'b0;
    if (cfg_cycles > 0)
      rst_cfg_n = 1'b0;
    if (move_phase)
      phase_hold = 1'b1;
    longest = (core_cycles > cfg_cycles) ? core_cycles : cfg_cycles;
    for (int i = 1; i <= longest; i++) begin
      @(negedge clk_core);
      #1;
      if (i == core_cycles) begin
        rst_core_n = 1'b1;
        core_release = cycle_now;
        core_in_reset = 1'b0;
      end
      if (i == cfg_cycles)
        rst_cfg_n = 1'b1;
    end
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    longint      start;
    start = cycle_now;
    forever begin
      csr_read(R_STATUS, status);
      if (status[4])
        break;
      if (u_cfg.ar_cycle > core_release + READY_LIMIT + 4)
        fail($sformatf("STATUS.READY still 0 %0d cycles after rst_core_n rose", u_cfg.ar_cycle - core_release));
      if (cycle_now - start > 4000) begin
        fail("STATUS.READY never set after reset");
        break;
      end
    end
  endtask

  task automatic bring_up(bit other_edge);
    shadow_reset();
    core_in_reset = 1'b1;
    wait_cycles(4);
    if (other_edge)
      phase_hold = 1'b1;
    wait_cycles(6);
    @(negedge clk_core);
    #1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    core_release = cycle_now;
    core_in_reset = 1'b0;
    read_id();
    wait_ready();
  endtask

  // The block's size comes from ID[7:0], and every station loop of the run uses it.
  task automatic read_id();
    logic [31:0] value;
    csr_read(R_ID, value);
    if (value[31:8] !== 24'h52534D)
      fail($sformatf("ID reads %08h, expected 52534Dxx", value));
    if (value[7:0] < 8'd48 || value[7:0] > 8'd64) begin
      fail($sformatf("ID reads %08h: STATIONS %0d outside 48 to 64", value, value[7:0]));
      return;
    end
    stations = int'(value[7:0]);
    $display("ID %08h: %0d stations", value, stations);
  endtask

  function automatic logic [31:0] id_value();
    return {24'h52534D, 8'(stations)};
  endfunction

  task automatic configure(logic [31:0] ctrl, logic [11:0] base = 12'h123, int tick = 7499, int limit = 500,
                           int max_msdu = 1536, logic [5:0] irq_enable = 6'h3F);
    csr_write(R_PB_BASE, {base, 20'h0});
    csr_write(R_AGE_TICK, 32'(tick));
    csr_write(R_AGE_LIMIT, 32'(limit));
    csr_write(R_MAX_MSDU, 32'(max_msdu));
    csr_write(R_IRQ_ENABLE, 32'(irq_enable));
    csr_write(R_CTRL, ctrl);
  endtask

  // ---------------------------------------------------------------- traffic feeder
  int plan          [$];
  int lane_stations [LANES][$];
  int feed_mode     = 0;
  int feed_depth    = 1;
  int feed_rr       [LANES];
  int feed_run      [LANES];
  int feed_run_station [LANES];
  bit feeding       = 1'b0;
  int imp_crc       = 0;
  int imp_short     = 0;
  int imp_long      = 0;
  int imp_skip      = 0;
  int imp_dup       = 0;
  int imp_ahead     = 0;

  function automatic bit feed_lane(int l);
    int candidates [$];
    int s;
    int seg;
    int kind;
    int nwords;
    int start;
    int pick;
    int low;
    if (feed_mode == 1)
      candidates = plan;
    else
      candidates = lane_stations[l];
    if (candidates.size() == 0)
      return 1'b0;

    // station
    s = -1;
    if (feed_mode == 2 && feed_run[l] > 0 && snd_pick(feed_run_station[l]) >= 0) begin
      s = feed_run_station[l];
    end else begin
      start = (feed_mode == 1) ? rnd_range(RS_GEN, 0, candidates.size() - 1) : feed_rr[l];
      for (int i = 0; i < candidates.size() && s < 0; i++)
        if (snd_pick(candidates[(start + i) % candidates.size()]) >= 0) begin
          s = candidates[(start + i) % candidates.size()];
          feed_rr[l] = (start + i + 1) % candidates.size();
        end
      if (s < 0)
        return 1'b0;
      if (feed_mode == 2) begin
        feed_run_station[l] = s;
        feed_run[l] = (s < 8) ? rnd_range(RS_GEN, 3, 8) : rnd_range(RS_GEN, 1, 3);
      end
    end
    if (feed_mode == 2)
      feed_run[l]--;

    // duplicate of an acknowledged PB
    pick = rnd_range(RS_GEN, 0, 99);
    if (pick < imp_dup && snd_oldest[s] > 0) begin
      low = (snd_oldest[s] > 40) ? snd_oldest[s] - 40 : 0;
      seg = rnd_range(RS_GEN, low, snd_oldest[s] - 1);
      if (seg_ack[s][seg]) begin
        tx_send(tx_seg(l, s, seg, 1'b0));
        return 1'b1;
      end
    end

    // PB beyond the sender window
    pick -= imp_dup;
    if (pick >= 0 && pick < imp_ahead) begin
      seg = snd_oldest[s] + WINDOW + rnd_range(RS_GEN, 0, 6);
      if (seg < snd_plan[s] && !seg_ack[s][seg] && seg_inflight[s][seg] == 0) begin
        tx_send(tx_seg(l, s, seg, 1'b0));
        return 1'b1;
      end
    end

    // next PB, holes and damage
    seg = snd_pick(s, rnd_pct(RS_GEN, imp_skip) ? 1 : 0);
    if (seg < 0)
      seg = snd_pick(s);
    kind = K_GOOD;
    nwords = PB_WORDS;
    pick = rnd_range(RS_GEN, 0, 99);
    if (pick < imp_crc) begin
      kind = rnd_pct(RS_GEN, 50) ? K_CRC_BODY : K_CRC_CHECK;
    end else if (pick < imp_crc + imp_short) begin
      kind = K_SHORT;
      nwords = rnd_range(RS_GEN, 1, 129);
    end else if (pick < imp_crc + imp_short + imp_long) begin
      kind = K_LONG;
      nwords = rnd_range(RS_GEN, 131, 160);
    end
    tx_send(tx_seg(l, s, seg, seg == snd_oldest[s], kind, nwords));
    return 1'b1;
  endfunction

  always @(posedge clk_core) begin
    if (feeding && !core_in_reset)
      for (int l = 0; l < LANES; l++)
        while (lane_queue[l].size() < feed_depth)
          if (!feed_lane(l))
            break;
  end

  function automatic bit traffic_done();
    foreach (plan[i])
      if (!snd_done(plan[i]) || snd_busy(plan[i]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void plan_clear();
    plan.delete();
    for (int l = 0; l < LANES; l++) begin
      lane_stations[l].delete();
      feed_rr[l] = 0;
      feed_run[l] = 0;
    end
  endfunction

  // streams of whole PBs
  function automatic void plan_station(int s, int segs, int base = -1);
    if (seg_total(s) == 0)
      ssn_base[s] = (base >= 0) ? base : rnd_range(RS_GEN, 0, 65535);
    gen_to_segs(s, seg_total(s) + segs);
    plan.push_back(s);
  endfunction

  task automatic run_traffic(longint limit, string what);
    longint start;
    start = cycle_now;
    feeding = 1'b1;
    while (!traffic_done()) begin
      wait_cycles(8);
      if (cycle_now - start > limit) begin
        fail($sformatf("%s: traffic not acknowledged within %0d cycles", what, limit));
        break;
      end
    end
    feeding = 1'b0;
  endtask

  task automatic wait_quiet(longint limit, string what);
    longint start;
    settle();
    start = cycle_now;
    while (!u_score.is_quiet) begin
      wait_cycles(8);
      if (cycle_now - start > limit) begin
        fail($sformatf("%s: not quiet after %0d cycles (lanes idle %0b, packet buffer outstanding %0d, unlanded %0d, missing frames %0d)",
                       what, limit, lanes_idle(), pbm_outstanding, u_score.unlanded_all, u_score.missing_all));
        break;
      end
    end
  endtask

  task automatic wait_lanes(longint limit, string what);
    longint start;
    start = cycle_now;
    while (!lanes_idle()) begin
      wait_cycles(4);
      if (cycle_now - start > limit) begin
        fail($sformatf("%s: PBs still waiting for their verdict after %0d cycles", what, limit));
        break;
      end
    end
    wait_cycles(2);
  endtask

  function automatic void send(int id);
    tx_send(id);
  endfunction

  // A read-back of a station's window: a PB far behind any head changes nothing.
  function automatic int probe(int lane, int s, int verdict, int head, int active);
    int id;
    id = tx_probe(lane, s, 16'(ssn_base[s] - 16'd20000), 1'b0);
    tx_expect(id, verdict, head, active);
    tx_send(id);
    return id;
  endfunction

  task automatic final_probes(string what);
    int id;
    wait_cycles(200);
    foreach (plan[i])
      if (snd_plan[plan[i]] > 0 && u_score.active_of(plan[i]))
        id = probe(plan[i] % LANES, plan[i], V_DUPLICATE, int'(seg_ssn(plan[i], snd_plan[plan[i]])), 1);
    wait_lanes(4000, what);
  endtask

  // ---------------------------------------------------------------- counters and interrupt
  task automatic check_counters(string what);
    logic [31:0] value;
    longint      wanted;
    string       names [COUNTERS];
    names = '{"ACCEPTED", "DUPLICATE", "AHEAD", "NO_WINDOW", "CRC_ERROR", "FRAMING_ERROR", "BAD_STATION",
              "LANE_DISABLED", "LANDED", "MSDU", "ICV_ERROR", "FRAME_ERROR", "DISCARD", "DISCARD_DATA",
              "WRITE_ERROR", "READ_ERROR"};
    for (int i = 0; i < COUNTERS; i++) begin
      csr_read(R_COUNTERS + 12'(4 * i), value);
      if (u_score.expect_count[i] >= 0)
        wanted = u_score.expect_count[i];
      else if (i == C_FRAME_ERROR || i == C_DISCARD || i == C_DISCARD_DATA)
        wanted = 0;
      else if (i == C_WRITE_ERROR)
        wanted = pbm_werr_count;
      else if (i == C_READ_ERROR)
        wanted = pbm_rerr_count;
      else
        wanted = u_score.counts[i];
      if (longint'(value) != wanted)
        fail($sformatf("%s: CNT_%s reads %0d, expected %0d", what, names[i], value, wanted));
    end
  endtask

  function automatic logic [5:0] irq_expected();
    logic [5:0] bits;
    bits = '0;
    bits[IRQ_CRC] = u_score.counts[V_CRC_ERROR] != 0;
    bits[IRQ_FRAMING] = u_score.counts[V_FRAMING_ERROR] != 0 || u_score.expect_count[C_FRAME_ERROR] > 0;
    bits[IRQ_DISCARD] = u_score.expect_count[C_DISCARD] > 0;
    bits[IRQ_WRITE] = pbm_werr_count != 0;
    bits[IRQ_READ] = pbm_rerr_count != 0;
    bits[IRQ_ICV] = u_score.counts[C_ICV_ERROR] != 0;
    return bits;
  endfunction

  task automatic check_irq(string what, logic [5:0] bits);
    logic [31:0] value;
    csr_read(R_IRQ_STATUS, value);
    if (value !== {26'h0, bits})
      fail($sformatf("%s: IRQ_STATUS reads %08h, expected %08h", what, value, {26'h0, bits}));
    wait_cycles(4);
    if (irq !== |(value[5:0] & shadow_irq_enable[5:0]))
      fail($sformatf("%s: irq %0b with IRQ_STATUS %02h and IRQ_ENABLE %02h", what, irq, value[5:0], shadow_irq_enable[5:0]));
  endtask

  // ---------------------------------------------------------------- run end
  int     min_records = 1;
  int     min_msdus   = 1;
  string  test_name   = "workload";
  int     seed        = 1;

  bit test_done = 1'b0;

  initial begin
    wait (test_done);
    finish_run();
  end

  task automatic finish_run();
    @(negedge clk_core);
    #1;
    u_score.final_checks();
    if (u_score.records < min_records)
      fail($sformatf("only %0d SACK records, the test needs %0d", u_score.records, min_records));
    if (u_score.msdu_total < min_msdus)
      fail($sformatf("only %0d MSDUs, the test needs %0d", u_score.msdu_total, min_msdus));
    $display("summary: test %s seed %0d cycles %0d records %0d PBs sent %0d landings %0d MSDUs %0d", test_name, seed,
             cycle_now, u_score.records, tx.size(), u_score.landings, u_score.msdu_total);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed, first: %s", errors, first_error);
    $finish;
  endtask

  longint watchdog_cycles = WATCHDOG_CYCLES;

  initial begin
    #(period_ns * real'(WATCHDOG_CYCLES));
    while (cycle_now < watchdog_cycles)
      @(posedge clk_core);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  always @(posedge clk_core)
    if (errors > 60) begin
      $display("BENCH FAIL: %0d checks failed, first: %s", errors, first_error);
      $finish;
    end

  // ---------------------------------------------------------------- test tasks
  task automatic wait_verdict(int id, longint limit = 6000);
    longint start;
    start = cycle_now;
    while (tx[id].verdict < 0) begin
      @(posedge clk_core);
      if (cycle_now - start > limit) begin
        fail($sformatf("no SACK record for tx%0d (station %0d SSN %0d) within %0d cycles", id, tx[id].station,
                       tx[id].header[15:0], limit));
        return;
      end
    end
  endtask

  task automatic settle();
    int mark;
    mark = u_score.refreshes;
    while (u_score.refreshes < mark + 2)
      @(posedge clk_core);
  endtask

  task automatic wait_station(int s, longint limit, string what);
    longint start;
    settle();
    start = cycle_now;
    while (u_score.missing_of[s] != 0) begin
      wait_cycles(4);
      if (cycle_now - start > limit) begin
        fail($sformatf("%s: station %0d frames not delivered within %0d cycles", what, s, limit));
        return;
      end
    end
  endtask

  task automatic wait_frame(int s, int f, longint limit, string what);
    longint start;
    start = cycle_now;
    while (!frame_got[s][f]) begin
      wait_cycles(2);
      if (cycle_now - start > limit) begin
        fail($sformatf("%s: station %0d frame %0d not delivered within %0d cycles", what, s, f, limit));
        return;
      end
    end
  endtask

  task automatic wait_landed(longint limit, string what);
    longint start;
    settle();
    start = cycle_now;
    while (u_score.unlanded_all != 0 || pbm_outstanding != 0 || !lanes_idle()) begin
      wait_cycles(4);
      if (cycle_now - start > limit) begin
        fail($sformatf("%s: PBs not landed within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  function automatic int send_seg(int lane, int s, int seg, bit oldest, int verdict = -1, int head = -1,
                                  int active = -1, int kind = K_GOOD, int nwords = PB_WORDS);
    int id;
    id = tx_seg(lane, s, seg, oldest, kind, nwords);
    tx_expect(id, verdict, head, active);
    tx_send(id);
    return id;
  endfunction

  // rest of a stream, in order
  task automatic send_rest(int s, int from, int lanes = 3);
    int id;
    id = -1;
    for (int seg = from; seg < snd_plan[s]; seg++)
      id = send_seg((lanes == 3) ? seg % 3 : lanes, s, seg, 1'b0);
    if (id >= 0)
      wait_verdict(id, 20000);
  endtask

  function automatic int ssn_of(int s, int seg);
    return int'(seg_ssn(s, seg));
  endfunction

  function automatic void new_station(int s, int base);
    ssn_base[s] = base;
    plan.push_back(s);
  endfunction

  function automatic longint sum_stalls();
    longint total;
    total = 0;
    for (int l = 0; l < LANES; l++)
      total += lane_stalls[l];
    return total;
  endfunction

  function automatic void backpressure(int level);
    sack_ready_pct = 100 - 3 * level;
    msdu_ready_pct = 100 - 3 * level;
    pbm_aw_stall = 2 * level;
    pbm_w_stall = 2 * level;
    pbm_b_delay_max = level;
    pbm_b_reorder = level != 0;
    pbm_ar_stall = 2 * level;
    pbm_r_latency = 4 + level / 2;
    pbm_r_jitter = level;
    pbm_r_gap = level;
    cfg_delay_max = level / 3;
    for (int l = 0; l < LANES; l++)
      lane_gap_pct[l] = level;
  endfunction

  // ================================================================ workload
  task automatic test_workload();
    longint stalls;
    real    rate;
    int     unused;
    bring_up(1'b0);
    configure(32'h1F);
    backpressure(0);
    u_score.latency_bound = SACK_ANY_LIMIT;
    min_records = 128 + 6 * stations;
    min_msdus = 64 + 2 * stations;

    // sustained four-lane phase
    gen_len_min = 40;
    gen_len_max = 1536;
    gen_pad_pct = 10;
    plan_clear();
    for (int s = 0; s < 16; s++) begin
      plan_station(s, 8);
      lane_stations[s % LANES].push_back(s);
    end
    feed_mode = 0;
    for (int l = 0; l < LANES; l++)
      lane_stalls[l] = 0;
    lane_measure = 1'b1;
    run_traffic(60000, "sustained four-lane phase");
    wait_lanes(4000, "sustained four-lane phase");
    lane_measure = 1'b0;
    stalls = sum_stalls();
    wait_quiet(30000, "sustained four-lane phase");
    $display("FIGURE lane_stall_cycles %0d", stalls);

    // release burst from every station
    csr_write(R_CTRL, 32'h0F);
    msdus_at_hold = u_score.counts[C_MSDU];
    plan_clear();
    for (int s = 0; s < stations; s++) begin
      if (seg_total(s) == 0)
        ssn_base[s] = rnd_range(RS_GEN, 0, 65535);
      unused = gen_frame(s, 1500);
      unused = gen_frame(s, 1500);
      gen_pad(s);
      snd_plan[s] = seg_total(s);
      plan.push_back(s);
      lane_stations[s % LANES].push_back(s);
    end
    run_traffic(60000, "release burst load");
    wait_landed(20000, "release burst load");
    if (u_score.counts[C_MSDU] != msdu_count_before_burst())
      fail("MSDUs were released while CTRL.RELEASE_EN was 0");
    rel_first = -1;
    rel_last = -1;
    rel_bytes = 0;
    rel_measure = 1'b1;
    csr_write(R_CTRL, 32'h1F);
    wait_quiet(60000, "release burst");
    rel_measure = 1'b0;
    rate = (rel_last >= rel_first && rel_first >= 0) ? real'(rel_bytes) / real'(rel_last - rel_first + 1) : 0.0;
    $display("FIGURE release_bytes_per_cycle %0.2f", rate);
    $display("release burst: %0d MSDU bytes in cycles %0d..%0d", rel_bytes, rel_first, rel_last);

    final_probes("workload");
    check_counters("workload");
    check_irq("workload", 6'h00);
  endtask

  longint msdus_at_hold = 0;

  function automatic longint msdu_count_before_burst();
    return msdus_at_hold;
  endfunction

  // ================================================================ SACK latency
  task automatic test_sack_latency();
    int     id;
    int     s;
    int     seg;
    int     lane;
    int     round [LANES];
    int     ids [$];
    longint worst;
    longint latency;
    longint start;
    bring_up(1'b1);
    configure(32'h0F);
    backpressure(0);
    u_score.latency_bound = SACK_ANY_LIMIT;
    min_records = 150;
    min_msdus = 100;
    gen_len_min = 40;
    gen_len_max = 1536;
    gen_pad_pct = 10;
    plan_clear();
    for (s = 0; s < 24; s++)
      plan_station(s, 10);

    // one PB at a time
    for (int n = 0; n < 72; n++) begin
      lane = n % LANES;
      s = n % 16;
      if (n == 64)
        csr_write(R_CTRL, 32'h07);
      case (n % 8)
        2: begin
          s = 16 + (n / 8) % 8;
          seg = snd_pick(s);
          id = tx_seg(lane, s, seg, 1'b0);
          tx_expect(id, V_NO_WINDOW, 0, 0);
        end
        3: begin
          if (snd_oldest[s] > 0)
            id = tx_seg(lane, s, snd_oldest[s] - 1, 1'b0);
          else
            id = tx_seg(lane, s, snd_pick(s), snd_pick(s) == snd_oldest[s]);
        end
        5: begin
          seg = snd_pick(s);
          id = tx_seg(lane, s, seg, seg == snd_oldest[s], K_CRC_BODY);
        end
        6: begin
          seg = snd_pick(s);
          id = tx_seg(lane, s, seg, seg == snd_oldest[s], K_SHORT, 1 + (n * 7) % 129);
        end
        7: id = tx_probe(lane, s, 16'(seg_ssn(s, snd_oldest[s]) + 16'd40), 1'b0);
        default: begin
          seg = snd_pick(s);
          id = tx_seg(lane, s, seg, seg == snd_oldest[s]);
        end
      endcase
      tx_send(id);
      ids.push_back(id);
      wait_lanes(3000, "contention-free latency");
      wait_cycles(12);
    end
    csr_write(R_CTRL, 32'h0F);
    worst = 0;
    foreach (ids[i]) begin
      latency = tx[ids[i]].sack_cycle - tx[ids[i]].last_cycle;
      if (latency > worst)
        worst = latency;
      if (latency > SACK_LIMIT)
        fail($sformatf("SACK latency %0d cycles for tx%0d (verdict %0d), limit %0d", latency, ids[i],
                       tx[ids[i]].verdict, SACK_LIMIT));
    end
    $display("FIGURE sack_latency_cycles %0d", worst);

    // four last words on one edge
    worst = 0;
    for (int r = 0; r < 12; r++) begin
      start = cycle_now + 6;
      for (lane = 0; lane < LANES; lane++) begin
        s = (r < 8) ? 16 + (r * LANES + lane) % 8 : r - 8;
        seg = snd_pick(s);
        round[lane] = tx_seg(lane, s, seg, seg == snd_oldest[s]);
        tx[round[lane]].start_cycle = start;
        tx_send(round[lane]);
      end
      wait_lanes(3000, "contended latency");
      wait_cycles(12);
      for (lane = 0; lane < LANES; lane++) begin
        if (tx[round[lane]].last_cycle != tx[round[0]].last_cycle)
          fail($sformatf("contended round %0d: last words accepted on edges %0d and %0d, not on one edge", r,
                         tx[round[0]].last_cycle, tx[round[lane]].last_cycle));
        latency = tx[round[lane]].sack_cycle - tx[round[lane]].last_cycle;
        if (latency > worst)
          worst = latency;
        if (latency > SACK_CONTENDED_LIMIT)
          fail($sformatf("contended round %0d: SACK latency %0d cycles on lane %0d, limit %0d", r, latency, lane,
                         SACK_CONTENDED_LIMIT));
      end
    end
    $display("FIGURE sack_contended_latency_cycles %0d", worst);

    // drain with the release running
    csr_write(R_CTRL, 32'h1F);
    feed_mode = 1;
    run_traffic(80000, "latency drain");
    wait_quiet(40000, "latency drain");
    final_probes("sack_latency");
    check_counters("sack_latency");
  endtask

  // ================================================================ random traffic
  bit monitor_on  = 1'b0;
  bit monitor_run = 1'b0;

  // counter monitor
  task automatic register_monitor();
    logic [31:0] last [COUNTERS];
    logic [31:0] value;
    int          index;
    monitor_run = 1'b1;
    for (int i = 0; i < COUNTERS; i++)
      last[i] = 0;
    while (monitor_on) begin
      index = rnd_range(RS_TEST, 0, COUNTERS);
      if (index == COUNTERS) begin
        csr_expect(R_ID, id_value(), "ID during traffic");
      end else begin
        csr_read(R_COUNTERS + 12'(4 * index), value);
        if (value < last[index])
          fail($sformatf("counter %03h went back from %0d to %0d", R_COUNTERS + 12'(4 * index), last[index], value));
        last[index] = value;
      end
      wait_cycles(rnd_range(RS_TEST, 0, 40));
    end
    monitor_run = 1'b0;
  endtask

  task automatic stop_monitor();
    monitor_on = 1'b0;
    while (monitor_run)
      wait_cycles(1);
  endtask

  task automatic test_random();
    int s;
    int used [MAX_STATIONS];
    bring_up(seed[0]);
    configure(32'h1F, 12'(rnd_range(RS_TEST, 0, 4095)));
    min_records = 150;
    min_msdus = 100;
    backpressure(8);
    sack_ready_pct = 70;
    msdu_ready_pct = 75;
    pbm_r_latency = 4;
    pbm_r_jitter = 10;
    cfg_delay_max = 3;
    gen_noise = 1'b1;
    gen_len_min = 1;
    gen_len_max = 1536;
    gen_pad_pct = 15;
    imp_crc = 6;
    imp_short = 3;
    imp_long = 2;
    imp_skip = 8;
    imp_dup = 5;
    imp_ahead = 4;
    plan_clear();
    for (int i = 0; i < stations; i++)
      used[i] = 0;
    for (int i = 0; i < 16; i++) begin
      do
        s = rnd_range(RS_TEST, 0, stations - 1);
      while (used[s] != 0);
      used[s] = 1;
      plan_station(s, 20, (i % 3 == 0) ? 65536 - rnd_range(RS_TEST, 1, 12) : -1);
    end
    feed_mode = 1;
    monitor_on = 1'b1;
    fork
      register_monitor();
    join_none
    run_traffic(200000, "random traffic");
    stop_monitor();
    imp_crc = 0;
    imp_short = 0;
    imp_long = 0;
    imp_skip = 0;
    imp_dup = 0;
    imp_ahead = 0;
    wait_quiet(40000, "random traffic");
    final_probes("random");
    check_counters("random");
    check_irq("random", irq_expected());
  endtask

  // ================================================================ lane and release errors
  // Burst grants rotate among the lanes that hold a full burst. With W taking one beat in eight,
  // a burst lasts 32 cycles and a lane refills one in 16, so every lane with body left holds a
  // full burst at each grant, and lanes 0, 2 and 3 must follow each other strictly.
  task automatic merge_rotation();
    int id;
    int s;
    int held;
    int last;
    int wanted;
    int lanes [3];
    int left [LANES];
    lanes = '{0, 2, 3};
    plan_clear();
    aw_log_id.delete();
    address_log = 1'b1;
    pbm_w_hold = 1'b1;
    foreach (lanes[i]) begin
      s = 40 + i;
      new_station(s, 2000 + 100 * i);
      gen_to_segs(s, 1);
      id = send_seg(lanes[i], s, 0, 1'b1, V_ACCEPTED, ssn_of(s, 0), 1);
    end
    wait_lanes(4000, "burst rotation load");
    wait_cycles(300);
    held = aw_log_id.size();
    pbm_w_every = 8;
    pbm_w_hold = 1'b0;
    wait_landed(6000, "burst rotation");
    pbm_w_every = 1;
    address_log = 1'b0;

    for (int l = 0; l < LANES; l++)
      left[l] = 0;
    foreach (lanes[i])
      left[lanes[i]] = 8;
    if (held == 0 || aw_log_id.size() != 24)
      fail($sformatf("burst rotation: %0d bursts while W was held and %0d in all, expected at least 1 and 24", held,
                     aw_log_id.size()));
    foreach (aw_log_id[i]) begin
      if (i >= held) begin
        last = aw_log_id[i - 1];
        wanted = -1;
        for (int step = 1; step <= LANES && wanted < 0; step++)
          if (left[(last + step) % LANES] > 0)
            wanted = (last + step) % LANES;
        if (aw_log_id[i] != wanted) begin
          fail($sformatf("burst rotation: burst %0d went to lane %0d after lane %0d, expected lane %0d", i,
                         aw_log_id[i], last, wanted));
          break;
        end
      end
      left[aw_log_id[i]]--;
    end
    for (int i = 0; i < 3; i++)
      wait_station(40 + i, 3000, "burst rotation");
  endtask

  // A resynchronising turn taken while another station waits reads only the first beat of a head
  // PB whose descriptor gives no frame boundary. The window of station 44 opens at PB 3101 inside
  // a 3,000-byte frame, so PBs 3101 to 3103 carry no boundary. PB 3101 lands last, so that the
  // station is queued with all three, and station 45 is queued behind it.
  task automatic resync_read_end();
    int          id;
    int          a;
    int          b;
    int          first;
    logic [31:0] offset;
    a = 44;
    b = 45;
    plan_clear();
    csr_write(R_CTRL, 32'h0F);
    new_station(a, 3100);
    void'(gen_frame(a, 3000));
    gen_to_segs(a, 9);
    seg_abandoned[a][0] = 1'b1;
    pbm_b_hold[3] = 1'b1;
    id = send_seg(3, a, 1, 1'b1, V_ACCEPTED, 3101, 1);
    wait_verdict(id);
    id = send_seg(1, a, 2, 1'b0, V_ACCEPTED, 3101, 1);
    id = send_seg(2, a, 3, 1'b0, V_ACCEPTED, 3101, 1);
    wait_verdict(id);
    wait_cycles(300);
    pbm_b_hold[3] = 1'b0;
    wait_landed(3000, "resynchronising read load");
    wait_cycles(150);
    new_station(b, 3200);
    gen_to_segs(b, 2);
    id = send_seg(3, b, 0, 1'b1, V_ACCEPTED, 3200, 1);
    wait_verdict(id);
    id = send_seg(3, b, 1, 1'b0, V_ACCEPTED, 3200, 1);
    wait_landed(3000, "resynchronising read load");
    wait_cycles(150);

    ar_log_addr.delete();
    ar_log_len.delete();
    address_log = 1'b1;
    csr_write(R_CTRL, 32'h1F);
    wait_station(b, 3000, "station waiting behind a resynchronisation");
    address_log = 1'b0;
    first = -1;
    foreach (ar_log_addr[i]) begin
      offset = ar_log_addr[i] - pb_base_addr;
      if (first < 0 && int'(offset) / STATION_SPAN == a)
        first = i;
    end
    if (first < 0) begin
      fail("resynchronising read: no read of the station");
    end else begin
      offset = ar_log_addr[first] - pb_base_addr;
      if (int'(offset) % STATION_SPAN != (3101 % WINDOW) * BODY_BYTES || ar_log_len[first] != 0)
        fail($sformatf("resynchronising read: first read at %08h length %0d, expected one beat at %08h",
                       ar_log_addr[first], ar_log_len[first] + 1,
                       pb_base_addr + 32'(a * STATION_SPAN + (3101 % WINDOW) * BODY_BYTES)));
    end
    send_rest(a, 4, 2);
    wait_station(a, 4000, "after a resynchronisation without a boundary");
  endtask

  task automatic test_errors();
    int          id;
    int          s;
    int          f;
    int          slot;
    int          bad_stations;
    logic [31:0] value;
    bring_up(1'b0);
    configure(32'h1F);
    backpressure(0);
    u_score.latency_bound = SACK_ANY_LIMIT;
    min_records = 40;
    min_msdus = 20;
    gen_len_min = 40;
    gen_len_max = 1536;
    gen_pad_pct = 0;
    plan_clear();

    // CRC errors
    s = 0;
    new_station(s, 1000);
    gen_to_segs(s, 4);
    id = send_seg(0, s, 0, 1'b1, V_CRC_ERROR, 0, 0, K_CRC_BODY);
    wait_verdict(id);
    id = send_seg(1, s, 1, 1'b0, V_NO_WINDOW, 0, 0);
    wait_verdict(id);
    id = send_seg(0, s, 0, 1'b1, V_ACCEPTED, 1000, 1);
    wait_verdict(id);
    id = send_seg(2, s, 1, 1'b0, V_CRC_ERROR, -1, 1, K_CRC_CHECK);
    wait_verdict(id);
    wait_cycles(8);
    csr_expect(R_IRQ_STATUS, 32'h01, "IRQ_STATUS after CRC errors");
    wait_cycles(4);
    if (irq !== 1'b1)
      fail("irq low with IRQ_STATUS.CRC_ERROR and its enable set");
    csr_write(R_IRQ_STATUS, 32'h01);
    csr_expect(R_IRQ_STATUS, 32'h00, "IRQ_STATUS after W1C");
    wait_cycles(4);
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS was cleared");

    // framing errors
    s = 1;
    new_station(s, 2000);
    gen_to_segs(s, 4);
    id = send_seg(1, s, 0, 1'b1, V_FRAMING_ERROR, 0, 0, K_SHORT, 50);
    id = send_seg(1, s, 0, 1'b1, V_FRAMING_ERROR, 0, 0, K_LONG, 140);
    for (int i = 0; i < 6; i++)
      id = send_seg(2, s, 0, 1'b1, V_FRAMING_ERROR, 0, 0, K_SHORT, 1);
    id = send_seg(3, s, 0, 1'b1, V_FRAMING_ERROR, 0, 0, K_SHORT, 129);
    id = send_seg(3, s, 0, 1'b1, V_FRAMING_ERROR, 0, 0, K_LONG, 131);
    wait_lanes(4000, "framing errors");
    id = send_seg(0, s, 0, 1'b1, V_ACCEPTED, 2000, 1);
    wait_verdict(id);
    id = send_seg(0, s, 1, 1'b0, V_FRAMING_ERROR, -1, 1, K_SHORT, 2);
    wait_verdict(id);

    // disabled lane
    csr_write(R_CTRL, 32'h1B);
    s = 2;
    new_station(s, 3000);
    gen_to_segs(s, 3);
    id = send_seg(2, s, 0, 1'b1, V_LANE_DISABLED, 0, 0);
    id = send_seg(2, s, 0, 1'b1, V_LANE_DISABLED, 0, 0, K_CRC_BODY);
    id = send_seg(2, s, 0, 1'b1, V_LANE_DISABLED, 0, 0, K_SHORT, 7);
    id = send_seg(2, s, 0, 1'b1, V_LANE_DISABLED, 0, 0, K_LONG, 150);
    if (stations < MAX_STATIONS) begin
      id = tx_probe(2, MAX_STATIONS - 1, 16'd7, 1'b1);
      tx_expect(id, V_LANE_DISABLED, 0, 0);
      tx_send(id);
    end
    wait_lanes(4000, "disabled lane");
    csr_write(R_CTRL, 32'h1F);

    // stations at or above STATIONS, lane status first
    bad_stations = 0;
    for (int b = stations; b < MAX_STATIONS; b++) begin
      id = tx_probe(b % LANES, b, 16'(100 * b), 1'b1);
      tx_expect(id, V_BAD_STATION, 0, 0);
      tx_send(id);
      bad_stations++;
    end
    if (stations < MAX_STATIONS) begin
      id = tx_probe(0, MAX_STATIONS - 1, 16'd7, 1'b1, K_CRC_CHECK);
      tx_expect(id, V_CRC_ERROR, 0, 0);
      tx_send(id);
      id = tx_probe(1, stations, 16'd7, 1'b1, K_SHORT, 20);
      tx_expect(id, V_FRAMING_ERROR, 0, 0);
      tx_send(id);
    end
    wait_lanes(4000, "stations beyond STATIONS");
    wait_cycles(8);
    csr_expect(R_COUNTERS + 12'(4 * V_BAD_STATION), 32'(bad_stations), "CNT_BAD_STATION");
    u_score.expect_count[V_BAD_STATION] = bad_stations;
    if (bad_stations > 0)
      $display("errors: %0d PBs for stations %0d to %0d", bad_stations, stations, MAX_STATIONS - 1);
    else
      $display("errors: %0d stations, so no station number is out of range", stations);

    // ICV mismatches
    s = 3;
    new_station(s, 4000);
    f = gen_frame(s, 300);
    f = gen_frame(s, 700, 1'b1);
    f = gen_frame(s, 1, 1'b1);
    f = gen_frame(s, 200);
    gen_pad(s);
    gen_to_segs(s, 3);

    // write error in a payload
    s = 4;
    new_station(s, 5000);
    f = gen_frame(s, 1500);
    f = gen_frame(s, 200);
    gen_to_segs(s, 4);
    slot = (5000 + 1) % WINDOW;
    pbm_werr_burst = s * STATION_SPAN + slot * BODY_BYTES + 3 * 64;

    feed_mode = 1;
    run_traffic(60000, "error cases");
    wait_quiet(30000, "error cases");
    if (pbm_werr_count != 1)
      fail("the write error was never injected");

    // release framing errors and padding
    csr_write(R_MAX_MSDU, 32'd1000);
    plan_clear();
    s = 6;
    new_station(s, 7000);
    f = gen_frame(s, 500);
    f = gen_bad_header(s, 1001);
    gen_fill(s, stream_room(s));
    f = gen_frame(s, 1000);
    f = gen_frame(s, stream_room(s) - 6);
    f = gen_frame(s, 505);
    f = gen_frame(s, 100);
    gen_pad(s);
    f = gen_frame(s, 60);
    gen_pad(s);
    gen_to_segs(s, 2);
    u_score.expect_count[C_FRAME_ERROR] = 1;
    run_traffic(60000, "release framing errors");
    wait_quiet(30000, "release framing errors");
    csr_write(R_MAX_MSDU, 32'd1536);

    // read error in a payload
    csr_write(R_CTRL, 32'h0F);
    s = 5;
    plan_clear();
    new_station(s, 6000);
    f = gen_frame(s, 1500);
    frame_err[s][f] = 3;
    f = gen_frame(s, 300);
    gen_to_segs(s, 4);
    feed_mode = 1;
    run_traffic(20000, "read error load");
    wait_landed(10000, "read error load");
    slot = (6000 + 1) % WINDOW;
    pbm_rerr_beat = s * STATION_SPAN + slot * BODY_BYTES + 10 * 16;
    csr_write(R_CTRL, 32'h1F);
    wait_quiet(30000, "read error");
    if (pbm_rerr_count != 1)
      fail("the read error was never injected");

    plan_clear();
    for (s = 0; s < 7; s++)
      plan.push_back(s);
    final_probes("errors");
    check_counters("errors");
    check_irq("errors", (stations < MAX_STATIONS) ? 6'h3B : 6'h3A);
    csr_write(R_IRQ_STATUS, 32'h3F);
    check_irq("errors after clearing", 6'h00);

    merge_rotation();
    resync_read_end();
  endtask

  // ================================================================ aging
  // A window expires between 30 and 31 ticks of 64 cycles after its stamp. A probe before
  // STAMP_SAFE sees it unchanged, one at STAMP_AFTER sees the discard or close, and an emptied
  // window stays active until at least STAMP_SAFE after that.
  localparam int AGE_TICK_CYCLES = 64;
  localparam int AGE_LIMIT_TICKS = 30;
  localparam int STAMP_SAFE      = 1800;
  localparam int STAMP_AFTER     = 2900;

  int data_discards = 0;

  task automatic wait_until(longint at);
    while (cycle_now < at)
      @(posedge clk_core);
  endtask

  // empty window closes
  task automatic aging_empty();
    int     id;
    int     s;
    longint stamp;
    s = 10;
    new_station(s, 100);
    gen_to_segs(s, 3);
    id = send_seg(0, s, 0, 1'b1, V_ACCEPTED, 100, 1);
    wait_verdict(id);
    id = send_seg(1, s, 1, 1'b0, V_ACCEPTED);
    id = send_seg(2, s, 2, 1'b0, V_ACCEPTED);
    wait_verdict(id);
    wait_station(s, 4000, "aging empty window");
    wait_cycles(100);
    id = probe(0, s, V_DUPLICATE, 103, 1);
    wait_verdict(id);
    stamp = cycle_now;
    wait_until(stamp + STAMP_AFTER);
    id = probe(1, s, V_NO_WINDOW, 0, 0);
    wait_verdict(id);
  endtask

  // DR-4: CRC error on the first PB
  task automatic aging_first_crc();
    int id;
    int s;
    s = 11;
    new_station(s, 200);
    gen_to_segs(s, 3);
    id = send_seg(0, s, 0, 1'b1, V_CRC_ERROR, 0, 0, K_CRC_BODY);
    wait_verdict(id);
    id = send_seg(1, s, 1, 1'b0, V_NO_WINDOW, 0, 0);
    wait_verdict(id);
    id = send_seg(0, s, 0, 1'b1, V_ACCEPTED, 200, 1);
    wait_verdict(id);
    id = send_seg(1, s, 1, 1'b0, V_ACCEPTED);
    id = send_seg(2, s, 2, 1'b0, V_ACCEPTED);
    wait_verdict(id);
    wait_station(s, 4000, "CRC error on the first PB");
  endtask

  // DR-4: late hole after a discard
  task automatic aging_late_hole();
    int     id;
    int     s;
    longint stamp;
    s = 12;
    new_station(s, 300);
    void'(gen_frame(s, 700));
    gen_to_segs(s, 8);
    id = send_seg(0, s, 0, 1'b1, V_ACCEPTED, 300, 1);
    wait_verdict(id);
    stamp = tx[id].last_cycle;
    for (int seg = 2; seg <= 5; seg++)
      id = send_seg(seg % 3, s, seg, 1'b0, V_ACCEPTED, 300, 1);
    wait_verdict(id);
    id = probe(0, s, V_DUPLICATE, 300, 1);
    wait_verdict(id);
    wait_until(stamp + STAMP_AFTER);
    id = probe(1, s, V_DUPLICATE, 306, 1);
    wait_verdict(id);
    id = send_seg(2, s, 1, 1'b0, V_DUPLICATE, 306, 1);
    wait_verdict(id);
    id = send_seg(0, s, 6, 1'b0, V_ACCEPTED, 306, 1);
    wait_verdict(id);
    send_rest(s, 7);
    data_discards++;
  endtask

  // full window behind a lost PB
  task automatic aging_full_window();
    int     id;
    int     s;
    longint stamp;
    s = 15;
    new_station(s, 10);
    void'(gen_frame(s, 200));
    void'(gen_frame(s, 600));
    gen_to_segs(s, 34);
    id = send_seg(0, s, 0, 1'b1, V_ACCEPTED, 10, 1);
    wait_verdict(id);
    stamp = tx[id].last_cycle;
    for (int seg = 2; seg < 32; seg++)
      id = send_seg(seg % LANES, s, seg, 1'b0, V_ACCEPTED, 10, 1);
    wait_verdict(id);
    id = send_seg(0, s, 32, 1'b0, V_AHEAD, 10, 1);
    wait_verdict(id);
    if (tx[id].sack_cycle > stamp + STAMP_SAFE)
      fail("full window case: the window did not fill before its limit could run out");
    wait_frame(s, 0, 3000, "frame before the lost PB");
    wait_until(stamp + STAMP_AFTER);
    id = send_seg(1, s, 32, 1'b0, V_ACCEPTED, 42, 1);
    wait_verdict(id);
    send_rest(s, 33);
    seg_abandoned[s][1] = 1'b1;
    data_discards++;
  endtask

  // length beyond the window
  task automatic aging_long_length();
    int id;
    int s;
    s = 16;
    new_station(s, 500);
    void'(gen_frame(s, 300));
    void'(gen_bad_header(s, 16383));
    gen_fill(s, stream_room(s));
    gen_to_segs(s, 4);
    id = send_seg(1, s, 0, 1'b1, V_ACCEPTED, 500, 1);
    wait_verdict(id);
    for (int seg = 1; seg < snd_plan[s]; seg++)
      id = send_seg(seg % 3, s, seg, 1'b0, V_ACCEPTED);
    wait_verdict(id);
    wait_station(s, 6000, "length beyond the window");
  endtask

  // window reopens inside a frame
  task automatic aging_reopen();
    int     id;
    int     s;
    longint stamp;
    s = 17;
    new_station(s, 600);
    gen_to_segs(s, 3);
    void'(gen_frame(s, 1312));
    gen_to_segs(s, 8);
    id = send_seg(0, s, 0, 1'b1, V_ACCEPTED, 600, 1);
    wait_verdict(id);
    id = send_seg(1, s, 1, 1'b0, V_ACCEPTED);
    id = send_seg(2, s, 2, 1'b0, V_ACCEPTED);
    wait_verdict(id);
    wait_station(s, 4000, "before the reopen");
    wait_cycles(100);
    id = probe(0, s, V_DUPLICATE, 603, 1);
    wait_verdict(id);
    stamp = cycle_now;
    wait_until(stamp + STAMP_AFTER);
    id = probe(2, s, V_NO_WINDOW, 0, 0);
    wait_verdict(id);
    seg_abandoned[s][3] = 1'b1;
    seg_abandoned[s][4] = 1'b1;
    id = send_seg(0, s, 5, 1'b1, V_ACCEPTED, 605, 1);
    wait_verdict(id);
    send_rest(s, 6);
    wait_station(s, 4000, "after the reopen");
  endtask

  // discard waits for a landing, on lane 3
  task automatic aging_in_flight();
    int     id;
    int     s;
    longint stamp;
    longint released;
    s = 18;
    new_station(s, 700);
    void'(gen_frame(s, 700));
    gen_to_segs(s, 6);
    id = send_seg(3, s, 0, 1'b1, V_ACCEPTED, 700, 1);
    wait_verdict(id);
    stamp = tx[id].last_cycle;
    wait_cycles(300);
    pbm_b_hold[3] = 1'b1;
    id = send_seg(3, s, 2, 1'b0, V_ACCEPTED, 700, 1);
    wait_verdict(id);
    wait_until(stamp + STAMP_AFTER);
    id = probe(0, s, V_DUPLICATE, 700, 1);
    wait_verdict(id);
    pbm_b_hold[3] = 1'b0;
    released = cycle_now;
    wait_until(released + 900);
    id = probe(1, s, V_DUPLICATE, 703, 1);
    wait_verdict(id);
    id = send_seg(3, s, 3, 1'b0, V_ACCEPTED, 703, 1);
    wait_verdict(id);
    send_rest(s, 4, 3);
    seg_abandoned[s][1] = 1'b1;
    data_discards++;
  endtask

  // discard racing verdicts
  task automatic aging_racing_verdicts();
    int     id;
    int     s;
    int     next;
    longint stamp;
    s = 19;
    new_station(s, 800);
    void'(gen_frame(s, 700));
    gen_to_segs(s, 30);
    id = send_seg(0, s, 0, 1'b1, V_ACCEPTED, 800, 1);
    wait_verdict(id);
    stamp = tx[id].last_cycle;
    for (int seg = 2; seg < 6; seg++)
      id = send_seg(seg % 3, s, seg, 1'b0, V_ACCEPTED, 800, 1);
    wait_verdict(id);
    wait_until(stamp + AGE_TICK_CYCLES * AGE_LIMIT_TICKS - 700);
    next = 6;
    for (int i = 0; i < 60; i++) begin
      if (i % 6 == 5)
        id = send_seg(i % 3, s, next++, 1'b0);
      else
        id = send_seg(i % 3, s, 3, 1'b0, V_DUPLICATE);
      wait_cycles(45);
    end
    wait_verdict(id);
    send_rest(s, next);
    seg_abandoned[s][1] = 1'b1;
    data_discards++;
  endtask

  // DR-6: stale stalled mark, complete window landed while the release is held
  task automatic aging_fresh_burst();
    int     id;
    int     s;
    longint stamp;
    s = 13;
    plan_clear();
    new_station(s, 900);
    gen_to_segs(s, 2);
    void'(gen_frame(s, 800));
    gen_to_segs(s, 6);
    id = send_seg(0, s, 0, 1'b1, V_ACCEPTED, 900, 1);
    wait_verdict(id);
    id = send_seg(1, s, 1, 1'b0, V_ACCEPTED);
    wait_verdict(id);
    wait_station(s, 4000, "before the burst");
    wait_cycles(100);
    id = probe(0, s, V_DUPLICATE, 902, 1);
    wait_verdict(id);

    // PB 902 alone holds the start of a frame that ends in PB 903, so the station is marked stalled
    id = send_seg(0, s, 2, 1'b0, V_ACCEPTED, 902, 1);
    wait_verdict(id);
    stamp = tx[id].last_cycle;
    wait_cycles(600);
    csr_write(R_CTRL, 32'h2F);

    // rest of the window lands before the limit
    wait_until(stamp + STAMP_SAFE - 500);
    for (int seg = 3; seg < 6; seg++)
      id = send_seg(seg - 3, s, seg, 1'b0, V_ACCEPTED, 902, 1);
    wait_verdict(id);
    wait_landed(1000, "window completed while the release is held");
    wait_until(stamp + STAMP_AFTER);
    id = probe(0, s, V_DUPLICATE, 902, 1);
    wait_verdict(id);
    csr_write(R_CTRL, 32'h3F);
    wait_station(s, 6000, "complete window after the limit");
  endtask

  // discard waits for the release's turn
  task automatic aging_busy_release();
    int          id;
    int          s;
    int          first;
    logic [31:0] before_count;
    logic [31:0] count;
    longint      stamp;
    longint      released;
    s = 20;
    plan_clear();
    new_station(s, 1000);
    first = gen_frame(s, 800);
    void'(gen_frame(s, 600));
    gen_to_segs(s, 6);
    frame_fate[s][first] = FATE_MUST;
    csr_read(R_COUNTERS + 12'(4 * C_DISCARD_DATA), before_count);

    // PB 1002 is lost, and the MSDU receiver holds the first frame in mid-transfer
    msdu_hold = 1'b1;
    id = send_seg(0, s, 0, 1'b1, V_ACCEPTED, 1000, 1);
    wait_verdict(id);
    stamp = tx[id].last_cycle;
    id = send_seg(1, s, 1, 1'b0, V_ACCEPTED, 1000, 1);
    id = send_seg(2, s, 3, 1'b0, V_ACCEPTED, 1000, 1);
    wait_verdict(id);
    wait_until(stamp + STAMP_AFTER);
    id = probe(2, s, V_DUPLICATE, -1, 1);
    wait_verdict(id);
    if (tx[id].head_seen != 1000 && tx[id].head_seen != 1001)
      fail($sformatf("busy release case: head %0d while the first frame is held, expected 1000 or 1001",
                     tx[id].head_seen));
    msdu_hold = 1'b0;
    released = cycle_now;
    wait_frame(s, first, 3000, "frame streamed while the limit ran out");

    // The stamp moved when the first PB was consumed, which may have been during the hold, so
    // the discard is found through its counter and read back at once.
    count = before_count;
    while (count == before_count && cycle_now < released + STAMP_AFTER + 600)
      csr_read(R_COUNTERS + 12'(4 * C_DISCARD_DATA), count);
    if (count != before_count + 1)
      fail($sformatf("busy release case: CNT_DISCARD_DATA went from %0d to %0d, expected one discard", before_count,
                     count));
    id = probe(0, s, V_DUPLICATE, 1004, 1);
    wait_verdict(id);
    id = send_seg(0, s, 4, 1'b0, V_ACCEPTED, 1004, 1);
    wait_verdict(id);
    send_rest(s, 5);
    seg_abandoned[s][2] = 1'b1;
    data_discards++;
  endtask

  // Every station gets a turn that ends on a lost PB inside its first frame, after the turns of
  // other stations, and must be marked stalled and have its window dropped at the limit. The case
  // runs after the drain, so that a station that an earlier case used continues its stream. The
  // stations go through in groups of three, and a group starts only after the previous group has
  // been discarded. Each stalled turn is then followed by at most two others before its discard,
  // so its entry in the four-entry advance queue is never the one left at the read pointer, and a
  // mark taken from that stale entry cannot stand in for the right one.
  localparam int STALL_GROUP = 3;
  localparam int STALL_LIMIT = 2;

  task automatic aging_stall_every_station();
    int          id;
    int          first [MAX_STATIONS];
    int          members;
    int          lane;
    int          s;
    logic [31:0] before_count;
    logic [31:0] count;
    longint      start;

    // Every window closes first, so that each group opens its own windows. The limit is cut to a
    // few ticks, which is safe here because a window with a landed head and no hole is never dropped.
    csr_write(R_AGE_LIMIT, 32'(STALL_LIMIT));
    csr_write(R_CTRL, 32'h3F);
    wait_cycles(AGE_TICK_CYCLES * (STALL_LIMIT + 2) + 8 * stations);
    for (s = 0; s < stations; s++) begin
      id = tx_probe(s % LANES, s, 16'(ssn_base[s] - 16'd20000), 1'b0);
      tx_send(id);
    end
    wait_lanes(6000, "windows closed before the stalled stations");

    for (s = 0; s < stations; s++) begin
      if (seg_total(s) == 0)
        ssn_base[s] = 2000 + 100 * s;
      first[s] = seg_total(s);
      void'(gen_frame(s, 1100));
      gen_to_segs(s, first[s] + 3);
    end

    // PB first + 1 of each window is lost
    for (int g = 0; g < stations; g += STALL_GROUP) begin
      members = (stations - g < STALL_GROUP) ? stations - g : STALL_GROUP;
      csr_read(R_COUNTERS + 12'(4 * C_DISCARD_DATA), before_count);
      for (int i = 0; i < members; i++) begin
        s = g + i;
        lane = (g / STALL_GROUP + i) % LANES;
        id = send_seg(lane, s, first[s], 1'b1, V_ACCEPTED, ssn_of(s, first[s]), 1);
        id = send_seg(lane, s, first[s] + 2, 1'b0, V_ACCEPTED, ssn_of(s, first[s]), 1);
      end
      wait_verdict(id);
      start = cycle_now;
      count = before_count;
      while (count < before_count + 32'(members) && cycle_now < start + STAMP_AFTER)
        csr_read(R_COUNTERS + 12'(4 * C_DISCARD_DATA), count);
      if (count != before_count + 32'(members))
        fail($sformatf("stalled stations %0d to %0d: CNT_DISCARD_DATA went from %0d to %0d, expected %0d discards",
                       g, g + members - 1, before_count, count, members));
      for (int i = 0; i < members; i++) begin
        s = g + i;
        seg_abandoned[s][first[s] + 1] = 1'b1;
        data_discards++;
      end
    end

    // The emptied windows close again before aging is off, which the read-back shows.
    csr_write(R_CTRL, 32'h1F);
    csr_write(R_AGE_LIMIT, 32'(AGE_LIMIT_TICKS));
    aging_on = 1'b1;
  endtask

  // A discard of a station queued for release waits until its candidate has left the queue, and
  // a window that opens meanwhile must not take its place. With the release held, station 23 is
  // queued behind station 24 on a stale stalled mark over a complete frame (PBs 1300 and 1301)
  // with PB 1302 lost, is discarded at the limit, and station 25 then opens its window.
  task automatic aging_event_behind_kill();
    int     id;
    int     a;
    int     p;
    int     d;
    longint stamp;
    a = 23;
    p = 24;
    d = 25;
    plan_clear();
    new_station(a, 1300);
    void'(gen_frame(a, 700));
    gen_to_segs(a, 8);
    id = send_seg(0, a, 0, 1'b1, V_ACCEPTED, 1300, 1);
    wait_verdict(id);
    stamp = tx[id].last_cycle;
    wait_cycles(400);
    csr_write(R_CTRL, 32'h2F);

    new_station(p, 1400);
    gen_to_segs(p, 2);
    id = send_seg(1, p, 0, 1'b1, V_ACCEPTED, 1400, 1);
    wait_verdict(id);
    wait_landed(2000, "station queued first");
    wait_cycles(150);
    id = send_seg(2, a, 1, 1'b0, V_ACCEPTED, 1300, 1);
    id = send_seg(3, a, 3, 1'b0, V_ACCEPTED, 1300, 1);
    wait_verdict(id);
    wait_landed(2000, "stale stalled mark");
    if (cycle_now > stamp + STAMP_SAFE)
      fail("queued discard case: the window was completed too late");
    wait_until(stamp + STAMP_AFTER);
    id = probe(0, a, V_DUPLICATE, 1304, 1);
    wait_verdict(id);

    new_station(d, 1500);
    gen_to_segs(d, 2);
    id = send_seg(1, d, 0, 1'b1, V_ACCEPTED, 1500, 1);
    wait_verdict(id);
    wait_landed(2000, "window opened behind the discard");
    wait_cycles(100);
    csr_write(R_CTRL, 32'h3F);

    id = send_seg(0, a, 4, 1'b0, V_ACCEPTED, 1304, 1);
    wait_verdict(id);
    send_rest(a, 5);
    send_rest(p, 1);
    send_rest(d, 1);
    seg_abandoned[a][2] = 1'b1;
    data_discards++;
    wait_station(a, 4000, "station discarded while queued");
    wait_station(d, 4000, "window opened behind the discard");
  endtask

  // The concurrent cases run as processes of their own, started together.
  bit aging_go       = 1'b0;
  int aging_finished = 0;

  initial begin
    wait (aging_go);
    aging_full_window();
    aging_finished++;
  end

  initial begin
    wait (aging_go);
    wait_cycles(1200);
    aging_empty();
    aging_finished++;
  end

  initial begin
    wait (aging_go);
    wait_cycles(1200);
    aging_first_crc();
    aging_finished++;
  end

  initial begin
    wait (aging_go);
    wait_cycles(1200);
    aging_late_hole();
    aging_finished++;
  end

  initial begin
    wait (aging_go);
    wait_cycles(1200);
    aging_long_length();
    aging_finished++;
  end

  initial begin
    wait (aging_go);
    wait_cycles(1200);
    aging_reopen();
    aging_finished++;
  end

  initial begin
    wait (aging_go);
    wait_cycles(1200);
    aging_in_flight();
    aging_finished++;
  end

  initial begin
    wait (aging_go);
    wait_cycles(1200);
    aging_racing_verdicts();
    aging_finished++;
  end

  task automatic test_aging();
    int id;
    int used [$];
    bring_up(1'b0);
    configure(32'h3F, 12'h0A1, AGE_TICK_CYCLES - 1, AGE_LIMIT_TICKS, 16383);
    backpressure(0);
    u_score.latency_bound = SACK_ANY_LIMIT;
    min_records = 120;
    min_msdus = 40;
    gen_len_min = 40;
    gen_len_max = 1200;
    gen_pad_pct = 0;
    plan_clear();

    aging_go = 1'b1;
    wait (aging_finished == 8);
    used = plan;
    aging_fresh_burst();
    used = {used, plan};
    aging_busy_release();
    used = {used, plan};
    aging_event_behind_kill();
    used = {used, plan};
    aging_discard_claim();
    used = {used, plan};
    aging_unread_landed();
    used = {used, plan};

    // drain with aging off
    csr_write(R_CTRL, 32'h1F);
    aging_on = 1'b1;
    plan = used;
    feed_mode = 1;
    run_traffic(60000, "aging drain");
    wait_quiet(30000, "aging drain");
    wait_cycles(200);
    foreach (used[i]) begin
      id = tx_probe(used[i] % 3, used[i], 16'(ssn_base[used[i]] - 16'd20000), 1'b0);
      tx_send(id);
    end
    wait_lanes(6000, "aging read-back");

    aging_stall_every_station();
    wait_quiet(30000, "stalled windows");
    wait_cycles(200);
    for (int s = 0; s < stations; s++) begin
      id = tx_probe(s % 3, s, 16'(ssn_base[s] - 16'd20000), 1'b0);
      tx_send(id);
    end
    wait_lanes(6000, "read-back after the stalled windows");
    aging_on = 1'b0;
    u_score.expect_count[C_DISCARD_DATA] = data_discards;
    u_score.expect_count[C_DISCARD] = data_discards + u_score.deactivations;
    u_score.expect_count[C_FRAME_ERROR] = 1;
    $display("aging: %0d windows dropped, %0d closed", data_discards, u_score.deactivations);
    check_counters("aging");
    check_irq("aging", irq_expected());
  endtask

  // ================================================================ window cases
  // descriptor word collision point
  task automatic descriptor_point(int point, int lane_a, int lane_b);
    int     s;
    int     partner;
    int     a;
    int     b;
    longint start;
    s = 8 + point;
    ssn_base[s] = 32 * point + ((point % 2 == 0) ? 4 : 5);
    if (point % 2 == 0)
      plan.push_back(s);
    gen_fill(s, 200);
    void'(gen_frame(s, 150));
    void'(gen_frame(s, 100));
    gen_pad(s);
    gen_to_segs(s, (point % 2 == 0) ? 3 : 33);
    partner = (point % 2 == 0) ? 1 : 31;
    start = cycle_now + 4;
    a = tx_seg(lane_a, s, 0, 1'b1);
    tx_expect(a, V_ACCEPTED, ssn_of(s, 0), 1);
    tx[a].start_cycle = start;
    b = tx_seg(lane_b, s, partner, 1'b0);
    tx[b].start_cycle = start + 8 + (point / 2) * 12;
    tx_send(a);
    tx_send(b);
    wait_verdict(a);
    wait_verdict(b);
    wait_frame(s, 1, 3000, "frames after a resynchronising descriptor");
  endtask

  task automatic test_window_cases();
    int id;
    int s;
    int f;
    int order [LANES];
    int segs [LANES];
    int tmp;
    bring_up(1'b1);
    configure(32'h3F, 12'h5E7, 0, 4095);
    backpressure(2);
    min_records = 250;
    min_msdus = 150;
    gen_len_min = 40;
    gen_len_max = 1536;
    gen_pad_pct = 10;
    plan_clear();

    // window edges across the SSN wrap
    s = 1;
    new_station(s, 65530);
    void'(gen_frame(s, 800));
    gen_to_segs(s, 40);
    id = send_seg(0, s, 0, 1'b1, V_ACCEPTED, 65530, 1);
    wait_verdict(id);
    id = send_seg(1, s, 31, 1'b0, V_ACCEPTED, 65530, 1);
    id = send_seg(2, s, 32, 1'b0, V_AHEAD, 65530, 1);
    wait_verdict(id);
    id = tx_probe(3, s, 16'(65530 + 32767), 1'b0);
    tx_expect(id, V_AHEAD, 65530, 1);
    tx_send(id);
    id = tx_probe(3, s, 16'(65530 + 32768), 1'b0);
    tx_expect(id, V_DUPLICATE, 65530, 1);
    tx_send(id);
    id = tx_probe(0, s, 16'(65529), 1'b0);
    tx_expect(id, V_DUPLICATE, 65530, 1);
    tx_send(id);
    id = send_seg(1, s, 0, 1'b1, V_DUPLICATE, 65530, 1);
    id = send_seg(2, s, 31, 1'b0, V_DUPLICATE, 65530, 1);
    id = send_seg(3, s, 5, 1'b1, V_ACCEPTED, 65530, 1);
    wait_lanes(4000, "window edges");

    // inactive station without OPF
    s = 2;
    new_station(s, 1234);
    gen_to_segs(s, 4);
    id = send_seg(0, s, 1, 1'b0, V_NO_WINDOW, 0, 0);
    id = send_seg(1, s, 0, 1'b0, V_NO_WINDOW, 0, 0);
    wait_lanes(4000, "no window");

    // holes filled out of order
    s = 3;
    new_station(s, 4321);
    gen_to_segs(s, 8);
    id = send_seg(0, s, 0, 1'b1, V_ACCEPTED, 4321, 1);
    wait_verdict(id);
    id = send_seg(1, s, 2, 1'b0, V_ACCEPTED);
    id = send_seg(2, s, 3, 1'b0, V_ACCEPTED);
    id = send_seg(3, s, 5, 1'b0, V_ACCEPTED);
    wait_lanes(4000, "holes");
    id = send_seg(2, s, 4, 1'b0, V_ACCEPTED);
    id = send_seg(0, s, 1, 1'b0, V_ACCEPTED);
    id = send_seg(1, s, 7, 1'b0, V_ACCEPTED);
    id = send_seg(3, s, 6, 1'b0, V_ACCEPTED);
    wait_lanes(4000, "holes filled");
    wait_station(s, 4000, "holes filled");

    // DR-2: padding, no later PB
    s = 4;
    new_station(s, 500);
    void'(gen_frame(s, 300));
    f = gen_frame(s, 900);
    gen_pad(s);
    gen_to_segs(s, 5);
    id = send_seg(0, s, 0, 1'b1, V_ACCEPTED, 500, 1);
    wait_verdict(id);
    id = send_seg(1, s, 1, 1'b0, V_ACCEPTED);
    id = send_seg(2, s, 2, 1'b0, V_ACCEPTED);
    wait_verdict(id);
    wait_frame(s, f, 1500, "frame followed by padding");
    wait_cycles(200);
    id = probe(3, s, V_DUPLICATE, 503, 1);

    // DR-2: frame ends on a boundary
    s = 5;
    new_station(s, 600);
    void'(gen_frame(s, 400));
    f = gen_frame(s, 1024 - 406 - 6);
    gen_to_segs(s, 5);
    id = send_seg(0, s, 0, 1'b1, V_ACCEPTED, 600, 1);
    wait_verdict(id);
    id = send_seg(1, s, 1, 1'b0, V_ACCEPTED);
    wait_verdict(id);
    wait_frame(s, f, 1500, "frame ending on a PB boundary");
    wait_cycles(200);
    id = probe(2, s, V_DUPLICATE, 602, 1);

    // DR-2: one byte left
    s = 6;
    new_station(s, 700);
    f = gen_frame(s, 505);
    gen_to_segs(s, 3);
    id = send_seg(0, s, 0, 1'b1, V_ACCEPTED, 700, 1);
    wait_verdict(id);
    wait_frame(s, f, 1500, "frame with one byte left");
    wait_cycles(200);
    id = probe(1, s, V_DUPLICATE, 701, 1);
    wait_lanes(4000, "padding cases");

    // descriptor word collisions
    for (int point = 0; point < 20; point++)
      fork
        descriptor_point(point, 0, 1);
        descriptor_point(point + 20, 2, 3);
      join

    // DR-1: one station on four lanes
    s = 7;
    new_station(s, 40000);
    gen_len_min = 40;
    gen_len_max = 400;
    gen_to_segs(s, 100);
    for (int r = 0; r < 24; r++) begin
      longint start;
      start = cycle_now + 4 + rnd_range(RS_TEST, 0, 9);
      for (int l = 0; l < LANES; l++)
        order[l] = l;
      for (int l = LANES - 1; l > 0; l--) begin
        f = rnd_range(RS_TEST, 0, l);
        tmp = order[l];
        order[l] = order[f];
        order[f] = tmp;
      end
      for (int l = 0; l < LANES; l++)
        segs[l] = snd_pick(s, l);
      for (int l = 0; l < LANES; l++) begin
        int seg;
        seg = segs[order[l]];
        if (seg < 0)
          continue;
        id = tx_seg(l, s, seg, seg == snd_oldest[s]);
        tx[id].start_cycle = start;
        tx_send(id);
      end
      wait_lanes(4000, "one station on four lanes");
    end

    // finish every stream
    gen_len_min = 40;
    gen_len_max = 1536;
    feed_mode = 1;
    run_traffic(80000, "window cases drain");
    wait_quiet(40000, "window cases drain");

    // sliding turns, without backpressure
    backpressure(0);
    u_score.latency_bound = SACK_ANY_LIMIT;
    window_slide_long();
    window_slide_end();
    u_score.latency_bound = 0;
    backpressure(2);

    final_probes("window cases");
    check_counters("window cases");
    check_irq("window cases", irq_expected());
  endtask

  // ================================================================ resets
  int  reset_epoch = 0;
  bit  rw_monitor_on  = 1'b0;
  bit  rw_monitor_run = 1'b0;

  // register traffic across core resets
  task automatic rw_monitor();
    logic [31:0] value;
    logic [31:0] data;
    int          epoch;
    rw_monitor_run = 1'b1;
    while (rw_monitor_on) begin
      data = 32'(rnd_range(RS_TEST, 0, 63));
      epoch = reset_epoch;
      csr_write(R_IRQ_ENABLE, data);
      csr_read(R_IRQ_ENABLE, value);
      if (epoch == reset_epoch && value != data)
        fail($sformatf("IRQ_ENABLE reads %08h after writing %08h with no reset between", value, data));
      csr_expect(R_ID, id_value(), "ID during resets");
      wait_cycles(rnd_range(RS_TEST, 0, 30));
    end
    csr_write(R_IRQ_ENABLE, 32'h3F);
    rw_monitor_run = 1'b0;
  endtask

  task automatic restart(logic [11:0] base);
    csr_expect(R_ID, id_value(), "ID in the first cycle after a reset");
    wait_ready();
    configure(32'h1F, base);
  endtask

  task automatic core_reset_at(string what, logic [11:0] base, bit now = 1'b0);
    reset_epoch++;
    $display("core reset at cycle %0d: %s", cycle_now, what);
    reset_pulse(4, 0, 1'b0, now);
    reset_epoch++;
    restart(base);
  endtask

  task automatic test_reset_core();
    longint start;
    longint aw_before;
    bring_up(1'b0);
    configure(32'h1F, 12'h2A5);
    min_records = 300;
    min_msdus = 100;
    backpressure(6);
    pbm_w_stall = 40;
    pbm_r_latency = 14;
    gen_len_min = 40;
    gen_len_max = 1536;
    gen_pad_pct = 10;
    imp_crc = 3;
    plan_clear();
    for (int s = 0; s < 16; s++)
      plan_station(s, 60);
    feed_mode = 1;
    feeding = 1'b1;
    rw_monitor_on = 1'b1;
    fork
      rw_monitor();
    join_none
    wait_cycles(1500);

    // W burst half done, read outstanding
    start = cycle_now;
    while (!(pbm_w_partial >= 1 && pbm_r_open > 0)) begin
      @(negedge clk_core);
      if (cycle_now - start > 20000) begin
        fail("reset_core: no W burst half done with a read outstanding");
        break;
      end
    end
    core_reset_at("W burst half done, read outstanding", 12'h2A6, 1'b1);
    wait_cycles(1500);

    // MSDU in mid-transfer
    start = cycle_now;
    while (!msdu_busy && cycle_now - start < 20000)
      @(negedge clk_core);
    core_reset_at("MSDU in mid-transfer", 12'h2A7, 1'b1);
    wait_cycles(1500);

    // PB in mid-transfer
    start = cycle_now;
    while (!(lane_word[1] > 10 && lane_word[1] < 120) && cycle_now - start < 20000)
      @(negedge clk_core);
    core_reset_at("PB in mid-transfer", 12'h2A8, 1'b1);
    wait_cycles(1500);

    // register write in flight
    stop_rw_monitor();
    aw_before = u_cfg.aw_cycle;
    flight_write_on = 1'b1;
    while (u_cfg.aw_cycle == aw_before)
      @(negedge clk_core);
    reset_epoch++;
    $display("core reset at cycle %0d: register write in flight", cycle_now);
    reset_pulse(4, 0, 1'b0, 1'b1);
    reset_epoch++;
    while (flight_write_on)
      @(posedge clk_core);
    restart(12'h2A9);
    rw_monitor_on = 1'b1;
    fork
      rw_monitor();
    join_none
    wait_cycles(1500);

    // other clk_cfg phase
    stop_rw_monitor();
    reset_epoch++;
    reset_pulse(4, 8, 1'b1);
    reset_epoch++;
    restart(12'h2AA);
    rw_monitor_on = 1'b1;
    fork
      rw_monitor();
    join_none
    wait_cycles(rnd_range(RS_TEST, 300, 1500));
    core_reset_at("random time, other clk_cfg phase", 12'h2AB);
    wait_cycles(1500);
    stop_rw_monitor();

    feeding = 1'b0;
    imp_crc = 0;
    run_traffic(120000, "reset_core drain");
    wait_quiet(40000, "reset_core drain");
    final_probes("reset_core");
    check_counters("reset_core");
  endtask

  // The write runs in a process of its own and not in a fork joined at the top level of the test,
  // because Verilator's function splitting can put such a join in another function than its fork.
  bit flight_write_on = 1'b0;

  initial begin
    logic [1:0] resp;
    bit         done;
    wait (flight_write_on);
    cfg_lock();
    cfg_write_raw(R_AGE_LIMIT, 32'd321, 4'hF, 0, resp, done);
    cfg_busy = 1'b0;
    if (!done)
      fail("register write with rst_core_n alone got no response");
    flight_write_on = 1'b0;
  end

  task automatic stop_rw_monitor();
    rw_monitor_on = 1'b0;
    while (rw_monitor_run)
      wait_cycles(1);
  endtask

  // rst_cfg_n across a register write
  task automatic cfg_write_sweep(int first, int last);
    logic [31:0] prior;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0]  resp;
    bit          done;
    for (int order = 0; order < 3; order++)
      for (int offset = first; offset <= last; offset++) begin
        prior = shadow_limit;
        data = 32'(rnd_range(RS_TEST, 0, 4095));
        if (data == prior)
          data ^= 32'h1;
        done = 1'b0;
        fork
          begin
            cfg_lock();
            cfg_write_raw(R_AGE_LIMIT, data, 4'hF, order, resp, done);
            cfg_busy = 1'b0;
          end
          begin
            wait_cycles(offset);
            reset_pulse(0, 8);
          end
        join
        csr_read(R_AGE_LIMIT, value);
        if (value != prior && value != data)
          fail($sformatf("AGE_LIMIT reads %0d after a write of %0d cut by rst_cfg_n at offset %0d (was %0d)", value,
                         data, offset, prior));
        if (done && value != data)
          fail($sformatf("AGE_LIMIT reads %0d, the write of %0d was answered before rst_cfg_n", value, data));
        shadow_limit = value;
      end
  endtask

  task automatic test_reset_cfg();
    logic [31:0] value;
    longint      aw_before;
    longint      counters_before;
    longint      counters_after;
    int          id;
    int          s;
    bring_up(1'b0);
    configure(32'h1F, 12'h3C1, 7499, 777, 1536, 6'h15);
    min_records = 80;
    min_msdus = 40;
    backpressure(0);
    gen_len_min = 40;
    gen_len_max = 1536;
    gen_pad_pct = 10;
    plan_clear();

    // DR-7: rst_cfg_n across eight bursts
    s = 5;
    plan_station(s, 26);
    for (int point = 0; point < 22; point++) begin
      aw_before = pbm_aw_count;
      id = tx_seg(0, s, snd_pick(s), snd_pick(s) == snd_oldest[s]);
      tx_expect(id, V_ACCEPTED, -1, 1);
      tx_send(id);
      while (pbm_aw_count == aw_before)
        @(negedge clk_core);
      wait_cycles(point);
      while (u_score.unlanded_all != 0 || pbm_outstanding != 0 || !lanes_idle()) begin
        reset_pulse(0, 8);
        csr_expect(R_PB_BASE, 32'h3C10_0000, "PB_BASE in the first cycle after rst_cfg_n");
      end
    end
    csr_expect(R_CTRL, 32'h1F, "CTRL after rst_cfg_n");
    csr_expect(R_AGE_LIMIT, 32'd777, "AGE_LIMIT after rst_cfg_n");
    csr_expect(R_AGE_TICK, 32'd7499, "AGE_TICK after rst_cfg_n");
    csr_expect(R_IRQ_ENABLE, 32'h15, "IRQ_ENABLE after rst_cfg_n");
    csr_expect(R_COUNTERS + 12'(4 * C_LANDED), 32'(u_score.counts[C_LANDED]), "CNT_LANDED after rst_cfg_n");

    // write sweep on both phases
    cfg_write_sweep(0, 14);
    reset_pulse(4, 8, 1'b1);
    restart(12'h3C2);
    csr_write(R_AGE_LIMIT, 32'd777);
    cfg_write_sweep(0, 14);

    // rst_cfg_n alone in mid-traffic
    for (s = 0; s < 8; s++)
      plan_station(s, 8);
    feed_mode = 1;
    feeding = 1'b1;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(rnd_range(RS_TEST, 200, 600));
      csr_read(R_COUNTERS + 12'(4 * V_ACCEPTED), value);
      counters_before = value;
      reset_pulse(0, 8);
      csr_read(R_COUNTERS + 12'(4 * V_ACCEPTED), value);
      counters_after = value;
      if (counters_after < counters_before)
        fail($sformatf("CNT_ACCEPTED went from %0d to %0d over rst_cfg_n", counters_before, counters_after));
      csr_expect(R_PB_BASE, 32'h3C20_0000, "PB_BASE after rst_cfg_n in traffic");
      csr_expect(R_CTRL, 32'h1F, "CTRL after rst_cfg_n in traffic");
    end
    run_traffic(60000, "reset_cfg drain");
    wait_quiet(30000, "reset_cfg drain");
    final_probes("reset_cfg");
    check_counters("reset_cfg");
  endtask

  task automatic test_reset_both();
    logic [31:0] value;
    logic [1:0]  resp;
    bit          done;
    int          s;
    bring_up(1'b1);
    min_records = 80;
    min_msdus = 20;
    backpressure(4);
    gen_len_min = 40;
    gen_len_max = 1536;
    gen_pad_pct = 10;
    plan_clear();
    for (s = 0; s < 8; s++)
      plan_station(s, 40);
    feed_mode = 1;
    // Fields away from their reset values, so that a reset that misses one shows. AGE_LIMIT keeps
    // every window far from aging out.
    for (int point = 0; point < 14; point++) begin
      configure((point % 2 == 0) ? 32'h3F : 32'h1F, 12'(rnd_range(RS_TEST, 0, 4095)), rnd_range(RS_TEST, 6000, 9000),
                rnd_range(RS_TEST, 600, 3000), rnd_range(RS_TEST, 1600, 4000));
      feeding = 1'b1;
      wait_cycles(rnd_range(RS_TEST, 200, 900));
      feeding = 1'b0;
      if (point < 6) begin
        reset_pulse(4, 8, point % 2 == 1);
      end else begin
        // both resets across a write
        fork
          begin
            cfg_lock();
            cfg_write_raw(R_AGE_TICK, 32'd1234, 4'hF, 0, resp, done);
            cfg_busy = 1'b0;
          end
          begin
            wait_cycles(point - 6);
            reset_pulse(4, 8, point % 2 == 1);
          end
        join
      end
      csr_expect(R_ID, id_value(), "ID in the first cycle after both resets");
      csr_expect(R_CTRL, 32'h0, "CTRL after reset");
      csr_expect(R_PB_BASE, 32'h0, "PB_BASE after reset");
      csr_expect(R_AGE_LIMIT, 32'd500, "AGE_LIMIT after reset");
      csr_expect(R_AGE_TICK, 32'd7499, "AGE_TICK after reset");
      csr_expect(R_MAX_MSDU, 32'd1536, "MAX_MSDU after reset");
      csr_expect(R_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
      csr_expect(R_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
      wait_ready();
      wait_lanes(4000, "after both resets");
      @(negedge clk_core);
      #1;
      check_counters("after both resets");
    end
    configure(32'h1F, 12'h777);
    feeding = 1'b0;
    run_traffic(80000, "reset_both drain");
    wait_quiet(30000, "reset_both drain");
    final_probes("reset_both");
    check_counters("reset_both");
  endtask

  // ================================================================ registers
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] last_count;
    logic [31:0] prior;
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  rresp;
    bit          done;
    bit          rdone;
    int          id;
    int          s;
    int          seg;
    longint      records_at;
    longint      lasts_at;
    logic [11:0] rw_regs [6];
    logic [11:0] ro_regs [5];
    bring_up(1'b1);
    min_records = 200;
    min_msdus = 1;
    backpressure(0);
    cfg_delay_max = 4;

    // reset values
    csr_expect(R_ID, id_value(), "ID");
    csr_expect(R_CTRL, 32'h0, "CTRL reset value");
    csr_expect(R_PB_BASE, 32'h0, "PB_BASE reset value");
    csr_expect(R_AGE_LIMIT, 32'd500, "AGE_LIMIT reset value");
    csr_expect(R_AGE_TICK, 32'd7499, "AGE_TICK reset value");
    csr_expect(R_MAX_MSDU, 32'd1536, "MAX_MSDU reset value");
    csr_expect(R_STATUS, 32'h10, "STATUS after initialisation");
    csr_expect(R_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    csr_expect(R_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    for (int i = 0; i < COUNTERS; i++)
      csr_expect(R_COUNTERS + 12'(4 * i), 32'h0, "counter reset value");

    // widths, strobes, AW/W order
    rw_regs = '{R_CTRL, R_PB_BASE, R_AGE_LIMIT, R_AGE_TICK, R_MAX_MSDU, R_IRQ_ENABLE};
    foreach (rw_regs[i]) begin
      csr_write(rw_regs[i], 32'hFFFF_FFFF, 4'hF, i % 3);
      csr_expect(rw_regs[i], register_mask(rw_regs[i]), "all-ones write");
      csr_write(rw_regs[i], 32'h0, 4'hF, (i + 1) % 3);
      csr_expect(rw_regs[i], 32'h0, "all-zeros write");
      for (int b = 0; b < 4; b++) begin
        data = rnd(RS_TEST);
        csr_write(rw_regs[i], data, 4'(1 << b), (i + b) % 3);
        csr_expect(rw_regs[i], shadow_of(rw_regs[i]), $sformatf("write with strobe %0h", 4'(1 << b)));
      end
    end

    // address bits [1:0] are ignored
    csr_write(R_AGE_LIMIT + 12'd2, 32'd345);
    csr_expect(R_AGE_LIMIT + 12'd1, 32'd345, "AGE_LIMIT through an unaligned address");
    csr_expect(R_AGE_LIMIT, 32'd345, "AGE_LIMIT after an unaligned write");

    // unmapped and read-only addresses
    ro_regs = '{R_ID, R_STATUS, R_COUNTERS, R_COUNTERS + 12'h3C, R_ID + 12'd3};
    foreach (ro_regs[i]) begin
      csr_read(ro_regs[i], prior);
      csr_write(ro_regs[i], 32'hA5A5_5A5A, 4'hF, 0, 2'b10);
      csr_expect(ro_regs[i], prior, "read-only register after a write");
    end
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      case (i)
        0: address = 12'h024;
        1: address = 12'h03C;
        2: address = 12'h080;
        3: address = 12'hFFC;
        4: address = 12'h026;
        default: address = 12'h100;
      endcase
      csr_write(address, 32'h1234_5678, 4'hF, i % 3, 2'b10);
      csr_read(address, value, 2'b10);
      if (value != 0)
        fail($sformatf("unmapped address %03h reads %08h, expected 0", address, value));
    end

    // write and read meeting
    csr_write(R_AGE_TICK, 32'd100);
    for (int offset = -3; offset <= 4; offset++)
      for (int order = 0; order < 3; order++) begin
        prior = shadow_tick;
        data = prior + 32'd1;
        done = 1'b0;
        rdone = 1'b0;
        cfg_lock();
        fork
          begin
            if (offset < 0)
              repeat (-offset) @(posedge clk_cfg);
            cfg_write_raw(R_AGE_TICK, data, 4'hF, order, resp, done);
          end
          begin
            if (offset > 0)
              repeat (offset) @(posedge clk_cfg);
            cfg_read_raw(R_AGE_TICK, value, rresp, rdone);
          end
        join
        cfg_busy = 1'b0;
        if (!done || !rdone || resp != 0 || rresp != 0)
          fail($sformatf("write and read meeting at offset %0d: responses %0d/%0d", offset, resp, rresp));
        if (value != prior && value != data)
          fail($sformatf("read meeting a write reads %0d, expected %0d or %0d", value, prior, data));
        if (u_cfg.ar_cycle > u_cfg.b_cycle && value != data)
          fail($sformatf("read accepted after the write's response reads %0d, expected %0d", value, data));
        if ((u_cfg.r_cycle < u_cfg.aw_cycle || u_cfg.r_cycle < u_cfg.w_cycle) && value != prior)
          fail($sformatf("read answered before the write was accepted reads %0d, expected %0d", value, prior));
        shadow_tick = data;
      end

    // configuration for traffic
    configure(32'h1F, 12'h4D2);
    plan_clear();
    for (s = 0; s < 4; s++) begin
      new_station(s, 100 * s);
      gen_to_segs(s, 3);
    end

    // counter read during increments
    for (int i = 0; i < 160; i++) begin
      id = tx_probe(i % LANES, i % 4, 16'(i), 1'b0, K_SHORT, 1);
      tx_send(id);
    end
    last_count = 0;
    wait_cycles(20);
    while (!lanes_idle()) begin
      longint lasts;
      csr_read(R_COUNTERS + 12'(4 * V_FRAMING_ERROR), value);
      records_at = 0;
      lasts = 0;
      foreach (tx[i]) begin
        if (tx[i].sack_cycle >= 0 && tx[i].sack_cycle + 8 < u_cfg.ar_cycle && tx[i].status == V_FRAMING_ERROR)
          records_at++;
        if (tx[i].last_cycle >= 0 && tx[i].last_cycle < u_cfg.r_cycle && tx[i].status == V_FRAMING_ERROR)
          lasts++;
      end
      if (value < last_count)
        fail($sformatf("CNT_FRAMING_ERROR went back from %0d to %0d", last_count, value));
      if (longint'(value) < records_at || longint'(value) > lasts)
        fail($sformatf("CNT_FRAMING_ERROR reads %0d, but %0d records were out before the read and %0d PBs had ended",
                       value, records_at, lasts));
      last_count = value;
    end
    wait_lanes(4000, "counter increments");
    csr_expect(R_COUNTERS + 12'(4 * V_FRAMING_ERROR), 32'(u_score.counts[V_FRAMING_ERROR]), "CNT_FRAMING_ERROR at rest");

    // W1C and irq
    csr_write(R_IRQ_ENABLE, 32'h3F);
    csr_expect(R_IRQ_STATUS, 32'h02, "IRQ_STATUS after framing errors");
    wait_cycles(4);
    if (irq !== 1'b1)
      fail("irq low with FRAMING_ERROR pending and enabled");
    csr_write(R_IRQ_STATUS, 32'h7D);
    csr_expect(R_IRQ_STATUS, 32'h02, "W1C of other bits");
    csr_write(R_IRQ_ENABLE, 32'h7D);
    csr_expect(R_IRQ_ENABLE, 32'h3D, "IRQ_ENABLE reserved bit");
    wait_cycles(4);
    if (irq !== 1'b0)
      fail("irq high with its pending bit disabled");
    csr_write(R_IRQ_ENABLE, 32'h3F);
    wait_cycles(4);
    if (irq !== 1'b1)
      fail("irq low after enabling a pending bit");
    csr_write(R_IRQ_STATUS, 32'h02);
    csr_expect(R_IRQ_STATUS, 32'h00, "W1C");
    wait_cycles(4);
    if (irq !== 1'b0)
      fail("irq high after W1C");

    // event against a clearing write
    for (int offset = 0; offset < 24; offset++) begin
      longint last_word;
      id = tx_probe(offset % LANES, 0, 16'(1000 + offset), 1'b0, K_CRC_CHECK);
      tx[id].start_cycle = cycle_now + 2 + offset;
      tx_send(id);
      wait_cycles(120);
      cfg_lock();
      cfg_write_raw(R_IRQ_STATUS, 32'h01, 4'hF, 0, resp, done);
      cfg_busy = 1'b0;
      wait_verdict(id);
      wait_cycles(8);
      csr_read(R_IRQ_STATUS, value);
      last_word = tx[id].last_cycle;
      if (last_word > u_cfg.b_cycle && !value[0])
        fail($sformatf("CRC event after the clearing write's response did not set IRQ_STATUS (offset %0d)", offset));
      if (tx[id].sack_cycle + 4 < u_cfg.aw_cycle && tx[id].sack_cycle + 4 < u_cfg.w_cycle && value[0])
        fail($sformatf("CRC event before the clearing write survived it (offset %0d)", offset));
      csr_write(R_IRQ_STATUS, 32'h01);
    end

    // NO_FREE_SLOT
    pbm_aw_stall = 100;
    pbm_w_stall = 100;
    s = 0;
    for (int i = 0; i < 4; i++) begin
      seg = snd_pick(s);
      id = tx_seg(1, s, seg, seg == snd_oldest[s]);
      tx_send(id);
    end
    wait_cycles(600);
    csr_read(R_STATUS, value);
    if (value[3:0] != 4'b0010 || !value[4])
      fail($sformatf("STATUS %08h with three PBs held in lane 1, expected NO_FREE_SLOT 0010 and READY", value));
    if (!rx_tvalid[1] || rx_tready[1])
      fail("lane 1 accepts a fourth PB with no free slot");
    pbm_aw_stall = 0;
    pbm_w_stall = 0;
    wait_cycles(800);
    csr_expect(R_STATUS, 32'h10, "STATUS after the slots drained");

    feed_mode = 1;
    run_traffic(40000, "registers drain");
    wait_quiet(20000, "registers drain");
    final_probes("registers");
    check_counters("registers");
  endtask

  // ================================================================ many stations
  // Ideal release of the stimulus: one stream at one 16-byte beat per cycle, whole MSDUs, each frame
  // from the cycle after its last PB landed, the frames of a station in window order. Frames go
  // earliest-ready first, with a station's frame ready no earlier than its predecessor could end,
  // which gives the earliest possible end of the last beat.
  longint ideal_end        = -1;
  int     ideal_frames     = 0;
  longint ideal_beats      = 0;
  longint ideal_last_ready = -1;
  longint ideal_busy_from  = -1;

  function automatic void ideal_release();
    int     next  [MAX_STATIONS];
    longint ready [MAX_STATIONS];
    longint chain [MAX_STATIONS];
    int     pick;
    int     beats;
    longint at;
    ideal_end = 0;
    ideal_frames = 0;
    ideal_beats = 0;
    ideal_last_ready = -1;
    ideal_busy_from = 0;
    for (int s = 0; s < stations; s++) begin
      next[s] = 0;
      chain[s] = 0;
    end
    forever begin
      pick = -1;
      for (int s = 0; s < stations; s++) begin
        ready[s] = -1;
        while (next[s] < frames[s].size() && frames[s][next[s]].len == 0)
          next[s]++;
        if (next[s] >= frames[s].size())
          continue;
        for (int seg = frame_start_seg(s, next[s]); seg <= frame_end_seg(s, next[s]); seg++)
          if (seg_landed_at[s][seg] < 0) begin
            ready[s] = -1;
            break;
          end else if (seg_landed_at[s][seg] > ready[s]) begin
            ready[s] = seg_landed_at[s][seg];
          end
        if (ready[s] < 0) begin
          fail($sformatf("ideal release: station %0d frame %0d has a PB that never landed", s, next[s]));
          next[s] = frames[s].size();
          continue;
        end
        if (ready[s] > ideal_last_ready)
          ideal_last_ready = ready[s];
        if (chain[s] > ready[s])
          ready[s] = chain[s];
        if (pick < 0 || ready[s] < ready[pick])
          pick = s;
      end
      if (pick < 0)
        break;
      beats = (frames[pick][next[pick]].len + 15) / 16;
      at = ideal_end;
      if (ready[pick] > ideal_end) begin
        at = ready[pick];
        ideal_busy_from = at;
      end
      ideal_end = at + beats;
      chain[pick] = ideal_end;
      ideal_frames++;
      ideal_beats += beats;
      next[pick]++;
    end
  endfunction

  task automatic test_stations();
    real    rate;
    longint last_word;
    longint drain;
    longint bound;
    int     allowance;
    bring_up(1'b0);
    configure(32'h1F, 12'h9AB);
    backpressure(0);
    u_score.latency_bound = SACK_ANY_LIMIT;
    min_records = 320 + 6 * (stations - 8);
    min_msdus = min_records / 2;
    gen_len_min = 40;
    gen_len_max = 1536;
    gen_pad_pct = 10;
    plan_clear();
    for (int s = 0; s < stations; s++) begin
      plan_station(s, (s < 8) ? 40 : 6);
      lane_stations[s % LANES].push_back(s);
    end
    feed_mode = 2;
    rel_first = -1;
    rel_last = -1;
    rel_bytes = 0;
    rel_measure = 1'b1;
    run_traffic(120000, "stations");
    wait_lanes(4000, "stations");
    last_word = 0;
    foreach (tx[i])
      if (tx[i].last_cycle > last_word)
        last_word = tx[i].last_cycle;
    wait_quiet(40000, "stations");
    rel_measure = 1'b0;
    rate = (rel_first >= 0) ? real'(rel_bytes) / real'(rel_last - rel_first + 1) : 0.0;
    drain = rel_last - last_word;
    ideal_release();
    bound = ideal_end - last_word;
    allowance = stations + DRAIN_STAGES;
    $display("FIGURE stations_release_bytes_per_cycle %0.2f", rate);
    $display("FIGURE stations_drain_cycles %0d", drain);
    $display("FIGURE stations_drain_bound_cycles %0d", bound);
    $display("stations: %0d MSDU bytes in cycles %0d..%0d, last PB word at %0d, drain %0d cycles", rel_bytes, rel_first,
             rel_last, last_word, drain);
    $display("stations: ideal release of %0d frames in %0d beats, last frame complete at %0d, busy from %0d to %0d",
             ideal_frames, ideal_beats, ideal_last_ready, ideal_busy_from, ideal_end);
    $display("stations: drain %0d cycles against a bound of %0d plus %0d of pipeline (one window of input is %0d cycles)",
             drain, bound, allowance, WINDOW_INPUT_CYCLES);
    if (u_score.counts[V_AHEAD] != 0)
      fail($sformatf("%0d PBs rejected as ahead of the window", u_score.counts[V_AHEAD]));

    // Ending before the ideal means a frame left before its last PB landed.
    if (rel_last < ideal_end)
      fail($sformatf("last MSDU beat at cycle %0d, before the ideal release could end at %0d", rel_last, ideal_end));
    // The drain against the ideal is a rate target, judged by sign-off as the
    // goal on stations_drain_excess_cycles, so that a slow release does not
    // hide the functional checks of this run.
    $display("FIGURE stations_drain_excess_cycles %0d", drain - (bound + allowance));
    if (drain > bound + allowance) begin
      $display("stations: release behind the ideal, the last MSDU beat came %0d cycles after the last PB word, bound %0d plus %0d",
               drain, bound, allowance);
      for (int s = 0; s < stations; s++)
        if (u_score.msdu_last[s] > ideal_end + allowance)
          $display("stations: station %0d last MSDU beat at cycle %0d, %0d PBs, %0d frames", s, u_score.msdu_last[s],
                   seg_total(s), frames[s].size());
    end
    final_probes("stations");
    check_counters("stations");
    check_irq("stations", 6'h00);
  endtask

  // ================================================================ backlog at full load
  // Read-port accounting of the release, one entry per AR burst
  bit     port_watch     = 1'b0;
  int     port_burst_rel [$];
  int     port_burst_len [$];
  int     port_beat      = 0;
  int     port_last_seg  [MAX_STATIONS];
  bit     port_seen      [MAX_STATIONS][int];
  longint port_new       = 0;
  longint port_padding   = 0;
  longint port_header    = 0;
  longint port_reread    = 0;
  longint port_wait      = 0;
  longint port_none      = 0;
  longint port_unmapped  = 0;
  longint port_pad_bytes = 0;

  // frame bytes among the 16 bytes of a beat
  function automatic int beat_frame_bytes(int s, int from, output bit header);
    int low;
    int high;
    int middle;
    int count;
    int first;
    int last;
    header = 1'b0;
    count = 0;
    if (frames[s].size() == 0)
      return 0;

    // last frame starting before the beat ends
    low = 0;
    high = frames[s].size() - 1;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (frames[s][middle].start < from + 16)
        low = middle;
      else
        high = middle - 1;
    end

    for (int i = low; i >= 0; i--) begin
      if (frames[s][i].start + frames[s][i].len + 6 <= from)
        break;
      if (frames[s][i].len == 0)
        continue;
      first = (frames[s][i].start > from) ? frames[s][i].start : from;
      last = (frames[s][i].start + frames[s][i].len + 6 < from + 16) ? frames[s][i].start + frames[s][i].len + 6
                                                                      : from + 16;
      if (last > first)
        count += last - first;
      if (frames[s][i].start + 1 >= from && frames[s][i].start < from + 16)
        header = 1'b1;
    end
    return count;
  endfunction

  // The PB that a slot holds while it is read: the last one landed there.
  function automatic int slot_seg(int s, int slot);
    int seg;
    seg = port_last_seg[s] - 8;
    if (seg < 0)
      seg = 0;
    seg += (slot - ssn_base[s] - seg) & 31;
    while (seg + 32 < seg_landed_at[s].size() && seg_landed_at[s][seg + 32] >= 0)
      seg += 32;
    while (seg >= 32 && (seg >= seg_landed_at[s].size() || seg_landed_at[s][seg] < 0))
      seg -= 32;
    if (seg >= seg_landed_at[s].size() || seg_landed_at[s][seg] < 0)
      return -1;
    return seg;
  endfunction

  always @(posedge clk_core)
    if (port_watch) begin
      int  rel;
      int  s;
      int  seg;
      int  key;
      int  count;
      bit  header;

      // R beat
      if (pb_rvalid && pb_rready && port_burst_rel.size() != 0) begin
        rel = port_burst_rel[0] + 16 * port_beat;
        s = rel / STATION_SPAN;
        seg = slot_seg(s, (rel % STATION_SPAN) / BODY_BYTES);
        if (seg < 0) begin
          port_unmapped++;
        end else begin
          port_last_seg[s] = seg;
          key = seg * 32 + (rel % BODY_BYTES) / 16;
          count = beat_frame_bytes(s, seg * BODY_BYTES + (rel % BODY_BYTES), header);
          if (port_seen[s].exists(key)) begin
            if (header)
              port_header++;
            else
              port_reread++;
          end else if (count == 0) begin
            port_seen[s][key] = 1'b1;
            port_padding++;
          end else begin
            port_seen[s][key] = 1'b1;
            port_new++;
            port_pad_bytes += 16 - count;
          end
        end
        port_beat++;
        if (port_beat == port_burst_len[0]) begin
          void'(port_burst_rel.pop_front());
          void'(port_burst_len.pop_front());
          port_beat = 0;
        end
      end else if (port_burst_rel.size() != 0) begin
        port_wait++;
      end else begin
        port_none++;
      end

      // AR burst
      if (pb_arvalid && pb_arready) begin
        port_burst_rel.push_back(int'(pb_araddr - pb_base_addr));
        port_burst_len.push_back(int'(pb_arlen) + 1);
      end
    end

  // ---------------------------------------------------------------- backlog samples
  typedef struct packed {
    longint cycle;
    bit     input_on;
    int     landed;
    int     backlog;
    longint backlog_bytes;
    longint ready_bytes;
    int     worst;
    int     unlanded;
    longint ahead;
    longint port_new;
    longint port_padding;
    longint port_header;
    longint port_reread;
    longint port_wait;
    longint port_none;
    longint port_pad_bytes;
  } backlog_sample_t;

  backlog_sample_t backlog_samples [$];
  bit              backlog_watch    = 1'b0;
  int              backlog_interval = 10000;

  // Landed PBs at or beyond the first byte of the station's next undelivered frame.
  function automatic backlog_sample_t backlog_take();
    backlog_sample_t sample;
    int              next;
    int              from;
    int              count;
    int              i;
    bit              whole;
    sample = '0;
    sample.cycle = cycle_now;
    sample.input_on = feeding;
    sample.landed = u_score.landings;
    sample.unlanded = u_score.unlanded_all;
    sample.ahead = u_score.counts[V_AHEAD];
    for (int s = 0; s < stations; s++) begin
      next = u_score.next_frame[s];
      from = (next < frames[s].size()) ? frames[s][next].start : stream[s].size();
      count = 0;
      for (int seg = from / BODY_BYTES; seg < seg_landed_at[s].size(); seg++)
        if (seg_landed_at[s][seg] >= 0) begin
          count++;
          sample.backlog_bytes += (seg == from / BODY_BYTES) ? (seg + 1) * BODY_BYTES - from : BODY_BYTES;
        end
      sample.backlog += count;
      if (count > sample.worst)
        sample.worst = count;

      // whole frames that wait only for the release
      for (i = next; i < frames[s].size(); i++) begin
        whole = 1'b1;
        for (int seg = frame_start_seg(s, i); seg <= frame_end_seg(s, i) && whole; seg++)
          if (seg >= seg_landed_at[s].size() || seg_landed_at[s][seg] < 0)
            whole = 1'b0;
        if (!whole)
          break;
        sample.ready_bytes += frames[s][i].len + 6;
      end
    end
    sample.port_new = port_new;
    sample.port_padding = port_padding;
    sample.port_header = port_header;
    sample.port_reread = port_reread;
    sample.port_wait = port_wait;
    sample.port_none = port_none;
    sample.port_pad_bytes = port_pad_bytes;
    return sample;
  endfunction

  always @(posedge clk_core)
    if (backlog_watch && cycle_now % backlog_interval == 0) begin
      backlog_sample_t sample;
      sample = backlog_take();
      backlog_samples.push_back(sample);
      $display("backlog: cycle %0d input %0b landed %0d unreleased %0d PBs (%0d bytes, worst station %0d) ready %0d bytes, in flight %0d, ahead %0d",
               sample.cycle, sample.input_on, sample.landed, sample.backlog, sample.backlog_bytes, sample.worst,
               sample.ready_bytes, sample.unlanded, sample.ahead);
    end

  // Least-squares slope of the unreleased PBs over the steady samples, in PBs per 10,000 cycles.
  function automatic real backlog_slope(int first, int last);
    real mean_x;
    real mean_y;
    real sxx;
    real sxy;
    int  n;
    n = last - first + 1;
    if (n < 3)
      return 0.0;
    mean_x = 0.0;
    mean_y = 0.0;
    for (int i = first; i <= last; i++) begin
      mean_x += real'(backlog_samples[i].cycle) / real'(n);
      mean_y += real'(backlog_samples[i].backlog) / real'(n);
    end
    sxx = 0.0;
    sxy = 0.0;
    for (int i = first; i <= last; i++) begin
      sxx += (real'(backlog_samples[i].cycle) - mean_x) ** 2;
      sxy += (real'(backlog_samples[i].cycle) - mean_x) * (real'(backlog_samples[i].backlog) - mean_y);
    end
    return 10000.0 * sxy / sxx;
  endfunction

  task automatic test_backlog();
    int              segs;
    int              feed;
    int              warm;
    int              first;
    int              last;
    longint          start;
    longint          stalls;
    longint          span;
    real             slope;
    backlog_sample_t from;
    backlog_sample_t to;
    segs = 400;
    feed = 0;
    warm = 30000;
    void'($value$plusargs("backlog_pbs=%d", segs));
    void'($value$plusargs("backlog_feed=%d", feed));
    void'($value$plusargs("backlog_warm=%d", warm));
    void'($value$plusargs("backlog_interval=%d", backlog_interval));
    bring_up(1'b0);
    configure(32'h1F, 12'h5C7);
    backpressure(0);
    void'($value$plusargs("backlog_ready=%d", msdu_ready_pct));
    u_score.latency_bound = SACK_ANY_LIMIT;
    min_records = segs * stations;
    min_msdus = segs * stations / 4;
    watchdog_cycles = longint'(segs) * stations * PB_WORDS / LANES * 3 + 300000;

    // Every station is equally loaded, each lane serving its own stations in turn (feed 0) or in
    // runs of PBs that are longer for stations 0 to 7 (feed 2, as in the stations test).
    gen_len_min = 40;
    gen_len_max = 1536;
    gen_pad_pct = 10;
    plan_clear();
    for (int s = 0; s < stations; s++) begin
      plan_station(s, segs);
      lane_stations[s % LANES].push_back(s);
      port_last_seg[s] = 0;
    end
    feed_mode = (feed == 2) ? 2 : 0;
    for (int l = 0; l < LANES; l++)
      lane_stalls[l] = 0;
    port_watch = 1'b1;
    backlog_watch = 1'b1;
    lane_measure = 1'b1;
    start = cycle_now;
    run_traffic(longint'(segs) * stations * PB_WORDS / LANES * 2, "backlog");
    wait_lanes(4000, "backlog");
    lane_measure = 1'b0;
    stalls = sum_stalls();
    wait_quiet(200000, "backlog");
    backlog_watch = 1'b0;
    port_watch = 1'b0;

    // steady part of the input phase
    first = -1;
    last = -1;
    foreach (backlog_samples[i])
      if (backlog_samples[i].input_on && backlog_samples[i].cycle >= start + warm) begin
        if (first < 0)
          first = i;
        last = i;
      end
    if (first < 0 || last - first < 2) begin
      fail($sformatf("backlog: only %0d samples in the steady input phase", (first < 0) ? 0 : last - first + 1));
    end else begin
      slope = backlog_slope(first, last);
      from = backlog_samples[first];
      to = backlog_samples[last];
      span = to.cycle - from.cycle;
      $display("backlog: steady samples at cycles %0d..%0d, %0d PBs landed, %0.3f PBs per cycle", from.cycle, to.cycle,
               to.landed - from.landed, real'(to.landed - from.landed) / real'(span));
      $display("backlog: read port over %0d cycles: %0d beats of frame bytes (%0d padding bytes among them), %0d padding beats, %0d header re-reads, %0d other re-reads, %0d cycles waiting on a read, %0d with no read outstanding",
               span, to.port_new - from.port_new, to.port_pad_bytes - from.port_pad_bytes,
               to.port_padding - from.port_padding, to.port_header - from.port_header, to.port_reread - from.port_reread,
               to.port_wait - from.port_wait, to.port_none - from.port_none);
      $display("backlog: shares of the read port: frame beats %0.2f%%, padding beats %0.2f%%, header re-reads %0.2f%%, other re-reads %0.2f%%, idle %0.2f%%",
               100.0 * real'(to.port_new - from.port_new) / real'(span),
               100.0 * real'(to.port_padding - from.port_padding) / real'(span),
               100.0 * real'(to.port_header - from.port_header) / real'(span),
               100.0 * real'(to.port_reread - from.port_reread) / real'(span),
               100.0 * real'(to.port_wait - from.port_wait + to.port_none - from.port_none) / real'(span));
      $display("FIGURE backlog_growth_pbs_per_10k_cycles %0.2f", slope);
    end
    $display("FIGURE backlog_lane_stall_cycles %0d", stalls);
    $display("FIGURE backlog_ahead_pbs %0d", u_score.counts[V_AHEAD]);
    if (port_unmapped != 0)
      fail($sformatf("backlog: %0d R beats read a slot with no landed PB of its station", port_unmapped));
    if (u_score.counts[V_AHEAD] != 0)
      fail($sformatf("%0d PBs rejected as ahead of the window", u_score.counts[V_AHEAD]));
    final_probes("backlog");
    check_counters("backlog");
    check_irq("backlog", 6'h00);
  endtask

  // ---------------------------------------------------------------- test selection
  // Each test runs in a process of its own, which keeps every process a moderate size to compile.
  int selected = -1;

  initial begin
    string names [12];
    names = '{"workload", "sack_latency", "random", "errors", "aging", "window_cases", "reset_core", "reset_cfg",
              "reset_both", "registers", "stations", "backlog"};
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    prng_seed(32'(seed));
    for (int l = 0; l < LANES; l++) begin
      lane_tag[l] = 8'(l * 64);
      lane_gap_pct[l] = 0;
      pbm_b_hold[l] = 1'b0;
    end
    if (crc_text("123456789") != 32'hCBF4_3926)
      fail($sformatf("CRC-32 of \"123456789\" is %08h, expected cbf43926", crc_text("123456789")));
    foreach (names[i])
      if (names[i] == test_name)
        selected = i;
    if (selected < 0) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
  end

  initial begin
    wait (selected == 0);
    test_workload();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 1);
    test_sack_latency();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 2);
    test_random();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 3);
    test_errors();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 4);
    test_aging();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 5);
    test_window_cases();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 6);
    test_reset_core();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 7);
    test_reset_cfg();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 8);
    test_reset_both();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 9);
    test_registers();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 10);
    test_stations();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 11);
    test_backlog();
    test_done = 1'b1;
  end

  // ---------------------------------------------------------------- cases kept outside the revision-B patch context
  `include "rsm_tb_slide_long.svh"
  `include "rsm_tb_slide_end.svh"
  `include "rsm_tb_discard_claim.svh"
  `include "rsm_tb_unread_landed.svh"

endmodule
