// ============================================================================
// rsm_tb_lane.sv  AXI4-Stream PB source for one ingress lane
// ============================================================================

module rsm_tb_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] tdata,
  output logic        tvalid,
  input  logic        tready,
  output logic        tlast,
  output logic [13:0] tuser
);

  import rsm_tb_pkg::*;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    tuser = '0;
    lane_current[LANE] = -1;
    lane_word[LANE] = 0;
    lane_stalls[LANE] = 0;
  end

  // ---------------------------------------------------------------- word source
  always @(posedge clk) begin
    int id;

    if (!rst_n && tready)
      fail($sformatf("lane %0d: rx_tready high while rst_core_n is asserted", LANE));

    // accepted word
    if (tvalid && tready) begin
      id = lane_current[LANE];
      if (lane_word[LANE] == 0)
        tx[id].first_cycle = cycle_now;
      if (tlast) begin
        tx[id].last_cycle = cycle_now;
        lane_wait[LANE].push_back(id);
        lane_current[LANE] = -1;
        lane_word[LANE] = 0;
      end else begin
        lane_word[LANE]++;
      end
    end else if (tvalid && lane_measure) begin
      lane_stalls[LANE]++;
    end

    // next word, held while it waits for tready
    if (!(tvalid && !tready)) begin
      if (lane_current[LANE] < 0 && lane_queue[LANE].size() != 0)
        if (tx[lane_queue[LANE][0]].start_cycle <= cycle_now + 1)
          lane_current[LANE] = lane_queue[LANE].pop_front();
      id = lane_current[LANE];
      if (id >= 0 && !rnd_pct(RS_LANE + LANE, lane_gap_pct[LANE])) begin
        tdata  <= tx_word(id, lane_word[LANE]);
        tlast  <= lane_word[LANE] == tx[id].nwords - 1;
        tuser  <= {tx[id].tag, 6'(tx[id].station)};
        tvalid <= 1'b1;
      end else begin
        tvalid <= 1'b0;
        tlast  <= 1'b0;
      end
    end else begin
      // A core reset turns the rest of a PB into a PB of its own, so the word on the port is re-read.
      id = lane_current[LANE];
      tdata <= tx_word(id, lane_word[LANE]);
      tlast <= lane_word[LANE] == tx[id].nwords - 1;
    end
  end

endmodule
