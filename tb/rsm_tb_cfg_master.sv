// ============================================================================
// rsm_tb_cfg_master.sv  AXI4-Lite master on the configuration clock
// ============================================================================

// Requests arrive through the bench package. Both channels are clocked state machines, so
// their outputs change only with the non-blocking updates of a clk_cfg edge, like the design's.
module rsm_tb_cfg_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  import rsm_tb_pkg::*;

  localparam int TIMEOUT = 1000;

  typedef enum int {
    IDLE,
    ADDRESS,
    RESPONSE
  } state_t;

  // Handshake cycles (clk_core count) of the last write and read.
  longint aw_cycle;
  longint w_cycle;
  longint b_cycle;
  longint ar_cycle;
  longint r_cycle;
  bit     write_open;
  bit     read_open;

  state_t      w_state;
  state_t      r_state;
  bit          aw_done;
  bit          w_done;
  int          w_wait;
  int          r_wait;
  int          b_delay;
  int          r_delay;
  bit          b_pending;
  bit          r_pending;
  logic [1:0]  b_held;
  logic [33:0] r_held;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    write_open = 1'b0;
    read_open = 1'b0;
    w_state = IDLE;
    r_state = IDLE;
    aw_done = 1'b0;
    w_done = 1'b0;
    w_wait = 0;
    r_wait = 0;
    b_delay = 0;
    r_delay = 0;
    b_pending = 1'b0;
    r_pending = 1'b0;
    b_held = '0;
    r_held = '0;
    aw_cycle = 0;
    w_cycle = 0;
    b_cycle = 0;
    ar_cycle = 0;
    r_cycle = 0;
  end

  // ---------------------------------------------------------------- response checks
  always @(posedge clk) begin
    if (!rst_n) begin
      b_pending = 1'b0;
      r_pending = 1'b0;
    end else begin
      if (bvalid && !write_open && b_cycle != cycle_now)
        fail($sformatf("AXI4-Lite: cfg_bvalid (bresp %0d) with no write outstanding", bresp));
      if (rvalid && !read_open && r_cycle != cycle_now)
        fail($sformatf("AXI4-Lite: cfg_rvalid (rdata %08h) with no read outstanding", rdata));
      if (b_pending && (!bvalid || bresp != b_held))
        fail("AXI4-Lite: B response changed or withdrawn before cfg_bready");
      if (r_pending && (!rvalid || {rresp, rdata} != r_held))
        fail("AXI4-Lite: R response changed or withdrawn before cfg_rready");
      b_pending = bvalid && !bready;
      b_held = bresp;
      r_pending = rvalid && !rready;
      r_held = {rresp, rdata};
    end
  end

  // ---------------------------------------------------------------- write channel
  // cfg_w_order 0 presents AW and W together, 1 AW first, 2 W first. cfg_w_done is 0 when
  // rst_cfg_n cut the access.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (cfg_w_request) begin
        cfg_w_done = 1'b0;
        cfg_w_request = 1'b0;
      end
      w_state = IDLE;
      write_open = 1'b0;
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      bready <= 1'b0;
    end else begin
      case (w_state)
        IDLE: begin
          if (cfg_w_request) begin
            aw_done = 1'b0;
            w_done = 1'b0;
            w_wait = 0;
            write_open = 1'b1;
            if (cfg_w_order != 2) begin
              awaddr <= cfg_w_address;
              awvalid <= 1'b1;
            end
            if (cfg_w_order != 1) begin
              wdata <= cfg_w_data;
              wstrb <= cfg_w_strobe;
              wvalid <= 1'b1;
            end
            w_state = ADDRESS;
          end
        end
        ADDRESS: begin
          if (awvalid && awready) begin
            aw_done = 1'b1;
            aw_cycle = cycle_now;
            awvalid <= 1'b0;
            if (cfg_w_order == 1) begin
              wdata <= cfg_w_data;
              wstrb <= cfg_w_strobe;
              wvalid <= 1'b1;
            end
          end
          if (wvalid && wready) begin
            w_done = 1'b1;
            w_cycle = cycle_now;
            wvalid <= 1'b0;
            if (cfg_w_order == 2) begin
              awaddr <= cfg_w_address;
              awvalid <= 1'b1;
            end
          end
          if (aw_done && w_done) begin
            b_delay = rnd_range(RS_CFG, 0, cfg_delay_max);
            bready <= b_delay == 0;
            w_wait = 0;
            w_state = RESPONSE;
          end else if (++w_wait > TIMEOUT) begin
            fail($sformatf("AXI4-Lite: write to %03h not accepted in %0d cfg cycles (AW %0b W %0b)",
                           cfg_w_address, TIMEOUT, aw_done, w_done));
            awvalid <= 1'b0;
            wvalid <= 1'b0;
            write_open = 1'b0;
            cfg_w_done = 1'b0;
            cfg_w_request = 1'b0;
            w_state = IDLE;
          end
        end
        RESPONSE: begin
          if (bvalid && bready) begin
            cfg_w_resp = bresp;
            cfg_w_done = 1'b1;
            cfg_w_request = 1'b0;
            b_cycle = cycle_now;
            bready <= 1'b0;
            write_open = 1'b0;
            w_state = IDLE;
          end else begin
            if (b_delay > 0)
              b_delay--;
            bready <= b_delay == 0;
            if (++w_wait > TIMEOUT) begin
              fail($sformatf("AXI4-Lite: no B response for the write to %03h in %0d cfg cycles", cfg_w_address, TIMEOUT));
              bready <= 1'b0;
              write_open = 1'b0;
              cfg_w_done = 1'b0;
              cfg_w_request = 1'b0;
              w_state = IDLE;
            end
          end
        end
        default: w_state = IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------- read channel
  always @(posedge clk) begin
    if (!rst_n) begin
      if (cfg_r_request) begin
        cfg_r_done = 1'b0;
        cfg_r_request = 1'b0;
      end
      r_state = IDLE;
      read_open = 1'b0;
      arvalid <= 1'b0;
      rready <= 1'b0;
    end else begin
      case (r_state)
        IDLE: begin
          if (cfg_r_request) begin
            r_wait = 0;
            read_open = 1'b1;
            araddr <= cfg_r_address;
            arvalid <= 1'b1;
            r_state = ADDRESS;
          end
        end
        ADDRESS: begin
          if (arvalid && arready) begin
            ar_cycle = cycle_now;
            arvalid <= 1'b0;
            r_delay = rnd_range(RS_CFG, 0, cfg_delay_max);
            rready <= r_delay == 0;
            r_wait = 0;
            r_state = RESPONSE;
          end else if (++r_wait > TIMEOUT) begin
            fail($sformatf("AXI4-Lite: read of %03h not accepted in %0d cfg cycles", cfg_r_address, TIMEOUT));
            arvalid <= 1'b0;
            read_open = 1'b0;
            cfg_r_done = 1'b0;
            cfg_r_request = 1'b0;
            r_state = IDLE;
          end
        end
        RESPONSE: begin
          if (rvalid && rready) begin
            cfg_r_data = rdata;
            cfg_r_resp = rresp;
            cfg_r_done = 1'b1;
            cfg_r_request = 1'b0;
            r_cycle = cycle_now;
            rready <= 1'b0;
            read_open = 1'b0;
            r_state = IDLE;
          end else begin
            if (r_delay > 0)
              r_delay--;
            rready <= r_delay == 0;
            if (++r_wait > TIMEOUT) begin
              fail($sformatf("AXI4-Lite: no R response for the read of %03h in %0d cfg cycles", cfg_r_address, TIMEOUT));
              rready <= 1'b0;
              read_open = 1'b0;
              cfg_r_done = 1'b0;
              cfg_r_request = 1'b0;
              r_state = IDLE;
            end
          end
        end
        default: r_state = IDLE;
      endcase
    end
  end

endmodule
