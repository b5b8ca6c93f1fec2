// ============================================================================
// rsm_merge_land.sv  Write responses, landing events and write errors
// ============================================================================

module rsm_merge_land (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       bid,
  input  logic [1:0]       bresp,
  input  logic             bvalid,
  output logic             bready,

  output logic [3:0]       land_pop,
  input  logic [3:0][5:0]  lane_station,
  input  logic [3:0][15:0] lane_ssn,

  output logic             land_valid,
  output logic [5:0]       land_station,
  output logic [15:0]      land_ssn,
  output logic             write_error
);

  logic            response_valid;
  logic [1:0]      response_id;
  logic            response_error;
  logic [3:0][2:0] burst_count;
  logic            complete;

  // ---------------------------------------------------------------- response register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bready         <= 1'b0;
      response_valid <= 1'b0;
      response_id    <= 2'd0;
      response_error <= 1'b0;
    end else begin
      bready         <= 1'b1;
      response_valid <= bvalid & bready;
      response_id    <= bid;
      response_error <= |bresp;
    end
  end

  // ---------------------------------------------------------------- bursts per PB
  assign complete = response_valid & (burst_count[response_id] == 3'd7);
  assign land_pop = complete ? (4'b0001 << response_id) : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_count <= '0;
    end else if (response_valid) begin
      burst_count[response_id] <= burst_count[response_id] + 3'd1;
    end
  end

  // ---------------------------------------------------------------- events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_valid  <= 1'b0;
      write_error <= 1'b0;
    end else begin
      land_valid  <= complete;
      write_error <= response_valid & response_error;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      land_station <= lane_station[response_id];
      land_ssn     <= lane_ssn[response_id];
    end
  end

endmodule
