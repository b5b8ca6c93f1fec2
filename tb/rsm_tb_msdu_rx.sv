// ============================================================================
// rsm_tb_msdu_rx.sv  MSDU stream receiver and beat-level checks
// ============================================================================

module rsm_tb_msdu_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] tdata,
  input  logic [15:0]  tkeep,
  input  logic         tlast,
  input  logic [6:0]   tuser,
  input  logic         tvalid,
  output logic         tready
);

  import rsm_tb_pkg::*;

  int           beats;
  int           length;
  int           station;
  longint       first_cycle;
  bit           pending;
  logic [127:0] pending_data;
  logic [15:0]  pending_keep;
  logic         pending_last;
  logic [6:0]   pending_user;

  initial begin
    tready = 1'b0;
    beats = 0;
    length = 0;
    station = 0;
    first_cycle = 0;
    pending = 1'b0;
  end

  function automatic int keep_bytes(logic [15:0] keep);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++)
      if (keep[i])
        count++;
    return count;
  endfunction

  always @(posedge clk) begin
    int count;

    if (!rst_n) begin
      if (tvalid)
        fail("MSDU stream: msdu_tvalid high while rst_core_n is asserted");
      for (int i = 0; i < length; i++)
        void'(msdu_bytes.pop_back());
      beats = 0;
      length = 0;
      pending = 1'b0;
      msdu_busy = 1'b0;
      tready <= 1'b0;
    end else begin

      // stable while waiting
      if (pending && (!tvalid || tdata != pending_data || tkeep != pending_keep ||
                      tlast != pending_last || tuser != pending_user))
        fail($sformatf("MSDU stream: beat changed or withdrawn before msdu_tready (tvalid %0b)", tvalid));
      pending = tvalid && !tready;
      pending_data = tdata;
      pending_keep = tkeep;
      pending_last = tlast;
      pending_user = tuser;

      // accepted beat
      if (tvalid && tready) begin
        count = keep_bytes(tkeep);
        if (beats == 0) begin
          station = int'(tuser[5:0]);
          first_cycle = cycle_now;
        end else if (int'(tuser[5:0]) != station) begin
          fail($sformatf("MSDU stream: station %0d on beat %0d of an MSDU of station %0d", tuser[5:0], beats, station));
        end
        if (!tlast && tkeep != 16'hFFFF)
          fail($sformatf("MSDU stream: tkeep %04h on beat %0d before the last (station %0d)", tkeep, beats, station));
        if (!tlast && tuser[6])
          fail($sformatf("MSDU stream: error bit on beat %0d before the last (station %0d)", beats, station));
        if (tlast && (count == 0 || tkeep != 16'((32'h1 << count) - 1)))
          fail($sformatf("MSDU stream: last tkeep %04h is not a contiguous run from byte 0 (station %0d)", tkeep, station));
        for (int i = 0; i < 16; i++)
          if (tkeep[i])
            msdu_bytes.push_back(tdata[8*i +: 8]);
        length += count;
        beats++;
        if (rel_measure) begin
          if (rel_first < 0)
            rel_first = cycle_now;
          rel_last = cycle_now;
          rel_bytes += count;
        end
        if (tlast) begin
          msdu_q.push_back('{station: station, len: length, error: tuser[6],
                             first_cycle: first_cycle, last_cycle: cycle_now});
          beats = 0;
          length = 0;
        end
      end
      msdu_busy = beats != 0;

      tready <= !msdu_hold && rnd_pct(RS_MSDU, msdu_ready_pct);
    end
  end

endmodule
