// ============================================================================
// rsm_clocking.sv  Configuration clock gate and reset synchronisers
// ============================================================================

module rsm_clocking (
  input  logic clk_core,
  input  logic clk_cfg_phase,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  input  logic scan_en,
  input  logic test_mode,
  output logic clk_cfg,
  output logic core_rst_n,
  output logic cfg_rst_n
);

  // clk_cfg follows the chip divider
  rsm_clock_gate u_cfg_gate (
    .clk         (clk_core),
    .enable      (clk_cfg_phase),
    .test_enable (scan_en),
    .gclk        (clk_cfg)
  );

  // core reset
  rsm_reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  // configuration reset
  rsm_reset_sync u_cfg_reset (
    .clk         (clk_cfg),
    .reset_in_n  (rst_cfg_n),
    .test_mode   (test_mode),
    .reset_out_n (cfg_rst_n)
  );

endmodule
