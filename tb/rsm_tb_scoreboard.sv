// ============================================================================
// rsm_tb_scoreboard.sv  Window model, verdict, landing and MSDU checks
// ============================================================================

module rsm_tb_scoreboard (
  input logic clk
);

  import rsm_tb_pkg::*;

  // ---------------------------------------------------------------- station windows
  bit          st_active    [MAX_STATIONS];
  logic [15:0] st_head      [MAX_STATIONS];
  int          st_epoch     [MAX_STATIONS];
  int          st_epoch_seg [MAX_STATIONS];
  int          acc_tx       [MAX_STATIONS][WINDOW];
  logic [15:0] acc_ssn      [MAX_STATIONS][WINDOW];
  bit          acc_landed   [MAX_STATIONS][WINDOW];
  landing_t    early        [SLOTS][$];
  int          next_frame   [MAX_STATIONS];
  longint      msdu_last    [MAX_STATIONS];

  // ---------------------------------------------------------------- counts since the last core reset
  longint counts      [COUNTERS];
  int     expect_count[COUNTERS];
  int     landings;
  int     discards_seen;
  int     deactivations;
  int     records;
  longint latency_max;
  int     latency_bound;
  longint msdu_total;

  // +trace prints every record, landing and MSDU; +trace=N only those of station N.
  int trace_station = -2;

  initial begin
    if ($test$plusargs("trace"))
      trace_station = -1;
    void'($value$plusargs("trace=%d", trace_station));
    for (int s = 0; s < MAX_STATIONS; s++) begin
      st_active[s] = 1'b0;
      st_head[s] = '0;
      st_epoch[s] = 0;
      st_epoch_seg[s] = -1;
      next_frame[s] = 0;
      msdu_last[s] = -1;
      for (int k = 0; k < WINDOW; k++) begin
        acc_tx[s][k] = -1;
        acc_ssn[s][k] = '0;
        acc_landed[s][k] = 1'b0;
      end
    end
    for (int i = 0; i < COUNTERS; i++) begin
      counts[i] = 0;
      expect_count[i] = -1;
    end
    landings = 0;
    discards_seen = 0;
    deactivations = 0;
    records = 0;
    latency_max = 0;
    latency_bound = 0;
    msdu_total = 0;
  end

  function automatic string verdict_name(int v);
    case (v)
      V_ACCEPTED:      return "ACCEPTED";
      V_DUPLICATE:     return "DUPLICATE";
      V_AHEAD:         return "AHEAD";
      V_NO_WINDOW:     return "NO_WINDOW";
      V_CRC_ERROR:     return "CRC_ERROR";
      V_FRAMING_ERROR: return "FRAMING_ERROR";
      V_BAD_STATION:   return "BAD_STATION";
      V_LANE_DISABLED: return "LANE_DISABLED";
      default:         return "?";
    endcase
  endfunction

  function automatic string pb_name(int id);
    return $sformatf("PB tx%0d (lane %0d tag %0d station %0d SSN %0d seg %0d)", id, tx[id].lane, tx[id].tag,
                     tx[id].station, tx[id].header[15:0], tx[id].seg);
  endfunction

  // ---------------------------------------------------------------- frame bookkeeping
  function automatic bit frame_complete(int s, int i, int epoch, int epoch_seg);
    if (epoch_seg < 0 || frame_start_seg(s, i) < epoch_seg)
      return 1'b0;
    for (int j = epoch_seg; j <= frame_end_seg(s, i); j++)
      if (j >= seg_epoch[s].size() || seg_epoch[s][j] != epoch)
        return 1'b0;
    return 1'b1;
  endfunction

  // A station leaves its epoch: frames it completed must still come out, the rest get the given fate.
  function automatic void close_epoch(int s, int before_seg, int fate_incomplete, bit complete_may);
    for (int i = 0; i < frames[s].size(); i++) begin
      if (frame_got[s][i] || frame_fate[s][i] != FATE_OPEN)
        continue;
      if (before_seg >= 0 && frame_start_seg(s, i) >= before_seg)
        continue;
      if (frame_complete(s, i, st_epoch[s], st_epoch_seg[s]))
        frame_fate[s][i] = complete_may ? FATE_MAY : FATE_MUST;
      else
        frame_fate[s][i] = fate_incomplete;
    end
  endfunction

  function automatic void clear_slots(int s);
    for (int k = 0; k < WINDOW; k++) begin
      acc_tx[s][k] = -1;
      acc_landed[s][k] = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------- landing
  function automatic void pair(int s, int k, landing_t land);
    int id;
    int first;
    int seg;
    int low;
    int high;
    id = acc_tx[s][k];
    acc_landed[s][k] = 1'b1;
    if (land.lane != tx[id].lane)
      fail($sformatf("%s landed with AWID %0d", pb_name(id), land.lane));
    if (land.body != tx_body[id]) begin
      first = -1;
      for (int b = 0; b < BODY_BYTES && first < 0; b++)
        if (land.body[8*b +: 8] != tx_body[id][8*b +: 8])
          first = b;
      fail($sformatf("%s written with wrong data: body byte %0d is %02h, expected %02h", pb_name(id), first,
                     land.body[8*first +: 8], tx_body[id][8*first +: 8]));
    end
    seg = tx[id].seg;
    if (seg >= 0)
      seg_landed_at[s][seg] = land.cycle;
    if (land.error_mask != 0 && seg >= 0) begin
      for (int b = 0; b < 8; b++) begin
        if (!land.error_mask[b])
          continue;
        low = seg * BODY_BYTES + b * 64;
        high = low + 63;
        foreach (frames[s][i])
          if (frames[s][i].len > 0 && frames[s][i].start <= high && frames[s][i].start + frames[s][i].len + 5 >= low)
            frame_err[s][i] = 2;
      end
    end
  endfunction

  function automatic void process_landing(landing_t land);
    int s;
    int k;
    s = land.station;
    k = land.slot;
    landings++;
    counts[C_LANDED]++;
    if (trace_station == -1 || trace_station == s)
      $display("trace %0d: landed station %0d slot %0d from lane %0d, errors %02h", land.cycle, s, k, land.lane,
               land.error_mask);
    if (acc_tx[s][k] >= 0 && !acc_landed[s][k])
      pair(s, k, land);
    else
      early[s * WINDOW + k].push_back(land);
  endfunction

  // ---------------------------------------------------------------- window model
  function automatic int landed_run(int s);
    int          k;
    int          run;
    logic [15:0] ssn;
    run = 0;
    for (int j = 0; j < WINDOW; j++) begin
      ssn = st_head[s] + 16'(j);
      k = int'(ssn[4:0]);
      if (acc_tx[s][k] >= 0 && acc_ssn[s][k] == ssn && acc_landed[s][k])
        run++;
      else
        break;
    end
    return run;
  endfunction

  function automatic int highest_accepted(int s);
    int          high;
    logic [15:0] offset;
    high = -1;
    for (int k = 0; k < WINDOW; k++)
      if (acc_tx[s][k] >= 0) begin
        offset = acc_ssn[s][k] - st_head[s];
        if (int'(offset) > high)
          high = int'(offset);
      end
    return high;
  endfunction

  function automatic void start_epoch(int s, logic [15:0] head);
    st_epoch[s]++;
    st_epoch_seg[s] = ssn_seg(s, head);
  endfunction

  // Head moves by advances or a discard. A discard needs a PB short of the landed run (head not
  // landed, or a hole), so a move within the run is always taken as advances and the frames in it
  // stay due.
  function automatic void move_head(int s, logic [15:0] head, int id);
    int          distance;
    int          run;
    int          high;
    int          k;
    logic [15:0] ssn;
    distance = int'(16'(head - st_head[s]));
    if (distance == 0)
      return;
    run = landed_run(s);
    if (distance <= run) begin
      for (int j = 0; j < distance; j++) begin
        ssn = st_head[s] + 16'(j);
        k = int'(ssn[4:0]);
        acc_tx[s][k] = -1;
        acc_landed[s][k] = 1'b0;
      end
      st_head[s] = head;
      return;
    end
    high = highest_accepted(s);
    if (aging_on && high >= 0 && distance == high + 1) begin
      for (int j = 0; j < WINDOW; j++)
        if (acc_tx[s][j] >= 0 && !acc_landed[s][j])
          fail($sformatf("station %0d: window discarded (head %0d -> %0d) with SSN %0d accepted but not landed",
                         s, st_head[s], head, acc_ssn[s][j]));
      discards_seen++;
      close_epoch(s, ssn_seg(s, head), FATE_MAY, 1'b1);
      clear_slots(s);
      st_head[s] = head;
      start_epoch(s, head);
      return;
    end
    fail($sformatf("station %0d: %s reports head %0d, model head %0d has %0d landed PBs ahead%s", s,
                   (id >= 0) ? pb_name(id) : "record", head, st_head[s], run,
                   aging_on ? $sformatf(" and highest accepted offset %0d", high) : ""));
    clear_slots(s);
    st_head[s] = head;
  endfunction

  function automatic void deactivate(int s);
    int last;
    deactivations++;
    last = st_epoch_seg[s];
    for (int j = 0; j < seg_epoch[s].size(); j++)
      if (seg_epoch[s][j] == st_epoch[s])
        last = j;
    if (last >= 0)
      close_epoch(s, last + 1, FATE_MAY, 1'b0);
    clear_slots(s);
    st_active[s] = 1'b0;
    st_head[s] = '0;
    st_epoch_seg[s] = -1;
  endfunction

  function automatic void accept(int s, logic [15:0] ssn, int id);
    int k;
    k = int'(ssn[4:0]);
    if (acc_tx[s][k] >= 0) begin
      fail($sformatf("station %0d: %s accepted into slot %0d that holds SSN %0d", s, pb_name(id), k, acc_ssn[s][k]));
      return;
    end
    acc_tx[s][k] = id;
    acc_ssn[s][k] = ssn;
    acc_landed[s][k] = 1'b0;
    if (tx[id].seg >= 0)
      seg_epoch[s][tx[id].seg] = st_epoch[s];
    if (early[s * WINDOW + k].size() != 0)
      pair(s, k, early[s * WINDOW + k].pop_front());
  endfunction

  function automatic void open_window(int s, logic [15:0] ssn, int id);
    int seg;
    seg = ssn_seg(s, ssn);
    if (seg >= 0)
      close_epoch(s, seg, FATE_DROP, 1'b0);
    clear_slots(s);
    st_active[s] = 1'b1;
    st_head[s] = ssn;
    start_epoch(s, ssn);
    accept(s, ssn, id);
  endfunction

  // head and active of an untouched window
  function automatic void check_untouched(int id, logic [15:0] head, bit active);
    int s;
    s = tx[id].station;
    if (st_active[s] && !active) begin
      if (!aging_on)
        fail($sformatf("%s: record shows station %0d inactive, model has it active at head %0d", pb_name(id), s, st_head[s]));
      deactivate(s);
    end
    if (st_active[s]) begin
      move_head(s, head, id);
    end else if (active || head != 0) begin
      fail($sformatf("%s: record shows active %0b head %0d for an inactive station", pb_name(id), active, head));
    end
  endfunction

  function automatic void window_verdict(int id, int verdict, logic [15:0] head, bit active);
    int          s;
    int          k;
    int          wanted;
    logic [15:0] ssn;
    logic [15:0] offset;
    bit          oldest;
    s = tx[id].station;
    ssn = tx[id].header[15:0];
    oldest = tx[id].header[26];

    if (st_active[s] && !active) begin
      if (!aging_on)
        fail($sformatf("%s: record shows station %0d inactive, model has it active at head %0d", pb_name(id), s, st_head[s]));
      deactivate(s);
    end

    // inactive station
    if (!st_active[s]) begin
      if (oldest) begin
        if (verdict != V_ACCEPTED || head != ssn || !active)
          fail($sformatf("%s with OPF on an inactive station: got %s head %0d active %0b, expected ACCEPTED head %0d active 1",
                         pb_name(id), verdict_name(verdict), head, active, ssn));
      end else begin
        if (verdict != V_NO_WINDOW || head != 0 || active)
          fail($sformatf("%s without OPF on an inactive station: got %s head %0d active %0b, expected NO_WINDOW head 0 active 0",
                         pb_name(id), verdict_name(verdict), head, active));
      end
      if (verdict == V_ACCEPTED)
        open_window(s, ssn, id);
      return;
    end

    // A station may have closed and reopened between two records while aging runs.
    if (aging_on && oldest && verdict == V_ACCEPTED && head == ssn && st_head[s] != ssn) begin
      offset = head - st_head[s];
      if (int'(offset) > landed_run(s) && int'(offset) != highest_accepted(s) + 1) begin
        deactivate(s);
        open_window(s, ssn, id);
        return;
      end
    end

    move_head(s, head, id);
    offset = ssn - head;
    k = int'(ssn[4:0]);
    if (offset < 16'd32)
      wanted = (acc_tx[s][k] >= 0 && acc_ssn[s][k] == ssn) ? V_DUPLICATE : V_ACCEPTED;
    else if (offset < 16'd32768)
      wanted = V_AHEAD;
    else
      wanted = V_DUPLICATE;
    if (verdict != wanted) begin
      fail($sformatf("%s: verdict %s, expected %s (head %0d, offset %0d)", pb_name(id), verdict_name(verdict),
                     verdict_name(wanted), head, offset));
      return;
    end
    if (verdict == V_ACCEPTED)
      accept(s, ssn, id);
  endfunction

  // ---------------------------------------------------------------- SACK records
  function automatic void process_sack(sack_event_t ev);
    int          lane;
    int          id;
    int          verdict;
    int          enable;
    int          s;
    logic [15:0] head;
    bit          active;
    logic [63:0] d;
    d = ev.data;
    lane = int'(d[39:38]);
    records++;
    if (lane_wait[lane].size() == 0) begin
      fail($sformatf("SACK record %016h for lane %0d, which has no PB awaiting a verdict", d, lane));
      return;
    end
    id = lane_wait[lane].pop_front();
    s = tx[id].station;
    verdict = int'(d[50:48]);
    head = d[31:16];
    active = d[51];
    tx[id].verdict = verdict;
    tx[id].sack_cycle = ev.cycle;
    tx[id].head_seen = int'(head);
    counts[verdict]++;
    if (trace_station == -1 || trace_station == s)
      $display("trace %0d: record %s head %0d active %0b for %s, last word at %0d", ev.cycle, verdict_name(verdict),
               head, active, pb_name(id), tx[id].last_cycle);
    if (ev.cycle - tx[id].last_cycle > latency_max)
      latency_max = ev.cycle - tx[id].last_cycle;
    if (latency_bound > 0 && ev.cycle - tx[id].last_cycle > latency_bound)
      fail($sformatf("%s: SACK record taken %0d cycles after the last word with sack_ready held high, bound %0d",
                     pb_name(id), ev.cycle - tx[id].last_cycle, latency_bound));

    // identity
    if (d[15:0] != tx[id].header[15:0] || int'(d[37:32]) != s || d[47:40] != tx[id].tag || d[63:52] != 0) begin
      fail($sformatf("SACK record %016h (SSN %0d station %0d tag %0d) does not match %s", d, d[15:0], d[37:32],
                     d[47:40], pb_name(id)));
      return;
    end

    // lane outcome
    enable = lane_enable_at(lane, tx[id].first_cycle);
    if (verdict == V_LANE_DISABLED) begin
      if (enable == 1)
        fail($sformatf("%s: LANE_DISABLED on an enabled lane", pb_name(id)));
      check_untouched(id, head, active);
    end else begin
      if (enable == 0)
        fail($sformatf("%s: verdict %s on a disabled lane, expected LANE_DISABLED", pb_name(id), verdict_name(verdict)));
      if (tx[id].status != V_ACCEPTED) begin
        if (verdict != tx[id].status)
          fail($sformatf("%s: verdict %s, expected %s (%0d words)", pb_name(id), verdict_name(verdict),
                         verdict_name(tx[id].status), tx[id].nwords));
        check_untouched(id, head, active);
      end else if (s >= stations) begin
        if (verdict != V_BAD_STATION)
          fail($sformatf("%s: verdict %s, expected BAD_STATION with %0d stations", pb_name(id), verdict_name(verdict),
                         stations));
        check_untouched(id, head, active);
      end else begin
        window_verdict(id, verdict, head, active);
      end
    end

    // directed expectations
    if (tx[id].expect_verdict >= 0 && verdict != tx[id].expect_verdict)
      fail($sformatf("%s: verdict %s, the case expects %s", pb_name(id), verdict_name(verdict),
                     verdict_name(tx[id].expect_verdict)));
    if (tx[id].expect_head >= 0 && int'(head) != tx[id].expect_head)
      fail($sformatf("%s: head %0d, the case expects %0d", pb_name(id), head, tx[id].expect_head));
    if (tx[id].expect_active >= 0 && int'(active) != tx[id].expect_active)
      fail($sformatf("%s: active %0b, the case expects %0d", pb_name(id), active, tx[id].expect_active));

    // sender
    if (tx[id].seg >= 0) begin
      seg_inflight[s][tx[id].seg]--;
      if (verdict == V_ACCEPTED || verdict == V_DUPLICATE)
        seg_ack[s][tx[id].seg] = 1'b1;
      snd_advance_oldest(s);
    end
  endfunction

  // ---------------------------------------------------------------- MSDUs
  function automatic bit msdu_matches(int s, int i, byte unsigned data [$]);
    if (frames[s][i].len != data.size())
      return 1'b0;
    if (frame_err[s][i] == 2)
      return 1'b1;
    for (int b = 0; b < data.size(); b++)
      if (data[b] != stream[s][frames[s][i].start + 2 + b])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string msdu_difference(int s, int i, byte unsigned data [$]);
    int first;
    if (i >= frames[s].size())
      return "no frame of the station is left to deliver";
    if (frames[s][i].len != data.size())
      return $sformatf("expected frame %0d of %0d bytes at PB seg %0d offset %0d, got %0d bytes", i, frames[s][i].len,
                       frame_start_seg(s, i), frames[s][i].start % BODY_BYTES, data.size());
    first = -1;
    for (int b = 0; b < data.size() && first < 0; b++)
      if (data[b] != stream[s][frames[s][i].start + 2 + b])
        first = b;
    return $sformatf("frame %0d (%0d bytes, PB seg %0d offset %0d): MSDU byte %0d is %02h, expected %02h", i,
                     frames[s][i].len, frame_start_seg(s, i), frames[s][i].start % BODY_BYTES, first, data[first],
                     stream[s][frames[s][i].start + 2 + first]);
  endfunction

  function automatic void process_msdu(msdu_event_t ev);
    byte unsigned data [$];
    int           s;
    int           i;
    int           found;
    bit           want_error;
    s = ev.station;
    for (int b = 0; b < ev.len; b++)
      data.push_back(msdu_bytes.pop_front());
    counts[C_MSDU]++;
    msdu_total++;
    msdu_last[s] = ev.last_cycle;
    if (trace_station == -1 || trace_station == s)
      $display("trace %0d: MSDU station %0d, %0d bytes, error %0b, first bytes %02h %02h", ev.last_cycle, s, ev.len,
               ev.error, (ev.len > 0) ? data[0] : 8'h0, (ev.len > 1) ? data[1] : 8'h0);

    i = next_frame[s];
    found = -1;
    while (i < frames[s].size()) begin
      if (frame_got[s][i] || frame_fate[s][i] == FATE_DROP) begin
        i++;
        continue;
      end
      if (msdu_matches(s, i, data)) begin
        found = i;
        break;
      end
      if (frame_fate[s][i] == FATE_MAY) begin
        i++;
        continue;
      end
      break;
    end

    if (found < 0) begin
      for (int j = 0; j < frames[s].size() && found < 0; j++)
        if (frames[s][j].len > 0 && msdu_matches(s, j, data))
          found = j;
      fail($sformatf("MSDU of station %0d (%0d bytes, error bit %0b, cycles %0d..%0d) out of order or corrupt: %s%s", s,
                     ev.len, ev.error, ev.first_cycle, ev.last_cycle, msdu_difference(s, (i < frames[s].size()) ? i :
                     next_frame[s], data), (found >= 0) ? $sformatf("; it equals frame %0d%s", found,
                     frame_got[s][found] ? ", already delivered" : "") : ""));
      if (found >= 0 && !frame_got[s][found]) begin
        frame_got[s][found] = 1;
        next_frame[s] = found + 1;
      end
      return;
    end

    if (trace_station == -1 || trace_station == s)
      $display("trace %0d: that MSDU is frame %0d, PB segs %0d..%0d, header at offset %0d, ends at offset %0d", ev.last_cycle,
               found, frame_start_seg(s, found), frame_end_seg(s, found), frames[s][found].start % BODY_BYTES,
               (frames[s][found].start + frames[s][found].len + 5) % BODY_BYTES);
    if ((trace_station == -1 || trace_station == s) && found + 1 < frames[s].size())
      $display("trace %0d: next frame %0d has length %0d, PB segs %0d..%0d", ev.last_cycle, found + 1,
               frames[s][found + 1].len, frame_start_seg(s, found + 1), frame_end_seg(s, found + 1));
    want_error = frame_err[s][found] != 0;
    if (ev.error != want_error)
      fail($sformatf("MSDU frame %0d of station %0d: error bit %0b, expected %0b", found, s, ev.error, want_error));
    if (frame_err[s][found] == 1 || frame_err[s][found] == 2)
      counts[C_ICV_ERROR]++;
    frame_got[s][found] = 1;
    next_frame[s] = found + 1;
  endfunction

  // ---------------------------------------------------------------- event pump
  function automatic void process_all();
    while (landing_q.size() != 0)
      process_landing(landing_q.pop_front());
    while (sack_q.size() != 0)
      process_sack(sack_q.pop_front());
    while (msdu_q.size() != 0)
      process_msdu(msdu_q.pop_front());
  endfunction

  // Summaries for the tests' wait loops, refreshed every eight cycles.
  int  missing_of   [MAX_STATIONS];
  int  missing_all  = 0;
  int  unlanded_all = 0;
  bit  is_quiet     = 1'b0;
  int  phase        = 0;
  int  refreshes    = 0;

  function automatic void refresh();
    missing_all = 0;
    for (int s = 0; s < stations; s++) begin
      missing_of[s] = missing_station(s, 1'b0);
      missing_all += missing_of[s];
    end
    unlanded_all = unlanded(1'b0);
    is_quiet = lanes_idle() && pbm_outstanding == 0 && !msdu_busy && unlanded_all == 0 && missing_all == 0 &&
               sack_q.size() == 0 && msdu_q.size() == 0 && landing_q.size() == 0;
    refreshes++;
  endfunction

  always @(negedge clk) begin
    process_all();
    phase++;
    if (phase % 8 == 0)
      refresh();
  end

  // ---------------------------------------------------------------- state queries
  function automatic int missing_station(int s, bit report);
    int missing;
    int contiguous;
    int e;
    missing = 0;
    e = st_epoch_seg[s];
    contiguous = -1;
    if (e >= 0) begin
      contiguous = e - 1;
      while (contiguous + 1 < seg_epoch[s].size() && seg_epoch[s][contiguous + 1] == st_epoch[s])
        contiguous++;
    end
    foreach (frames[s][i]) begin
      if (frame_got[s][i] || frame_fate[s][i] == FATE_DROP || frame_fate[s][i] == FATE_MAY)
        continue;
      if (frame_fate[s][i] == FATE_MUST ||
          (e >= 0 && frame_start_seg(s, i) >= e && frame_end_seg(s, i) <= contiguous)) begin
        missing++;
        if (report && missing <= 4)
          fail($sformatf("station %0d frame %0d (%0d bytes, PB segs %0d..%0d) never delivered", s, i,
                         frames[s][i].len, frame_start_seg(s, i), frame_end_seg(s, i)));
      end
    end
    return missing;
  endfunction

  function automatic int missing_frames(bit report);
    int missing;
    missing = 0;
    for (int s = 0; s < stations; s++)
      missing += missing_station(s, report);
    return missing;
  endfunction

  function automatic int unlanded(bit report);
    int count;
    count = 0;
    for (int s = 0; s < stations; s++)
      for (int k = 0; k < WINDOW; k++)
        if (acc_tx[s][k] >= 0 && !acc_landed[s][k]) begin
          count++;
          if (report && count <= 8)
            fail($sformatf("%s accepted but never landed", pb_name(acc_tx[s][k])));
        end
    return count;
  endfunction

  function automatic int stray_landings(bit report);
    int count;
    count = 0;
    for (int i = 0; i < SLOTS; i++)
      if (early[i].size() != 0) begin
        count += early[i].size();
        if (report)
          fail($sformatf("station %0d slot %0d written and landed without an ACCEPTED verdict", i / WINDOW, i % WINDOW));
      end
    return count;
  endfunction


  function automatic logic [15:0] head_of(int s);
    return st_head[s];
  endfunction

  function automatic bit active_of(int s);
    return st_active[s];
  endfunction

  // ---------------------------------------------------------------- core reset
  // Called just after a falling edge, when this process has taken every event of the last cycle.
  function automatic void core_reset();
    for (int s = 0; s < stations; s++) begin
      st_active[s] = 1'b0;
      st_head[s] = '0;
      st_epoch[s]++;
      st_epoch_seg[s] = -1;
      clear_slots(s);
    end
    for (int i = 0; i < SLOTS; i++)
      early[i].delete();
    for (int i = 0; i < COUNTERS; i++)
      counts[i] = 0;
  endfunction

  // ---------------------------------------------------------------- final report
  function automatic void final_checks();
    void'(missing_frames(1'b1));
    void'(unlanded(1'b1));
    void'(stray_landings(1'b1));
    for (int l = 0; l < LANES; l++)
      if (lane_wait[l].size() != 0)
        fail($sformatf("lane %0d: %0d PBs never got a SACK record, first %s", l, lane_wait[l].size(),
                       pb_name(lane_wait[l][0])));
  endfunction

endmodule
