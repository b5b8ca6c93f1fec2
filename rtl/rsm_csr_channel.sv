// ============================================================================
// rsm_csr_channel.sv  AXI4-Lite channel state on clk_cfg
// ============================================================================

module rsm_csr_channel (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        core_rst_n,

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

  // hand-over to the register file
  output logic        write_handover,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [11:0] read_address,
  input  logic [31:0] read_value,
  input  logic        read_error
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic cfg_up;
  logic core_up;
  logic channel_open;
  logic aw_held;
  logic w_held;
  logic write_request;
  logic ar_held;
  logic aw_accept;
  logic w_accept;
  logic b_accept;
  logic ar_accept;
  logic r_accept;
  logic pair_complete;
  logic read_handover;

  // domain status
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_up <= 1'b0;
    end else begin
      cfg_up <= 1'b1;
    end
  end

  // Cleared by the core reset although it sits on clk_cfg. The channel
  // state stays intact while the register file behind it is held in reset.
  always_ff @(posedge clk_cfg or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  assign channel_open = cfg_up & core_up;

  // handshakes
  assign awready   = channel_open & ~aw_held;
  assign wready    = channel_open & ~w_held;
  assign arready   = channel_open & ~ar_held;
  assign aw_accept = awvalid & awready;
  assign w_accept  = wvalid & wready;
  assign b_accept  = bvalid & bready;
  assign ar_accept = arvalid & arready;
  assign r_accept  = rvalid & rready;

  // held address and data
  always_ff @(posedge clk_cfg) begin
    if (aw_accept) begin
      write_address <= awaddr;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (w_accept) begin
      write_data   <= wdata;
      write_strobe <= wstrb;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (ar_accept) begin
      read_address <= araddr;
    end
  end

  // write sequence
  assign pair_complete  = (aw_held | aw_accept) & (w_held | w_accept) & ~(aw_held & w_held);
  assign write_handover = write_request & core_up;

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      aw_held <= 1'b0;
    end else if (aw_accept) begin
      aw_held <= 1'b1;
    end else if (b_accept) begin
      aw_held <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      w_held <= 1'b0;
    end else if (w_accept) begin
      w_held <= 1'b1;
    end else if (b_accept) begin
      w_held <= 1'b0;
    end
  end

  // One flop marks a write that is ready for hand-over, so a reset can only
  // lower the request seen by the core side and never pulse it.
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      write_request <= 1'b0;
    end else if (pair_complete) begin
      write_request <= 1'b1;
    end else if (write_handover) begin
      write_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      bvalid <= 1'b0;
      bresp  <= RESP_OKAY;
    end else if (write_handover) begin
      bvalid <= 1'b1;
      bresp  <= write_error ? RESP_SLVERR : RESP_OKAY;
    end else if (b_accept) begin
      bvalid <= 1'b0;
    end
  end

  // read sequence
  assign read_handover = ar_held & ~rvalid & core_up;

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      ar_held <= 1'b0;
    end else if (ar_accept) begin
      ar_held <= 1'b1;
    end else if (r_accept) begin
      ar_held <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      rvalid <= 1'b0;
      rresp  <= RESP_OKAY;
    end else if (read_handover) begin
      rvalid <= 1'b1;
      rresp  <= read_error ? RESP_SLVERR : RESP_OKAY;
    end else if (r_accept) begin
      rvalid <= 1'b0;
    end
  end

  // Read data is sampled from clk_core registers at the hand-over edge.
  always_ff @(posedge clk_cfg) begin
    if (read_handover) begin
      rdata <= read_value;
    end
  end

endmodule
