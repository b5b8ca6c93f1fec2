// ============================================================================
// rsm_csr.sv  AXI4-Lite register unit, counters and interrupt
// ============================================================================

module rsm_csr #(
  parameter int STATIONS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        clk_cfg_phase,

  // AXI4-Lite slave
  input  logic [11:0] awaddr,
  input  logic        awvalid,
  output logic        awready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  output logic        wready,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  input  logic [11:0] araddr,
  input  logic        arvalid,
  output logic        arready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        rvalid,
  input  logic        rready,

  // configuration
  output logic [3:0]  lane_enable,
  output logic        release_enable,
  output logic        aging_enable,
  output logic [11:0] pb_base,
  output logic [11:0] age_limit,
  output logic [15:0] age_tick,
  output logic [13:0] max_msdu,

  // status and events
  input  logic        core_ready,
  input  logic [3:0]  no_free_slot,
  input  logic        verdict_event,
  input  logic [2:0]  verdict_code,
  input  logic        landed_event,
  input  logic        discard_event,
  input  logic        discard_data_event,
  input  logic        write_error_event,
  input  logic        msdu_event,
  input  logic        icv_error_event,
  input  logic        frame_error_event,
  input  logic        read_error_event,
  output logic        irq
);

  logic        write_handover;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_error;
  logic [11:0] read_address;
  logic [31:0] read_value;
  logic        read_error;
  logic [3:0]  count_index;
  logic [31:0] count_value;
  logic [7:0]  verdict_hit;
  logic [15:0] count_event;
  logic [5:0]  irq_event;

  // event decode
  for (genvar code = 0; code < 8; code++) begin : g_verdict
    assign verdict_hit[code] = verdict_event & (verdict_code == 3'(code));
  end

  // counters in address order, verdict codes first
  assign count_event = {read_error_event,
                        write_error_event,
                        discard_data_event,
                        discard_event,
                        frame_error_event,
                        icv_error_event,
                        msdu_event,
                        landed_event,
                        verdict_hit};

  // IRQ_STATUS bit order
  assign irq_event = {icv_error_event,
                      read_error_event,
                      write_error_event,
                      discard_event,
                      verdict_hit[rsm_pkg::VERDICT_FRAMING_ERROR] | frame_error_event,
                      verdict_hit[rsm_pkg::VERDICT_CRC_ERROR]};

  // clk_cfg side
  rsm_csr_channel u_channel (
    .clk_cfg        (clk_cfg),
    .cfg_rst_n      (cfg_rst_n),
    .core_rst_n     (rst_n),
    .awaddr         (awaddr),
    .awvalid        (awvalid),
    .awready        (awready),
    .wdata          (wdata),
    .wstrb          (wstrb),
    .wvalid         (wvalid),
    .wready         (wready),
    .bresp          (bresp),
    .bvalid         (bvalid),
    .bready         (bready),
    .araddr         (araddr),
    .arvalid        (arvalid),
    .arready        (arready),
    .rdata          (rdata),
    .rresp          (rresp),
    .rvalid         (rvalid),
    .rready         (rready),
    .write_handover (write_handover),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_error    (write_error),
    .read_address   (read_address),
    .read_value     (read_value),
    .read_error     (read_error)
  );

  // clk_core side
  rsm_csr_registers #(
    .STATIONS (STATIONS)
  ) u_registers (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_cfg_phase  (clk_cfg_phase),
    .write_handover (write_handover),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_error    (write_error),
    .read_address   (read_address),
    .read_value     (read_value),
    .read_error     (read_error),
    .count_index    (count_index),
    .count_value    (count_value),
    .lane_enable    (lane_enable),
    .release_enable (release_enable),
    .aging_enable   (aging_enable),
    .pb_base        (pb_base),
    .age_limit      (age_limit),
    .age_tick       (age_tick),
    .max_msdu       (max_msdu),
    .core_ready     (core_ready),
    .no_free_slot   (no_free_slot),
    .irq_event      (irq_event),
    .irq            (irq)
  );

  rsm_csr_counters u_counters (
    .clk         (clk),
    .rst_n       (rst_n),
    .count_event (count_event),
    .count_index (count_index),
    .count_value (count_value)
  );

endmodule
