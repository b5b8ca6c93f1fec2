// ============================================================================
// rsm_sram_tb.sv  SRAM wrapper testbench on the macro models
// ============================================================================

module rsm_sram_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime DRIVE  = 1.0ns;
  localparam int      CYCLES = 3000;

  realtime period_ns;
  int      seed;
  int      errors;
  int      checks;
  logic    clk;

  initial begin
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // One block for each wrapper. Reads are checked two edges after the edge
  // that sampled them, and r_data must hold while no read follows.
  for (genvar size = 0; size < 2; size++) begin : g_wrapper
    localparam int ADDRESS_BITS = (size == 0) ? 9 : 8;
    localparam int DEPTH        = 1 << ADDRESS_BITS;

    logic                    w_en;
    logic [3:0]              w_mask;
    logic [ADDRESS_BITS-1:0] w_addr;
    logic [31:0]             w_data;
    logic                    r_en;
    logic [ADDRESS_BITS-1:0] r_addr;
    logic [31:0]             r_data;

    if (size == 0) begin : g_512
      rsm_sram_512x32 dut (
        .clk    (clk),
        .w_en   (w_en),
        .w_mask (w_mask),
        .w_addr (w_addr),
        .w_data (w_data),
        .r_en   (r_en),
        .r_addr (r_addr),
        .r_data (r_data)
      );
    end else begin : g_256
      rsm_sram_256x32 dut (
        .clk    (clk),
        .w_en   (w_en),
        .w_mask (w_mask),
        .w_addr (w_addr),
        .w_data (w_data),
        .r_en   (r_en),
        .r_addr (r_addr),
        .r_data (r_data)
      );
    end

    logic [31:0] shadow [DEPTH];
    logic        read_taken [2];
    logic [31:0] read_expected [2];
    logic [31:0] held;
    int          reads_checked;

    // stimulus, after a pass that writes every word
    int fill_index;

    always @(posedge clk) begin
      #(DRIVE);
      if (fill_index < DEPTH) begin
        w_en   = 1'b1;
        w_mask = 4'hF;
        w_addr = ADDRESS_BITS'(fill_index);
        w_data = $urandom;
        r_en   = 1'b0;
        r_addr = '0;
        fill_index++;
      end else begin
        w_en   = ($urandom % 100) < 40;
        w_mask = 4'($urandom);
        w_addr = ADDRESS_BITS'($urandom);
        w_data = $urandom;
        r_en   = ($urandom % 100) < 50;
        r_addr = ($urandom % 4 == 0) ? w_addr + ADDRESS_BITS'(1) : ADDRESS_BITS'($urandom);
        if (w_en && r_en && r_addr == w_addr) begin
          r_addr = r_addr + ADDRESS_BITS'(1);
        end
      end
    end

    // check and shadow
    always @(posedge clk) begin
      if (read_taken[1]) begin
        checks++;
        reads_checked++;
        if (r_data !== read_expected[1]) begin
          errors++;
          $display("BENCH ERROR at %0t: wrapper %0d read 0x%08h, expected 0x%08h",
                   $realtime, DEPTH, r_data, read_expected[1]);
        end
      end else if (reads_checked > 0) begin
        checks++;
        if (r_data !== held) begin
          errors++;
          $display("BENCH ERROR at %0t: wrapper %0d lost its read data", $realtime, DEPTH);
        end
      end
      held = r_data;
      read_taken[1]    = read_taken[0];
      read_expected[1] = read_expected[0];
      read_taken[0]    = r_en;
      read_expected[0] = shadow[r_addr];
      if (w_en) begin
        for (int i = 0; i < 4; i++) begin
          if (w_mask[i]) begin
            shadow[w_addr][8*i +: 8] = w_data[8*i +: 8];
          end
        end
      end
    end

    initial begin
      fill_index    = 0;
      reads_checked = 0;
      read_taken    = '{1'b0, 1'b0};
      w_en = 1'b0;
      r_en = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 13.333;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    checks = 0;
    repeat (CYCLES) begin
      @(posedge clk);
    end
    $display("checks %0d, errors %0d", checks, errors);
    if (g_wrapper[0].reads_checked < 500 || g_wrapper[1].reads_checked < 500) begin
      $display("BENCH ERROR: too few reads checked");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
