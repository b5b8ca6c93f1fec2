// ============================================================================
// scan_tb.sv  Flush of every scan chain in shift mode
// ============================================================================

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA  = 256;

  logic             clk_core = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  // ---------------------------------------------------------------- design in shift
  // Both resets are held high, since test_mode passes them to the flops.
  rsm dut (
    .clk_core      (clk_core),
    .clk_cfg_phase (1'b0),
    .rst_core_n    (1'b1),
    .rst_cfg_n     (1'b1),
    .rx0_tdata     ('0),
    .rx0_tvalid    (1'b0),
    .rx0_tlast     (1'b0),
    .rx0_tuser     ('0),
    .rx1_tdata     ('0),
    .rx1_tvalid    (1'b0),
    .rx1_tlast     (1'b0),
    .rx1_tuser     ('0),
    .rx2_tdata     ('0),
    .rx2_tvalid    (1'b0),
    .rx2_tlast     (1'b0),
    .rx2_tuser     ('0),
    .rx3_tdata     ('0),
    .rx3_tvalid    (1'b0),
    .rx3_tlast     (1'b0),
    .rx3_tuser     ('0),
    .pb_awready    (1'b0),
    .pb_wready     (1'b0),
    .pb_bid        ('0),
    .pb_bresp      ('0),
    .pb_bvalid     (1'b0),
    .pb_arready    (1'b0),
    .pb_rdata      ('0),
    .pb_rresp      ('0),
    .pb_rlast      (1'b0),
    .pb_rvalid     (1'b0),
    .msdu_tready   (1'b0),
    .sack_ready    (1'b0),
    .cfg_awaddr    ('0),
    .cfg_awvalid   (1'b0),
    .cfg_wdata     ('0),
    .cfg_wstrb     ('0),
    .cfg_wvalid    (1'b0),
    .cfg_bready    (1'b0),
    .cfg_araddr    ('0),
    .cfg_arvalid   (1'b0),
    .cfg_rready    (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // 25 MHz shift clock
  always #20 clk_core = ~clk_core;

  // ---------------------------------------------------------------- flush
  // Chain k gets its own 16-bit LFSR sequence. In cycle t the pattern bit is
  // driven at the falling edge and the chain output is sampled there, so bit
  // t must come out in cycle t + length.
  int        length [CHAINS];
  int        cycles;
  bit        pattern  [CHAINS][];
  bit        observed [CHAINS][];
  bit [15:0] lfsr [CHAINS];

  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int t = delay; t < cycles; t++) begin
      count += int'(observed[chain][t] != pattern[chain][t - delay]);
    end
    return count;
  endfunction

  initial begin
    int longest;
    int failed;

    longest = 0;
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $fatal(1, "no +length%0d", k);
      end
      longest = (length[k] > longest) ? length[k] : longest;
      lfsr[k] = 16'hACE1 ^ (16'h1357 * (k + 1));
    end
    cycles = longest + EXTRA;
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k]  = new[cycles];
      observed[k] = new[cycles];
    end

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk_core);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][t] = scan_out[k];
        pattern[k][t]  = lfsr[k][0];
        scan_in[k]     = lfsr[k][0];
        lfsr[k]        = {lfsr[k][0] ^ lfsr[k][2] ^ lfsr[k][3] ^ lfsr[k][5], lfsr[k][15:1]};
      end
    end

    // ------------------------------------------------------------ verdict
    // The measured length is the shortest delay that reproduces the pattern
    // over at least EXTRA / 2 cycles.
    for (int k = 0; k < CHAINS; k++) begin
      int wrong;
      int measured;
      wrong = mismatches(k, length[k]);
      measured = -1;
      for (int delay = 0; delay <= cycles - EXTRA / 2; delay++) begin
        if (mismatches(k, delay) == 0) begin
          measured = delay;
          break;
        end
      end
      $display("chain %0d database %0d measured %0d wrong %0d of %0d", k, length[k], measured, wrong,
               cycles - length[k]);
      failed += int'(wrong != 0 || measured != length[k]);
    end
    $display("shifted %0d cycles", cycles);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
