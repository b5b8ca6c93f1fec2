// ============================================================================
// drain_monitor.sv  Cycle trace of the release unit for test=stations
// ============================================================================

module drain_monitor;
  import rsm_tb_pkg::*;

  int    fd = 0;
  string path;

  initial begin
    if ($value$plusargs("drain_trace=%s", path))
      fd = $fopen(path, "w");
  end

  // one line a cycle while the bench measures the release
  `define RELEASE rsm_tb.dut.u_release
  always @(posedge rsm_tb.clk_core) begin
    if (fd != 0 && rel_measure) begin
      $fwrite(fd, "C %0d %0d %0d %0d %0d  %0d %0d %0d  %0d %0d %0d %0d %0d %0d  ",
              cycle_now,
              rsm_tb.msdu_tvalid, rsm_tb.msdu_tready, rsm_tb.msdu_tlast, rsm_tb.msdu_tuser[5:0],
              `RELEASE.u_out.go, `RELEASE.r2_valid, `RELEASE.r2_keep,
              `RELEASE.r1_valid, `RELEASE.u_realign.active, `RELEASE.u_realign.bq_count,
              `RELEASE.u_realign.cq_count, `RELEASE.u_realign.emit, `RELEASE.u_realign.load);
      $fwrite(fd, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d  ",
              `RELEASE.u_parse.t_valid, `RELEASE.u_parse.t_station, `RELEASE.u_parse.mode,
              `RELEASE.u_parse.ready, `RELEASE.u_parse.pop, `RELEASE.u_parse.beat_valid,
              `RELEASE.u_parse.can, `RELEASE.u_parse.accept, `RELEASE.u_parse.unread,
              `RELEASE.u_parse.beat_push, `RELEASE.u_parse.cmd_push, `RELEASE.u_parse.r_count,
              `RELEASE.u_parse.i_valid, `RELEASE.u_parse.fin_pending, `RELEASE.u_parse.step,
              `RELEASE.u_parse.beat_room, `RELEASE.u_parse.cmd_room);
      $fwrite(fd, "%0d %0d %0d %0d %0d %0d  %0d %0d %0d %0d %0d %0d  %0d %0d %0d %0d %0d  %0d %0d %0d %0d\n",
              `RELEASE.u_fetch.state, `RELEASE.u_fetch.station, `RELEASE.u_fetch.slide,
              `RELEASE.u_fetch.others, `RELEASE.u_fetch.ending, `RELEASE.u_fetch.pb,
              rsm_tb.pb_rvalid, rsm_tb.pb_rready, rsm_tb.pb_arvalid, rsm_tb.pb_arready,
              rsm_tb.pb_araddr, rsm_tb.pb_arlen,
              `RELEASE.u_sched.s3_ready, `RELEASE.u_sched.q_valid[0], `RELEASE.u_sched.q_valid[1],
              `RELEASE.u_sched.scan, $countones(`RELEASE.claimed),
              `RELEASE.tt_wptr, `RELEASE.tt_pptr, `RELEASE.tt_rptr, `RELEASE.u_parse.pos);
    end
  end
  `undef RELEASE

  // frames and landings of the stimulus
  final begin
    if (fd != 0) begin
      $fwrite(fd, "STATIONS %0d\n", stations);
      for (int s = 0; s < stations; s++) begin
        $fwrite(fd, "SSN %0d %0d\n", s, ssn_base[s]);
        for (int i = 0; i < frames[s].size(); i++)
          $fwrite(fd, "F %0d %0d %0d %0d\n", s, i, frames[s][i].start, frames[s][i].len);
        for (int g = 0; g < seg_landed_at[s].size(); g++)
          $fwrite(fd, "L %0d %0d %0d\n", s, g, seg_landed_at[s][g]);
      end
      $fclose(fd);
    end
  end
endmodule

bind rsm_tb drain_monitor u_drain_monitor ();
