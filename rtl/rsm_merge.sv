// ============================================================================
// rsm_merge.sv  Staging read, burst assembly and AXI4 write master
// ============================================================================

module rsm_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [11:0]       pb_base,

  input  logic [3:0]        pb_valid,
  output logic [3:0]        pb_ready,
  input  logic [3:0][1:0]   pb_slot,
  input  logic [3:0][5:0]   pb_station,
  input  logic [3:0][15:0]  pb_ssn,
  output logic [3:0]        slot_free_valid,
  output logic [3:0][1:0]   slot_free,

  output logic [3:0]        stg_ren,
  output logic [3:0][8:0]   stg_raddr,
  input  logic [3:0][31:0]  stg_rdata,

  output logic [1:0]        awid,
  output logic [31:0]       awaddr,
  output logic [7:0]        awlen,
  output logic [2:0]        awsize,
  output logic [1:0]        awburst,
  output logic              awvalid,
  input  logic              awready,
  output logic [127:0]      wdata,
  output logic [15:0]       wstrb,
  output logic              wlast,
  output logic              wvalid,
  input  logic              wready,
  input  logic [1:0]        bid,
  input  logic [1:0]        bresp,
  input  logic              bvalid,
  output logic              bready,

  output logic              land_valid,
  output logic [5:0]        land_station,
  output logic [15:0]       land_ssn,
  output logic              write_error
);

  localparam int LANES = 4;

  typedef struct packed {
    logic [1:0] lane;
    logic [5:0] station;
    logic [4:0] window_slot;
    logic [2:0] burst;
  } address_t;

  // ---------------------------------------------------------------- declarations
  logic [LANES-1:0]        burst_ready;
  logic [LANES-1:0]        grant;
  logic [LANES-1:0]        beat_send;
  logic [LANES-1:0][127:0] beat_data;
  logic [LANES-1:0][5:0]   grant_station;
  logic [LANES-1:0][4:0]   grant_window_slot;
  logic [LANES-1:0][2:0]   grant_burst;
  logic [LANES-1:0]        land_pop;
  logic [LANES-1:0][5:0]   lane_station;
  logic [LANES-1:0][15:0]  lane_ssn;

  logic                    sending;
  logic [LANES-1:0]        send_select;
  logic [127:0]            send_data;
  logic [1:0]              send_beat;
  logic [1:0]              last_grant;
  logic [1:0]              grant_lane;
  logic                    beat_go;
  logic                    burst_end;
  logic                    grant_go;

  logic                    w_stage_valid;
  logic [128:0]            w_stage_data;
  logic                    w_stage_accept;
  logic                    w_mid_ready;
  logic                    w_mid_valid;
  logic [128:0]            w_mid_data;
  logic                    w_east_ready;
  logic [128:0]            w_east_data;

  logic                    aw_stage_valid;
  address_t                aw_stage_data;
  logic                    aw_stage_accept;
  logic                    aw_mid_ready;
  logic                    aw_mid_valid;
  address_t                aw_mid_data;
  logic                    aw_east_ready;
  address_t                aw_east_data;

  // ---------------------------------------------------------------- lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rsm_merge_lane u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .pb_valid          (pb_valid[lane]),
      .pb_ready          (pb_ready[lane]),
      .pb_slot           (pb_slot[lane]),
      .pb_station        (pb_station[lane]),
      .pb_ssn            (pb_ssn[lane]),
      .slot_free_valid   (slot_free_valid[lane]),
      .slot_free         (slot_free[lane]),
      .stg_ren           (stg_ren[lane]),
      .stg_raddr         (stg_raddr[lane]),
      .stg_rdata         (stg_rdata[lane]),
      .burst_ready       (burst_ready[lane]),
      .grant             (grant[lane]),
      .grant_station     (grant_station[lane]),
      .grant_window_slot (grant_window_slot[lane]),
      .grant_burst       (grant_burst[lane]),
      .beat_send         (beat_send[lane]),
      .beat_data         (beat_data[lane]),
      .land_pop          (land_pop[lane]),
      .land_station      (lane_station[lane]),
      .land_ssn          (lane_ssn[lane])
    );
  end

  // ---------------------------------------------------------------- burst arbiter
  assign w_stage_accept  = ~w_stage_valid | w_mid_ready;
  assign aw_stage_accept = ~aw_stage_valid | aw_mid_ready;
  assign beat_go         = sending & w_stage_accept;
  assign burst_end       = beat_go & (send_beat == 2'd3);
  assign grant_go        = (~sending | burst_end) & aw_stage_accept & (|burst_ready);

  always_comb begin
    logic [1:0] candidate;
    logic       found;
    grant_lane = last_grant;
    found      = 1'b0;
    for (int step = 1; step <= LANES; step++) begin
      candidate = last_grant + 2'(step);
      if (!found && burst_ready[candidate]) begin
        grant_lane = candidate;
        found      = 1'b1;
      end
    end
  end

  assign grant     = grant_go ? (4'b0001 << grant_lane) : 4'b0000;
  assign beat_send = beat_go ? send_select : 4'b0000;

  always_comb begin
    send_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      send_data |= beat_data[lane] & {128{send_select[lane]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending     <= 1'b0;
      send_select <= 4'b0000;
      send_beat   <= 2'd0;
      last_grant  <= 2'd3;
    end else if (grant_go) begin
      sending     <= 1'b1;
      send_select <= 4'b0001 << grant_lane;
      send_beat   <= 2'd0;
      last_grant  <= grant_lane;
    end else begin
      if (burst_end) begin
        sending <= 1'b0;
      end
      if (beat_go) begin
        send_beat <= send_beat + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------- west stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_stage_valid  <= 1'b0;
      aw_stage_valid <= 1'b0;
    end else begin
      w_stage_valid  <= beat_go | (w_stage_valid & ~w_mid_ready);
      aw_stage_valid <= grant_go | (aw_stage_valid & ~aw_mid_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_go) begin
      w_stage_data <= {send_beat == 2'd3, send_data};
    end
    if (grant_go) begin
      aw_stage_data <= {grant_lane, grant_station[grant_lane], grant_window_slot[grant_lane], grant_burst[grant_lane]};
    end
  end

  // ---------------------------------------------------------------- mid-corridor stage
  rsm_merge_skid #(
    .WIDTH (129)
  ) u_w_mid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (w_stage_valid),
    .in_ready  (w_mid_ready),
    .in_data   (w_stage_data),
    .out_valid (w_mid_valid),
    .out_ready (w_east_ready),
    .out_data  (w_mid_data)
  );

  rsm_merge_skid #(
    .WIDTH ($bits(address_t))
  ) u_aw_mid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (aw_stage_valid),
    .in_ready  (aw_mid_ready),
    .in_data   (aw_stage_data),
    .out_valid (aw_mid_valid),
    .out_ready (aw_east_ready),
    .out_data  (aw_mid_data)
  );

  // ---------------------------------------------------------------- east edge stage
  rsm_merge_skid #(
    .WIDTH (129)
  ) u_w_east (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (w_mid_valid),
    .in_ready  (w_east_ready),
    .in_data   (w_mid_data),
    .out_valid (wvalid),
    .out_ready (wready),
    .out_data  (w_east_data)
  );

  rsm_merge_skid #(
    .WIDTH ($bits(address_t))
  ) u_aw_east (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (aw_mid_valid),
    .in_ready  (aw_east_ready),
    .in_data   (aw_mid_data),
    .out_valid (awvalid),
    .out_ready (awready),
    .out_data  (aw_east_data)
  );

  // ---------------------------------------------------------------- AXI4 write channels
  // PB_BASE has twenty zero bits, so the body address is a plain concatenation.
  assign awid    = aw_east_data.lane;
  assign awaddr  = {pb_base, aw_east_data.station, aw_east_data.window_slot, aw_east_data.burst, 6'h00};
  assign awlen   = 8'd3;
  assign awsize  = 3'd4;
  assign awburst = 2'b01;
  assign wdata   = w_east_data[127:0];
  assign wlast   = w_east_data[128] & wvalid;
  assign wstrb   = 16'hFFFF;

  // ---------------------------------------------------------------- write responses
  rsm_merge_land u_land (
    .clk          (clk),
    .rst_n        (rst_n),
    .bid          (bid),
    .bresp        (bresp),
    .bvalid       (bvalid),
    .bready       (bready),
    .land_pop     (land_pop),
    .lane_station (lane_station),
    .lane_ssn     (lane_ssn),
    .land_valid   (land_valid),
    .land_station (land_station),
    .land_ssn     (land_ssn),
    .write_error  (write_error)
  );

endmodule
