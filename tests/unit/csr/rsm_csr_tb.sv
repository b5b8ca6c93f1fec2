// ============================================================================
// rsm_csr_tb.sv  Register unit and clocking testbench
// ============================================================================

module rsm_csr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime DRIVE = 1.0ns;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_PB_BASE    = 12'h008;
  localparam logic [11:0] ADDR_AGE_LIMIT  = 12'h00C;
  localparam logic [11:0] ADDR_AGE_TICK   = 12'h010;
  localparam logic [11:0] ADDR_MAX_MSDU   = 12'h014;
  localparam logic [11:0] ADDR_STATUS     = 12'h018;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h020;
  localparam logic [11:0] ADDR_COUNT      = 12'h040;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_AW_FIRST = 1;
  localparam int ORDER_W_FIRST  = 2;

  // ---------------------------------------------------------------- run settings
  realtime period_ns;
  int      start_phase;
  int      seed;
  int      errors;
  int      checks;

  // ---------------------------------------------------------------- design signals
  logic        clk_core;
  logic        clk_cfg_phase;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        scan_en;
  logic        test_mode;
  logic        clk_cfg;
  logic        core_rst_n;
  logic        cfg_rst_n;

  logic [11:0] awaddr;
  logic        awvalid;
  logic        awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [11:0] araddr;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;

  logic [3:0]  lane_enable;
  logic        release_enable;
  logic        aging_enable;
  logic [11:0] pb_base;
  logic [11:0] age_limit;
  logic [15:0] age_tick;
  logic [13:0] max_msdu;
  logic        core_ready;
  logic [3:0]  no_free_slot;
  logic        verdict_event;
  logic [2:0]  verdict_code;
  logic        landed_event;
  logic        discard_event;
  logic        discard_data_event;
  logic        write_error_event;
  logic        msdu_event;
  logic        icv_error_event;
  logic        frame_error_event;
  logic        read_error_event;
  logic        irq;

  // ---------------------------------------------------------------- design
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

  rsm_csr dut (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .clk_cfg            (clk_cfg),
    .cfg_rst_n          (cfg_rst_n),
    .clk_cfg_phase      (clk_cfg_phase),
    .awaddr             (awaddr),
    .awvalid            (awvalid),
    .awready            (awready),
    .wdata              (wdata),
    .wstrb              (wstrb),
    .wvalid             (wvalid),
    .wready             (wready),
    .bresp              (bresp),
    .bvalid             (bvalid),
    .bready             (bready),
    .araddr             (araddr),
    .arvalid            (arvalid),
    .arready            (arready),
    .rdata              (rdata),
    .rresp              (rresp),
    .rvalid             (rvalid),
    .rready             (rready),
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

  // ---------------------------------------------------------------- checking tasks
  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR at %0t: %s", $realtime, text);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, seen, wanted));
    end
  endtask

  // ---------------------------------------------------------------- clock and chip divider
  initial begin
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The chip divider alternates the phase. A frozen phase stops clk_cfg.
  logic phase_frozen;

  always @(posedge clk_core) begin
    if (!phase_frozen) begin
      clk_cfg_phase <= ~clk_cfg_phase;
    end
  end

  // ---------------------------------------------------------------- event stimulus
  // Events are driven just after an edge and sampled at the next one.
  // scheduled_events holds extra pulses keyed by the sampling edge number.
  int          event_rate;
  logic [15:0] scheduled_events [longint];
  longint      edge_count;

  function automatic logic [15:0] random_events();
    logic [15:0] value;
    value = '0;
    for (int i = 0; i < 16; i++) begin
      if (event_rate > 0 && ($urandom % 100) < event_rate) begin
        value[i] = 1'b1;
      end
    end
    return value;
  endfunction

  task automatic drive_events(input logic [15:0] value);
    int code;
    code = -1;
    for (int i = 0; i < 8; i++) begin
      if (value[i] && code < 0) begin
        code = i;
      end
    end
    verdict_event      = (code >= 0);
    verdict_code       = (code >= 0) ? 3'(code) : 3'($urandom % 8);
    landed_event       = value[8];
    msdu_event         = value[9];
    icv_error_event    = value[10];
    frame_error_event  = value[11];
    discard_event      = value[12];
    discard_data_event = value[13];
    write_error_event  = value[14];
    read_error_event   = value[15];
  endtask

  always @(posedge clk_core) begin
    logic [15:0] value;
    #(2 * DRIVE);
    value = random_events();
    if (scheduled_events.exists(edge_count + 1)) begin
      value = value | scheduled_events[edge_count + 1];
      scheduled_events.delete(edge_count + 1);
    end
    drive_events(value);
  end

  // ---------------------------------------------------------------- reference model
  // A cycle model of the register unit as specified. It is evaluated at every
  // clk_core edge from the values just before the edge, after the
  // asynchronous resets seen on the synchronised reset nets.
  logic        m_cfg_up;
  logic        m_core_up;
  logic        m_aw_held;
  logic        m_w_held;
  logic        m_write_request;
  logic        m_bvalid;
  logic [1:0]  m_bresp;
  logic        m_ar_held;
  logic        m_rvalid;
  logic [1:0]  m_rresp;
  logic [31:0] m_rdata;
  logic [11:0] m_waddr;
  logic [31:0] m_wdata;
  logic [3:0]  m_wstrb;
  logic [11:0] m_raddr;
  logic        m_write_go;
  logic [5:0]  m_ctrl;
  logic [11:0] m_pb_base;
  logic [11:0] m_age_limit;
  logic [15:0] m_age_tick;
  logic [13:0] m_max_msdu;
  logic [5:0]  m_irq_status;
  logic [5:0]  m_irq_enable;
  logic        m_irq;
  logic [31:0] m_count [16];
  logic        model_on;

  // observed handshakes, valid in the edge where edge_was_cfg is set
  logic        edge_was_cfg;
  logic        aw_fire;
  logic        w_fire;
  logic        b_fire;
  logic        ar_fire;
  logic        r_fire;
  logic [1:0]  fire_bresp;
  logic [1:0]  fire_rresp;
  logic [31:0] fire_rdata;
  longint      cfg_edge_count;
  int          writes_open;
  int          reads_open;

  // Address bits [1:0] select no register.
  function automatic logic write_is_error(input logic [11:0] address);
    case ({address[11:2], 2'b00})
      ADDR_CTRL, ADDR_PB_BASE, ADDR_AGE_LIMIT, ADDR_AGE_TICK,
      ADDR_MAX_MSDU, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE: return 1'b0;
      default:                                         return 1'b1;
    endcase
  endfunction

  function automatic logic [32:0] model_read(input logic [11:0] address);
    if (address[11:6] == 6'h01) begin
      return {1'b0, m_count[address[5:2]]};
    end
    case ({address[11:2], 2'b00})
      ADDR_ID:         return {1'b0, 32'h52534D40};
      ADDR_CTRL:       return {1'b0, 26'h0, m_ctrl};
      ADDR_PB_BASE:    return {1'b0, m_pb_base, 20'h0};
      ADDR_AGE_LIMIT:  return {1'b0, 20'h0, m_age_limit};
      ADDR_AGE_TICK:   return {1'b0, 16'h0, m_age_tick};
      ADDR_MAX_MSDU:   return {1'b0, 18'h0, m_max_msdu};
      ADDR_STATUS:     return {1'b0, 27'h0, core_ready, no_free_slot};
      ADDR_IRQ_STATUS: return {1'b0, 26'h0, m_irq_status};
      ADDR_IRQ_ENABLE: return {1'b0, 26'h0, m_irq_enable};
      default:         return {1'b1, 32'h0};
    endcase
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                              input logic [3:0] strobe);
    logic [31:0] value;
    value = old_value;
    for (int i = 0; i < 4; i++) begin
      if (strobe[i]) begin
        value[8*i +: 8] = new_value[8*i +: 8];
      end
    end
    return value;
  endfunction

  task automatic model_core_reset();
    m_write_go   = 1'b0;
    m_ctrl       = 6'h00;
    m_pb_base    = 12'h000;
    m_age_limit  = 12'd500;
    m_age_tick   = 16'd7499;
    m_max_msdu   = 14'd1536;
    m_irq_status = 6'h00;
    m_irq_enable = 6'h00;
    m_irq        = 1'b0;
    for (int i = 0; i < 16; i++) begin
      m_count[i] = 32'h0;
    end
  endtask

  task automatic model_cfg_reset();
    m_aw_held       = 1'b0;
    m_w_held        = 1'b0;
    m_write_request = 1'b0;
    m_bvalid        = 1'b0;
    m_bresp         = OKAY;
    m_ar_held       = 1'b0;
    m_rvalid        = 1'b0;
    m_rresp         = OKAY;
  endtask

  task automatic compare_outputs();
    checks++;
    if (awready !== (m_cfg_up & m_core_up & ~m_aw_held)) fail("awready differs from the model");
    if (wready !== (m_cfg_up & m_core_up & ~m_w_held)) fail("wready differs from the model");
    if (arready !== (m_cfg_up & m_core_up & ~m_ar_held)) fail("arready differs from the model");
    if (bvalid !== m_bvalid) fail("bvalid differs from the model");
    if (rvalid !== m_rvalid) fail("rvalid differs from the model");
    if (m_bvalid && bresp !== m_bresp) fail("bresp differs from the model");
    if (m_rvalid && rresp !== m_rresp) fail("rresp differs from the model");
    if (m_rvalid && rdata !== m_rdata) fail($sformatf("rdata 0x%08h differs from the model 0x%08h", rdata, m_rdata));
    if (irq !== m_irq) fail("irq differs from the model");
    if ({aging_enable, release_enable, lane_enable} !== m_ctrl) fail("CTRL outputs differ from the model");
    if (pb_base !== m_pb_base) fail("pb_base differs from the model");
    if (age_limit !== m_age_limit) fail("age_limit differs from the model");
    if (age_tick !== m_age_tick) fail("age_tick differs from the model");
    if (max_msdu !== m_max_msdu) fail("max_msdu differs from the model");
  endtask

  // port events for the model
  logic [15:0] sampled_events;

  function automatic logic [15:0] port_events();
    logic [15:0] value;
    value = '0;
    for (int i = 0; i < 8; i++) begin
      value[i] = verdict_event && (verdict_code == 3'(i));
    end
    value[8]  = landed_event;
    value[9]  = msdu_event;
    value[10] = icv_error_event;
    value[11] = frame_error_event;
    value[12] = discard_event;
    value[13] = discard_data_event;
    value[14] = write_error_event;
    value[15] = read_error_event;
    return value;
  endfunction

  always @(posedge clk_core) begin
    logic        cfg_edge;
    logic        aw_accept;
    logic        w_accept;
    logic        b_accept;
    logic        ar_accept;
    logic        r_accept;
    logic        write_handover;
    logic        read_handover;
    logic        next_write_go;
    logic [5:0]  irq_set;
    logic [5:0]  irq_clear;
    logic [32:0] read_result;
    logic [31:0] merged;

    cfg_edge = clk_cfg_phase;
    edge_count++;
    sampled_events = port_events();

    // asynchronous resets
    if (!core_rst_n) begin
      m_core_up = 1'b0;
      model_core_reset();
    end
    if (!cfg_rst_n) begin
      m_cfg_up = 1'b0;
      model_cfg_reset();
    end

    if (model_on && edge_count > 1) begin
      compare_outputs();
    end

    // no transfer while either reset is active
    if (cfg_edge && (!core_rst_n || !cfg_rst_n) && (awready || wready || arready)) begin
      fail("a ready is high while a reset is active");
    end

    // handshakes at this edge
    aw_accept = cfg_edge && awvalid && awready;
    w_accept  = cfg_edge && wvalid && wready;
    b_accept  = cfg_edge && bvalid && bready;
    ar_accept = cfg_edge && arvalid && arready;
    r_accept  = cfg_edge && rvalid && rready;
    edge_was_cfg = cfg_edge;
    aw_fire    = aw_accept;
    w_fire     = w_accept;
    b_fire     = b_accept;
    ar_fire    = ar_accept;
    r_fire     = r_accept;
    fire_bresp = bresp;
    fire_rresp = rresp;
    fire_rdata = rdata;
    if (cfg_edge) begin
      cfg_edge_count++;
    end

    // exactly one response for each request
    if (cfg_edge && cfg_rst_n) begin
      if ((aw_accept || m_aw_held) && (w_accept || m_w_held) && !(m_aw_held && m_w_held)) begin
        writes_open++;
      end
      if (ar_accept) begin
        reads_open++;
      end
      if (b_accept) begin
        writes_open--;
      end
      if (r_accept) begin
        reads_open--;
      end
      if (writes_open < 0 || writes_open > 1 || reads_open < 0 || reads_open > 1) begin
        fail($sformatf("response count out of step: writes %0d reads %0d", writes_open, reads_open));
      end
    end
    if (!cfg_rst_n) begin
      writes_open = 0;
      reads_open  = 0;
    end

    // model, core side
    write_handover = m_write_request && m_core_up;
    read_handover  = m_ar_held && !m_rvalid && m_core_up;
    read_result    = model_read(m_raddr);
    next_write_go  = cfg_edge && write_handover;
    if (core_rst_n) begin
      irq_set = {sampled_events[10], sampled_events[15], sampled_events[14], sampled_events[12],
                 sampled_events[5] | sampled_events[11], sampled_events[4]};
      irq_clear = '0;
      m_irq = |(m_irq_status & m_irq_enable);
      if (m_write_go) begin
        case ({m_waddr[11:2], 2'b00})
          ADDR_CTRL: begin
            merged = merge_bytes({26'h0, m_ctrl}, m_wdata, m_wstrb);
            m_ctrl = merged[5:0];
          end
          ADDR_PB_BASE: begin
            merged = merge_bytes({m_pb_base, 20'h0}, m_wdata, m_wstrb);
            m_pb_base = merged[31:20];
          end
          ADDR_AGE_LIMIT: begin
            merged = merge_bytes({20'h0, m_age_limit}, m_wdata, m_wstrb);
            m_age_limit = merged[11:0];
          end
          ADDR_AGE_TICK: begin
            merged = merge_bytes({16'h0, m_age_tick}, m_wdata, m_wstrb);
            m_age_tick = merged[15:0];
          end
          ADDR_MAX_MSDU: begin
            merged = merge_bytes({18'h0, m_max_msdu}, m_wdata, m_wstrb);
            m_max_msdu = merged[13:0];
          end
          ADDR_IRQ_ENABLE: begin
            merged = merge_bytes({26'h0, m_irq_enable}, m_wdata, m_wstrb);
            m_irq_enable = merged[5:0];
          end
          ADDR_IRQ_STATUS: begin
            irq_clear = m_wstrb[0] ? m_wdata[5:0] : 6'h00;
          end
          default: begin
          end
        endcase
      end
      m_irq_status = (m_irq_status & ~irq_clear) | irq_set;
      for (int i = 0; i < 16; i++) begin
        if (sampled_events[i]) begin
          m_count[i] = m_count[i] + 32'h1;
        end
      end
      m_write_go = next_write_go;
    end

    // model, clk_cfg side
    if (cfg_edge && cfg_rst_n) begin
      if (aw_accept) begin
        m_waddr = awaddr;
      end
      if (w_accept) begin
        m_wdata = wdata;
        m_wstrb = wstrb;
      end
      if (ar_accept) begin
        m_raddr = araddr;
      end
      if ((aw_accept || m_aw_held) && (w_accept || m_w_held) && !(m_aw_held && m_w_held)) begin
        m_write_request = 1'b1;
      end else if (write_handover) begin
        m_write_request = 1'b0;
      end
      if (write_handover) begin
        m_bvalid = 1'b1;
        m_bresp  = write_is_error(m_waddr) ? SLVERR : OKAY;
      end else if (b_accept) begin
        m_bvalid = 1'b0;
      end
      if (read_handover) begin
        m_rvalid = 1'b1;
        m_rdata  = read_result[31:0];
        m_rresp  = read_result[32] ? SLVERR : OKAY;
      end else if (r_accept) begin
        m_rvalid = 1'b0;
      end
      if (aw_accept) begin
        m_aw_held = 1'b1;
      end else if (b_accept) begin
        m_aw_held = 1'b0;
      end
      if (w_accept) begin
        m_w_held = 1'b1;
      end else if (b_accept) begin
        m_w_held = 1'b0;
      end
      if (ar_accept) begin
        m_ar_held = 1'b1;
      end else if (r_accept) begin
        m_ar_held = 1'b0;
      end
      m_cfg_up = 1'b1;
    end
    if (cfg_edge && core_rst_n) begin
      m_core_up = 1'b1;
    end
  end

  // ---------------------------------------------------------------- clocking checks
  // Every clk_cfg edge must be a clk_core edge with the phase high, and the
  // synchronised resets must release on the second edge of their clock.
  longint gated_edges;
  longint phase_edges;
  int     core_release_edges;
  int     cfg_release_edges;

  always @(posedge clk_cfg) begin
    gated_edges++;
  end

  always @(posedge clk_core) begin
    if (clk_cfg_phase || scan_en) begin
      phase_edges++;
    end
  end

  always @(negedge clk_core) begin
    if (gated_edges != phase_edges) begin
      fail($sformatf("clk_cfg gave %0d edges, the phase asked for %0d", gated_edges, phase_edges));
      gated_edges = phase_edges;
    end
    if (!test_mode && !rst_core_n && core_rst_n) fail("core reset not asserted with its input");
    if (!test_mode && !rst_cfg_n && cfg_rst_n) fail("cfg reset not asserted with its input");
  end

  always @(negedge rst_core_n) begin
    core_release_edges = 0;
  end

  always @(negedge rst_cfg_n) begin
    cfg_release_edges = 0;
  end

  always @(posedge clk_core) begin
    if (!test_mode && rst_core_n && (core_rst_n !== (core_release_edges >= 2))) begin
      fail("core reset not released on the second clk_core edge");
    end
    if (!rst_core_n) begin
      core_release_edges = 0;
    end else if (core_release_edges < 3) begin
      core_release_edges++;
    end
  end

  always @(posedge clk_cfg) begin
    if (!test_mode && rst_cfg_n && (cfg_rst_n !== (cfg_release_edges >= 2))) begin
      fail("cfg reset not released on the second clk_cfg edge");
    end
    if (!rst_cfg_n) begin
      cfg_release_edges = 0;
    end else if (cfg_release_edges < 3) begin
      cfg_release_edges++;
    end
  end

  // ---------------------------------------------------------------- AXI4-Lite master
  int cfg_epoch;

  task automatic core_steps(input int count);
    repeat (count) begin
      @(posedge clk_core);
      #(DRIVE);
    end
  endtask

  task automatic cfg_step();
    do begin
      @(posedge clk_core);
      #(DRIVE);
    end while (!edge_was_cfg);
  endtask

  task automatic cfg_steps(input int count);
    repeat (count) begin
      cfg_step();
    end
  endtask

  // Runs one write. Returns 0 in ok when rst_cfg_n ended it.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int gap, input int b_delay,
                           output logic [1:0] resp, output logic ok);
    int  epoch;
    int  wait_count;
    bit  aw_done;
    bit  w_done;
    int  gap_left;
    while (!rst_cfg_n) begin
      cfg_step();
    end
    epoch    = cfg_epoch;
    aw_done  = 0;
    w_done   = 0;
    gap_left = gap;
    ok       = 1'b0;
    resp     = 2'bxx;
    wait_count = 0;
    if (order != ORDER_W_FIRST) begin
      awaddr  = address;
      awvalid = 1'b1;
    end
    if (order != ORDER_AW_FIRST) begin
      wdata  = data;
      wstrb  = strobe;
      wvalid = 1'b1;
    end
    while (!(aw_done && w_done)) begin
      cfg_step();
      if (epoch != cfg_epoch) return;
      if (aw_fire && awvalid) begin
        aw_done = 1;
        awvalid = 1'b0;
        awaddr  = 12'hxxx;
      end
      if (w_fire && wvalid) begin
        w_done = 1;
        wvalid = 1'b0;
        wdata  = 32'hxxxxxxxx;
      end
      if ((aw_done || w_done) && !(aw_done && w_done) && !awvalid && !wvalid) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (!aw_done) begin
          awaddr  = address;
          awvalid = 1'b1;
        end else begin
          wdata  = data;
          wstrb  = strobe;
          wvalid = 1'b1;
        end
      end
      wait_count++;
      if (wait_count > 200) begin
        fail("write address or data never accepted");
        return;
      end
    end
    repeat (b_delay) begin
      cfg_step();
      if (epoch != cfg_epoch) return;
    end
    bready = 1'b1;
    wait_count = 0;
    do begin
      cfg_step();
      if (epoch != cfg_epoch) return;
      wait_count++;
      if (wait_count > 200) begin
        fail("write response never came");
        bready = 1'b0;
        return;
      end
    end while (!b_fire);
    bready = 1'b0;
    resp = fire_bresp;
    ok   = 1'b1;
  endtask

  task automatic axi_read(input logic [11:0] address, input int r_delay,
                          output logic [31:0] data, output logic [1:0] resp, output logic ok);
    int epoch;
    int wait_count;
    while (!rst_cfg_n) begin
      cfg_step();
    end
    epoch = cfg_epoch;
    ok    = 1'b0;
    data  = 32'hxxxxxxxx;
    resp  = 2'bxx;
    araddr  = address;
    arvalid = 1'b1;
    wait_count = 0;
    do begin
      cfg_step();
      if (epoch != cfg_epoch) return;
      wait_count++;
      if (wait_count > 200) begin
        fail("read address never accepted");
        return;
      end
    end while (!ar_fire);
    arvalid = 1'b0;
    araddr  = 12'hxxx;
    repeat (r_delay) begin
      cfg_step();
      if (epoch != cfg_epoch) return;
    end
    rready = 1'b1;
    wait_count = 0;
    do begin
      cfg_step();
      if (epoch != cfg_epoch) return;
      wait_count++;
      if (wait_count > 200) begin
        fail("read data never came");
        rready = 1'b0;
        return;
      end
    end while (!r_fire);
    rready = 1'b0;
    data = fire_rdata;
    resp = fire_rresp;
    ok   = 1'b1;
  endtask

  // short forms for directed checks
  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] wanted);
    logic [1:0] resp;
    logic       ok;
    axi_write(address, data, strobe, ORDER_TOGETHER, 0, 0, resp, ok);
    checks++;
    if (!ok || resp !== wanted) begin
      fail($sformatf("write 0x%03h: response %b, expected %b", address, resp, wanted));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] wanted, input logic [1:0] wanted_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    logic        ok;
    axi_read(address, 0, data, resp, ok);
    checks++;
    if (!ok || resp !== wanted_resp) begin
      fail($sformatf("read 0x%03h: response %b, expected %b", address, resp, wanted_resp));
    end
    expect_equal($sformatf("read 0x%03h", address), data, wanted);
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    logic       ok;
    axi_read(address, 0, data, resp, ok);
    if (!ok) fail($sformatf("read 0x%03h did not complete", address));
  endtask

  // ---------------------------------------------------------------- resets
  task automatic master_idle();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    bready  = 1'b0;
    rready  = 1'b0;
    awaddr  = 12'hxxx;
    araddr  = 12'hxxx;
    wdata   = 32'hxxxxxxxx;
    wstrb   = 4'hx;
  endtask

  // The AXI4-Lite master shares rst_cfg_n, so it drops its requests with it.
  task automatic pulse_cfg_reset(input int length);
    rst_cfg_n = 1'b0;
    cfg_epoch++;
    master_idle();
    core_steps(length);
    rst_cfg_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input int length);
    rst_core_n = 1'b0;
    core_steps(length);
    rst_core_n = 1'b1;
  endtask

  // ---------------------------------------------------------------- directed tests
  task automatic test_reset_values();
    $display("test reset values");
    read_expect(ADDR_ID, 32'h52534D40, OKAY);
    read_expect(ADDR_CTRL, 32'h0, OKAY);
    read_expect(ADDR_PB_BASE, 32'h0, OKAY);
    read_expect(ADDR_AGE_LIMIT, 32'd500, OKAY);
    read_expect(ADDR_AGE_TICK, 32'd7499, OKAY);
    read_expect(ADDR_MAX_MSDU, 32'd1536, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    read_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY);
    for (int i = 0; i < 16; i++) begin
      read_expect(ADDR_COUNT + 12'(4 * i), 32'h0, OKAY);
    end
    checks++;
    if (lane_enable !== 4'h0 || release_enable !== 1'b0 || aging_enable !== 1'b0 || irq !== 1'b0) begin
      fail("outputs after reset");
    end
  endtask

  task automatic test_status();
    $display("test status");
    core_ready   = 1'b0;
    no_free_slot = 4'b1010;
    core_steps(2);
    read_expect(ADDR_STATUS, 32'h0000000A, OKAY);
    core_ready   = 1'b1;
    no_free_slot = 4'b0101;
    core_steps(2);
    read_expect(ADDR_STATUS, 32'h00000015, OKAY);
    write_expect(ADDR_STATUS, 32'hFFFFFFFF, 4'hF, SLVERR);
    write_expect(ADDR_ID, 32'hFFFFFFFF, 4'hF, SLVERR);
    read_expect(ADDR_ID, 32'h52534D40, OKAY);
  endtask

  task automatic test_read_write();
    $display("test read and write");
    write_expect(ADDR_CTRL, 32'hFFFFFFFF, 4'hF, OKAY);
    read_expect(ADDR_CTRL, 32'h0000003F, OKAY);
    checks++;
    if (lane_enable !== 4'hF || release_enable !== 1'b1 || aging_enable !== 1'b1) fail("CTRL outputs");
    write_expect(ADDR_CTRL, 32'h00000025, 4'hF, OKAY);
    read_expect(ADDR_CTRL, 32'h00000025, OKAY);
    write_expect(ADDR_PB_BASE, 32'hFFFFFFFF, 4'hF, OKAY);
    read_expect(ADDR_PB_BASE, 32'hFFF00000, OKAY);
    checks++;
    if (pb_base !== 12'hFFF) fail("pb_base output");
    write_expect(ADDR_PB_BASE, 32'h12345678, 4'hF, OKAY);
    read_expect(ADDR_PB_BASE, 32'h12300000, OKAY);
    write_expect(ADDR_AGE_LIMIT, 32'hFFFFFFFF, 4'hF, OKAY);
    read_expect(ADDR_AGE_LIMIT, 32'h00000FFF, OKAY);
    write_expect(ADDR_AGE_LIMIT, 32'h00000ABC, 4'hF, OKAY);
    read_expect(ADDR_AGE_LIMIT, 32'h00000ABC, OKAY);
    write_expect(ADDR_AGE_TICK, 32'hFFFFFFFF, 4'hF, OKAY);
    read_expect(ADDR_AGE_TICK, 32'h0000FFFF, OKAY);
    write_expect(ADDR_AGE_TICK, 32'h00001234, 4'hF, OKAY);
    read_expect(ADDR_AGE_TICK, 32'h00001234, OKAY);
    write_expect(ADDR_MAX_MSDU, 32'hFFFFFFFF, 4'hF, OKAY);
    read_expect(ADDR_MAX_MSDU, 32'h00003FFF, OKAY);
    write_expect(ADDR_MAX_MSDU, 32'h000005EE, 4'hF, OKAY);
    read_expect(ADDR_MAX_MSDU, 32'h000005EE, OKAY);
    write_expect(ADDR_IRQ_ENABLE, 32'hFFFFFFFF, 4'hF, OKAY);
    read_expect(ADDR_IRQ_ENABLE, 32'h0000003F, OKAY);
    write_expect(ADDR_IRQ_ENABLE, 32'h00000000, 4'hF, OKAY);
    read_expect(ADDR_IRQ_ENABLE, 32'h00000000, OKAY);
    checks++;
    if (age_limit !== 12'hABC || age_tick !== 16'h1234 || max_msdu !== 14'h5EE) fail("configuration outputs");
  endtask

  task automatic test_strobes();
    $display("test write strobes");
    write_expect(ADDR_AGE_TICK, 32'h0000A5A5, 4'hF, OKAY);
    write_expect(ADDR_AGE_TICK, 32'hFFFF3C3C, 4'h1, OKAY);
    read_expect(ADDR_AGE_TICK, 32'h0000A53C, OKAY);
    write_expect(ADDR_AGE_TICK, 32'hFFFF7E7E, 4'h2, OKAY);
    read_expect(ADDR_AGE_TICK, 32'h00007E3C, OKAY);
    write_expect(ADDR_AGE_TICK, 32'hFFFFFFFF, 4'hC, OKAY);
    read_expect(ADDR_AGE_TICK, 32'h00007E3C, OKAY);
    write_expect(ADDR_AGE_TICK, 32'hFFFFFFFF, 4'h0, OKAY);
    read_expect(ADDR_AGE_TICK, 32'h00007E3C, OKAY);
    write_expect(ADDR_PB_BASE, 32'h00000000, 4'hF, OKAY);
    write_expect(ADDR_PB_BASE, 32'hFFFFFFFF, 4'h4, OKAY);
    read_expect(ADDR_PB_BASE, 32'h00F00000, OKAY);
    write_expect(ADDR_PB_BASE, 32'hA5FFFFFF, 4'h8, OKAY);
    read_expect(ADDR_PB_BASE, 32'hA5F00000, OKAY);
    write_expect(ADDR_PB_BASE, 32'hFFFFFFFF, 4'h3, OKAY);
    read_expect(ADDR_PB_BASE, 32'hA5F00000, OKAY);
    write_expect(ADDR_AGE_LIMIT, 32'h00000000, 4'hF, OKAY);
    write_expect(ADDR_AGE_LIMIT, 32'hFFFFFFFF, 4'h2, OKAY);
    read_expect(ADDR_AGE_LIMIT, 32'h00000F00, OKAY);
    write_expect(ADDR_AGE_LIMIT, 32'hFFFFFF5A, 4'h1, OKAY);
    read_expect(ADDR_AGE_LIMIT, 32'h00000F5A, OKAY);
    write_expect(ADDR_MAX_MSDU, 32'h00000000, 4'hF, OKAY);
    write_expect(ADDR_MAX_MSDU, 32'hFFFFFFFF, 4'h2, OKAY);
    read_expect(ADDR_MAX_MSDU, 32'h00003F00, OKAY);
    write_expect(ADDR_MAX_MSDU, 32'hFFFFFF11, 4'h1, OKAY);
    read_expect(ADDR_MAX_MSDU, 32'h00003F11, OKAY);
    write_expect(ADDR_CTRL, 32'h00000000, 4'hF, OKAY);
    write_expect(ADDR_CTRL, 32'hFFFFFFFF, 4'hE, OKAY);
    read_expect(ADDR_CTRL, 32'h00000000, OKAY);
    write_expect(ADDR_IRQ_ENABLE, 32'hFFFFFFFF, 4'hE, OKAY);
    read_expect(ADDR_IRQ_ENABLE, 32'h00000000, OKAY);
  endtask

  task automatic test_errors();
    logic [11:0] unmapped [8];
    $display("test error responses");
    unmapped = '{12'h024, 12'h03C, 12'h080, 12'h0FC, 12'h100, 12'hFFC, 12'h027, 12'h0FE};
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, SLVERR);
      write_expect(unmapped[i], 32'hFFFFFFFF, 4'hF, SLVERR);
    end
    for (int i = 0; i < 16; i++) begin
      write_expect(ADDR_COUNT + 12'(4 * i), 32'hFFFFFFFF, 4'hF, SLVERR);
    end
    read_expect(ADDR_COUNT + 12'h3C, 32'h0, OKAY);
    write_expect(ADDR_ID, 32'h0, 4'h0, SLVERR);
    write_expect(ADDR_COUNT + 12'h2, 32'hFFFFFFFF, 4'hF, SLVERR);
    write_expect(ADDR_ID + 12'h3, 32'hFFFFFFFF, 4'hF, SLVERR);
    read_expect(ADDR_ID + 12'h1, 32'h52534D40, OKAY);
    read_expect(ADDR_CTRL + 12'h1, 32'h0, OKAY);
    write_expect(ADDR_CTRL + 12'h2, 32'hFFFFFFFF, 4'hF, OKAY);
    read_expect(ADDR_CTRL, 32'h3F, OKAY);
    read_expect(ADDR_CTRL + 12'h3, 32'h3F, OKAY);
    write_expect(ADDR_CTRL + 12'h1, 32'h0, 4'hF, OKAY);
    read_expect(ADDR_CTRL, 32'h0, OKAY);
    write_expect(ADDR_AGE_LIMIT + 12'h1, 32'h00000159, 4'hF, OKAY);
    read_expect(ADDR_AGE_LIMIT + 12'h2, 32'h00000159, OKAY);
  endtask

  task automatic test_orders();
    logic [1:0] resp;
    logic       ok;
    $display("test channel orders and back-pressure");
    for (int order = 0; order < 3; order++) begin
      for (int gap = 0; gap < 4; gap++) begin
        for (int delay = 0; delay < 4; delay++) begin
          axi_write(ADDR_AGE_TICK, 32'(order * 1000 + gap * 10 + delay), 4'hF, order, gap, delay, resp, ok);
          checks++;
          if (!ok || resp !== OKAY) fail("write with channel order");
          begin
            logic [31:0] data;
            logic [1:0]  read_resp;
            axi_read(ADDR_AGE_TICK, delay * 2, data, read_resp, ok);
            expect_equal("read back after ordered write", data, 32'(order * 1000 + gap * 10 + delay));
          end
        end
      end
    end
  endtask

  task automatic test_counters();
    int expected [16];
    $display("test counters");
    event_rate = 0;
    core_steps(2);
    for (int i = 0; i < 16; i++) begin
      read_value(ADDR_COUNT + 12'(4 * i), expected[i]);
    end
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k <= i; k++) begin
        scheduled_events[edge_count + 2 + 3 * k] = 16'(1) << i;
        expected[i]++;
      end
      core_steps(3 * i + 6);
    end
    for (int i = 0; i < 16; i++) begin
      read_expect(ADDR_COUNT + 12'(4 * i), 32'(expected[i]), OKAY);
    end
  endtask

  // A counter that increments in every cycle around a read returns the count
  // of events sampled before the hand-over edge.
  task automatic test_counter_race();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] data;
    $display("test counter read during increment");
    event_rate = 0;
    core_steps(2);
    read_value(ADDR_COUNT + 12'h24, first);
    for (int i = 0; i < 40; i++) begin
      scheduled_events[edge_count + 1 + i] = 16'h0200;
    end
    core_steps(6);
    read_value(ADDR_COUNT + 12'h24, data);
    core_steps(40);
    read_value(ADDR_COUNT + 12'h24, second);
    expect_equal("counter after 40 events", second, first + 32'd40);
    checks++;
    if (data <= first || data >= second) fail("counter read during increment out of range");
  endtask

  task automatic test_irq();
    logic [1:0] resp;
    logic       ok;
    $display("test interrupt");
    event_rate = 0;
    core_steps(2);
    write_expect(ADDR_IRQ_STATUS, 32'h3F, 4'h1, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    write_expect(ADDR_IRQ_ENABLE, 32'h3F, 4'h1, OKAY);
    core_steps(3);
    checks++;
    if (irq !== 1'b0) fail("irq without status");

    // each source sets its bit
    begin
      logic [15:0] source [7];
      logic [5:0]  bit_of [7];
      source = '{16'h0010, 16'h0020, 16'h0800, 16'h1000, 16'h4000, 16'h8000, 16'h0400};
      bit_of = '{6'h01, 6'h02, 6'h02, 6'h04, 6'h08, 6'h10, 6'h20};
      foreach (source[i]) begin
        scheduled_events[edge_count + 1] = source[i];
        core_steps(1);
        checks++;
        if (irq !== 1'b0) fail("irq together with its status bit");
        core_steps(1);
        checks++;
        if (irq !== 1'b1) fail("irq not raised one edge after its status bit");
        read_expect(ADDR_IRQ_STATUS, 32'(bit_of[i]), OKAY);
        write_expect(ADDR_IRQ_STATUS, 32'h3F, 4'h1, OKAY);
        core_steps(2);
        checks++;
        if (irq !== 1'b0) fail("irq not cleared");
      end
    end

    // events that do not interrupt
    scheduled_events[edge_count + 1] = 16'h238F;
    core_steps(3);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);

    // enable masks the output, not the status
    scheduled_events[edge_count + 1] = 16'h0400;
    core_steps(2);
    write_expect(ADDR_IRQ_ENABLE, 32'h1F, 4'h1, OKAY);
    core_steps(3);
    checks++;
    if (irq !== 1'b0) fail("irq with its source disabled");
    read_expect(ADDR_IRQ_STATUS, 32'h20, OKAY);
    write_expect(ADDR_IRQ_ENABLE, 32'h3F, 4'h1, OKAY);
    core_steps(3);
    checks++;
    if (irq !== 1'b1) fail("irq after enable");

    // clear needs strobe 0 and a one in the bit
    write_expect(ADDR_IRQ_STATUS, 32'h3F, 4'hE, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h20, OKAY);
    write_expect(ADDR_IRQ_STATUS, 32'h1F, 4'h1, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h20, OKAY);
    write_expect(ADDR_IRQ_STATUS, 32'h20, 4'h1, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);

    // An event on the edge that executes the clear keeps its bit. The write
    // is handed over at the clk_cfg edge after the handshake and executes one
    // clk_core edge later.
    for (int offset = -2; offset <= 2; offset++) begin
      longint accept_edge;
      scheduled_events[edge_count + 1] = 16'h0010;
      core_steps(3);
      cfg_step();
      awaddr  = ADDR_IRQ_STATUS;
      wdata   = 32'h01;
      wstrb   = 4'h1;
      awvalid = 1'b1;
      wvalid  = 1'b1;
      cfg_step();
      checks++;
      if (!aw_fire || !w_fire) fail("clear not accepted at once");
      accept_edge = edge_count;
      awvalid = 1'b0;
      wvalid  = 1'b0;
      scheduled_events[accept_edge + 3 + offset] = 16'h0010;
      bready = 1'b1;
      do begin
        cfg_step();
      end while (!b_fire);
      bready = 1'b0;
      core_steps(3);
      if (offset >= 0) begin
        read_expect(ADDR_IRQ_STATUS, 32'h01, OKAY);
        write_expect(ADDR_IRQ_STATUS, 32'h01, 4'h1, OKAY);
      end else begin
        read_expect(ADDR_IRQ_STATUS, 32'h00, OKAY);
      end
    end
    write_expect(ADDR_IRQ_ENABLE, 32'h00, 4'h1, OKAY);
  endtask

  // A read and a write of one register handed over at one edge: the read
  // returns the value before the write.
  task automatic test_same_edge();
    $display("test write and read at one edge");
    write_expect(ADDR_AGE_LIMIT, 32'h111, 4'hF, OKAY);
    cfg_step();
    awaddr  = ADDR_AGE_LIMIT;
    wdata   = 32'h222;
    wstrb   = 4'hF;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    araddr  = ADDR_AGE_LIMIT;
    arvalid = 1'b1;
    cfg_step();
    checks++;
    if (!aw_fire || !w_fire || !ar_fire) fail("write and read not accepted together");
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    bready  = 1'b1;
    rready  = 1'b1;
    cfg_step();
    checks++;
    if (!bvalid || !rvalid) fail("responses not valid one clk_cfg cycle after the handshake");
    cfg_step();
    checks++;
    if (!b_fire || !r_fire) fail("responses not taken");
    expect_equal("read beside write", fire_rdata, 32'h111);
    bready = 1'b0;
    rready = 1'b0;
    read_expect(ADDR_AGE_LIMIT, 32'h222, OKAY);
  endtask

  // rst_cfg_n alone, at every cycle of a write and of a read
  task automatic test_cfg_reset();
    logic [31:0] data;
    $display("test rst_cfg_n alone");
    for (int offset = 0; offset < 10; offset++) begin
      write_expect(ADDR_CTRL, 32'h15, 4'hF, OKAY);
      write_expect(ADDR_MAX_MSDU, 32'h100, 4'hF, OKAY);
      cfg_step();
      fork
        begin
          logic [1:0] resp;
          logic       ok;
          axi_write(ADDR_MAX_MSDU, 32'h200, 4'hF, offset % 3, 1, 3, resp, ok);
        end
        begin
          logic [31:0] read_data;
          logic [1:0]  resp;
          logic        ok;
          axi_read(ADDR_CTRL, 3, read_data, resp, ok);
        end
        begin
          core_steps(offset);
          pulse_cfg_reset(8);
        end
      join
      cfg_steps(4);
      checks++;
      if (bvalid || rvalid) fail("response survived rst_cfg_n");
      read_expect(ADDR_CTRL, 32'h15, OKAY);
      read_value(ADDR_MAX_MSDU, data);
      $display("  reset %0d cycles into the write: MAX_MSDU 0x%03h", offset, data);
      checks++;
      if (data !== 32'h100 && data !== 32'h200) fail("write partly done across rst_cfg_n");
    end
  endtask

  // rst_core_n alone, at every cycle of a write and of a read
  task automatic test_core_reset();
    $display("test rst_core_n alone");
    for (int offset = 0; offset < 10; offset++) begin
      int responses;
      responses = 0;
      write_expect(ADDR_CTRL, 32'h2A, 4'hF, OKAY);
      cfg_step();
      fork
        begin
          logic [1:0] resp;
          logic       ok;
          axi_write(ADDR_AGE_TICK, 32'h4321, 4'hF, offset % 3, 1, 2, resp, ok);
          checks++;
          if (!ok || resp !== OKAY) fail("write lost across rst_core_n");
        end
        begin
          logic [31:0] read_data;
          logic [1:0]  resp;
          logic        ok;
          axi_read(ADDR_CTRL, 2, read_data, resp, ok);
          checks++;
          if (!ok || resp !== OKAY) fail("read lost across rst_core_n");
          if (read_data !== 32'h2A && read_data !== 32'h0) fail("read across rst_core_n returned neither value");
        end
        begin
          core_steps(offset);
          pulse_core_reset(4);
        end
      join
      cfg_steps(4);
      checks++;
      if (bvalid || rvalid) fail("extra response after rst_core_n");
      read_expect(ADDR_CTRL, 32'h0, OKAY);
      begin
        logic [31:0] data;
        read_value(ADDR_AGE_TICK, data);
        $display("  reset %0d cycles into the write: AGE_TICK 0x%04h", offset, data);
      end
    end
  endtask

  // An access that waits for the first cycle after a reset
  task automatic test_first_access();
    longint release_edge;
    int     waited;
    string  name;
    $display("test first access after each reset");
    for (int which = 0; which < 2; which++) begin
      name = (which == 0) ? "rst_cfg_n" : "rst_core_n";
      if (which == 0) begin
        rst_cfg_n = 1'b0;
        cfg_epoch++;
        master_idle();
      end else begin
        rst_core_n = 1'b0;
      end
      core_steps(8);
      araddr  = ADDR_AGE_LIMIT;
      arvalid = 1'b1;
      rst_cfg_n  = 1'b1;
      rst_core_n = 1'b1;
      release_edge = cfg_edge_count;
      do begin
        cfg_step();
      end while (!ar_fire && cfg_edge_count < release_edge + 20);
      arvalid = 1'b0;
      waited = int'(cfg_edge_count - release_edge);
      $display("  first read accepted %0d clk_cfg edges after release of %s", waited, name);
      checks++;
      if (!ar_fire || waited > 4) fail("first access after reset not accepted in time");
      rready = 1'b1;
      do begin
        cfg_step();
      end while (!r_fire);
      rready = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------- random traffic
  task automatic random_traffic(input int operations);
    logic [11:0] addresses [12];
    addresses = '{ADDR_ID, ADDR_CTRL, ADDR_PB_BASE, ADDR_AGE_LIMIT, ADDR_AGE_TICK, ADDR_MAX_MSDU,
                  ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_COUNT + 12'h08, 12'h030, 12'h07C};
    $display("test random traffic with resets");
    event_rate = 10;
    fork
      begin
        for (int i = 0; i < operations; i++) begin
          logic [1:0] resp;
          logic       ok;
          axi_write(addresses[$urandom % 12], $urandom, 4'($urandom), $urandom % 3, $urandom % 3,
                    $urandom % 3, resp, ok);
        end
      end
      begin
        for (int i = 0; i < operations; i++) begin
          logic [31:0] data;
          logic [1:0]  resp;
          logic        ok;
          axi_read(addresses[$urandom % 12], $urandom % 3, data, resp, ok);
        end
      end
      begin
        for (int i = 0; i < operations / 8; i++) begin
          core_steps(10 + $urandom % 40);
          no_free_slot = 4'($urandom);
          core_ready   = 1'($urandom);
          case ($urandom % 3)
            0: pulse_cfg_reset(8 + $urandom % 4);
            1: pulse_core_reset(4 + $urandom % 4);
            default: begin
              rst_core_n = 1'b0;
              pulse_cfg_reset(8);
              rst_core_n = 1'b1;
            end
          endcase
        end
      end
    join
    event_rate = 0;
  endtask

  // ---------------------------------------------------------------- test mode
  task automatic test_clocking_modes();
    int edges_before;
    $display("test scan enable and reset bypass");
    model_on = 1'b0;
    scan_en = 1'b1;
    core_steps(6);
    scan_en = 1'b0;
    core_steps(2);
    test_mode = 1'b1;
    #(period_ns / 4.0);
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    #(1ns);
    checks++;
    if (core_rst_n !== 1'b0 || cfg_rst_n !== 1'b0) fail("test mode does not pass the reset");
    #(1ns);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    #(1ns);
    checks++;
    if (core_rst_n !== 1'b1 || cfg_rst_n !== 1'b1) fail("test mode does not pass the release");
    core_steps(6);
    test_mode = 1'b0;

    // a stopped divider stops clk_cfg
    phase_frozen = 1'b1;
    clk_cfg_phase = 1'b0;
    edges_before = int'(gated_edges);
    core_steps(6);
    checks++;
    if (int'(gated_edges) != edges_before) fail("clk_cfg ran with the phase low");
    phase_frozen = 1'b0;
    core_steps(4);
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 13.333;
    end
    if (!$value$plusargs("phase=%d", start_phase)) begin
      start_phase = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("rsm_csr_tb: period %0.3f ns, phase starts at %0d, seed %0d", period_ns, start_phase, seed);

    errors       = 0;
    checks       = 0;
    edge_count   = 0;
    cfg_epoch    = 0;
    event_rate   = 0;
    gated_edges  = 0;
    phase_edges  = 0;
    core_release_edges = 0;
    cfg_release_edges  = 0;
    writes_open  = 0;
    reads_open   = 0;
    model_on     = 1'b1;
    phase_frozen = 1'b0;
    clk_cfg_phase = start_phase[0];
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    rst_core_n   = 1'b0;
    rst_cfg_n    = 1'b0;
    core_ready   = 1'b0;
    no_free_slot = 4'h0;
    m_cfg_up     = 1'b0;
    m_core_up    = 1'b0;
    model_core_reset();
    model_cfg_reset();
    master_idle();
    drive_events('0);

    core_steps(6);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    core_steps(8);

    test_reset_values();
    test_status();
    test_read_write();
    test_strobes();
    test_errors();
    test_orders();
    test_counters();
    test_counter_race();
    test_irq();
    test_same_edge();
    test_cfg_reset();
    test_core_reset();
    test_first_access();
    random_traffic(300);
    cfg_steps(10);
    checks++;
    if (writes_open != 0 || reads_open != 0) fail("requests left without a response");
    test_clocking_modes();

    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
