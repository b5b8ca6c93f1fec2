// ============================================================================
// rsm_aging.sv  Age tick counter and station scan
// ============================================================================

module rsm_aging #(
  parameter int STATIONS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [15:0] age_tick,
  output logic [11:0] age_now,
  output logic        age_valid,
  input  logic        age_ready,
  output logic [5:0]  age_station
);

  logic [15:0] tick_count;
  logic        tick;
  logic [1:0]  spacing;
  logic        taken;

  // tick counter
  assign tick = (tick_count >= age_tick);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      age_now    <= '0;
    end else if (tick) begin
      tick_count <= '0;
      age_now    <= age_now + 1'b1;
    end else begin
      tick_count <= tick_count + 1'b1;
    end
  end

  // station scan
  assign taken = age_valid & age_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_valid   <= 1'b0;
      age_station <= '0;
      spacing     <= '0;
    end else begin
      if (taken) begin
        age_valid   <= 1'b0;
        age_station <= (age_station == 6'(STATIONS - 1)) ? '0 : age_station + 1'b1;
        spacing     <= 2'd2;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 1'b1;
      end else if (enable) begin
        age_valid <= 1'b1;
      end
    end
  end

endmodule
