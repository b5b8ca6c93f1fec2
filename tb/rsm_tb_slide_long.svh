// ============================================================================
// rsm_tb_slide_long.svh  Window case: sliding turn past 128 PBs
// ============================================================================

  // ================================================================ long sliding turn
  // Station 0, which the earlier window cases leave unused, streams 200 PBs alone. Its first
  // turn ends at a frame header at byte 486 of PB 2 (beat 30), so the next turn, a sliding
  // one, starts inside that PB. The MSDU receiver takes 60% of the beats, which keeps the
  // release behind the input and the turn supplied with verified PBs until the stream ends.
  // The turn counts its PBs modulo 128, and PB 128 of the turn and later ones must still be
  // read whole.
  localparam int LONG_STATION = 0;
  localparam int LONG_BASE    = 17250;
  localparam int LONG_PBS     = 200;
  localparam int LONG_HEAD    = 2;
  localparam int LONG_HEADER  = 486;
  localparam int LONG_READY   = 60;

  int long_next;
  int long_read;
  bit long_wrong;

  // The station's reads from PB 2 on: the header beat to the end of PB 2, then every later
  // PB up to the last one once, whole and from beat 0, in SSN order. Each call takes the AR
  // log entries not yet checked, and the feed calls it while the turn goes on, so that a
  // wrong read is reported ahead of the MSDUs that it spoils.
  function automatic void long_check_reads();
    int rel;
    int slot;
    int beat;
    int wanted_beat;
    int wanted_len;
    for (; long_read < ar_log_addr.size() && !long_wrong && long_next < LONG_PBS; long_read++) begin
      rel = int'(ar_log_addr[long_read] - pb_base_addr);
      if (rel / STATION_SPAN != LONG_STATION)
        continue;
      slot = (rel % STATION_SPAN) / BODY_BYTES;
      beat = (rel % BODY_BYTES) / 16;
      wanted_beat = (long_next == LONG_HEAD) ? LONG_HEADER / 16 : 0;
      wanted_len = 31 - wanted_beat;
      if (slot != ssn_of(LONG_STATION, long_next) % WINDOW || beat != wanted_beat ||
          ar_log_len[long_read] != wanted_len) begin
        fail($sformatf("slide_long: PB %0d of the sliding turn (SSN %0d) read from slot %0d beat %0d with arlen %0d, expected slot %0d beat %0d with arlen %0d",
                       long_next - LONG_HEAD, ssn_of(LONG_STATION, long_next), slot, beat, ar_log_len[long_read],
                       ssn_of(LONG_STATION, long_next) % WINDOW, wanted_beat, wanted_len));
        long_wrong = 1'b1;
      end else begin
        long_next++;
      end
    end
  endfunction

  // PB n goes on lane n mod 4 once a SACK record has shown a head that puts it inside the
  // window. With the window full and no record due, a read-back PB fetches the head.
  task automatic long_feed(int first, int last);
    int id;
    int lane;
    int head;
    int s;
    s = LONG_STATION;
    for (int seg = first; seg <= last; seg++) begin
      lane = seg % LANES;
      forever begin
        long_check_reads();
        head = ssn_seg(s, u_score.head_of(s));
        if (head >= 0 && seg - head < WINDOW)
          break;
        if (lanes_idle()) begin
          id = probe(lane, s, V_DUPLICATE, -1, 1);
          wait_verdict(id);
        end else begin
          wait_cycles(4);
        end
      end
      while (lane_queue[lane].size() != 0)
        wait_cycles(1);
      id = send_seg(lane, s, seg, 1'b0, V_ACCEPTED, -1, 1);
    end
  endtask

  // Runs with the block quiet and without backpressure. The release is held through CTRL and
  // the MSDU receiver slowed, and both are put back at the end.
  task automatic window_slide_long();
    int          id;
    int          s;
    int          pending;
    int          ahead;
    int          ready;
    int          pad;
    logic [31:0] ctrl;
    min_records += LONG_PBS;
    min_msdus += LONG_PBS / 4;
    ctrl = shadow_ctrl;
    ready = msdu_ready_pct;
    ahead = u_score.counts[V_AHEAD];
    pad = gen_pad_pct;
    gen_pad_pct = 0;

    // three frames up to the header, then one ending in PB 5
    s = LONG_STATION;
    new_station(s, LONG_BASE);
    void'(gen_frame(s, 500));
    void'(gen_frame(s, 498));
    void'(gen_frame(s, LONG_HEAD * BODY_BYTES + LONG_HEADER - stream[s].size() - 6));
    pending = gen_frame(s, 1383);
    gen_to_segs(s, LONG_PBS);

    // first turn stops at the header in PB 2
    id = send_seg(0, s, 0, 1'b1, V_ACCEPTED, LONG_BASE, 1);
    wait_verdict(id);
    id = send_seg(1, s, 1, 1'b0, V_ACCEPTED, -1, 1);
    id = send_seg(2, s, 2, 1'b0, V_ACCEPTED, -1, 1);
    wait_verdict(id);
    wait_frame(s, pending - 1, 4000, "frames before the header in PB 2");
    wait_cycles(300);
    id = probe(3, s, V_DUPLICATE, ssn_of(s, LONG_HEAD), 1);
    wait_verdict(id);

    // window filled while the release is held
    csr_write(R_CTRL, ctrl & ~32'h10);
    ar_log_addr.delete();
    ar_log_len.delete();
    address_log = 1'b1;
    long_next = LONG_HEAD;
    long_read = 0;
    long_wrong = 1'b0;
    long_feed(LONG_HEAD + 1, LONG_HEAD + WINDOW - 1);
    wait_landed(6000, "window before the sliding turn");

    // sliding turn over the rest of the stream
    msdu_ready_pct = LONG_READY;
    csr_write(R_CTRL, ctrl | 32'h10);
    long_feed(LONG_HEAD + WINDOW, LONG_PBS - 1);
    wait_quiet(30000, "slide_long");
    address_log = 1'b0;
    long_check_reads();
    if (!long_wrong && long_next < LONG_PBS)
      fail($sformatf("slide_long: the sliding turn read SSN %0d to %0d in order and then no further, expected up to SSN %0d",
                     ssn_of(s, LONG_HEAD), ssn_of(s, long_next - 1), ssn_of(s, LONG_PBS - 1)));
    if (!long_wrong && long_next == LONG_PBS)
      $display("slide_long: one sliding turn read SSN %0d from beat %0d and SSN %0d to %0d whole, %0d PBs",
               ssn_of(s, LONG_HEAD), LONG_HEADER / 16, ssn_of(s, LONG_HEAD + 1), ssn_of(s, LONG_PBS - 1),
               LONG_PBS - LONG_HEAD);

    if (u_score.counts[V_AHEAD] != ahead)
      fail($sformatf("slide_long: %0d PBs rejected as ahead of the window", u_score.counts[V_AHEAD] - ahead));
    msdu_ready_pct = ready;
    csr_write(R_CTRL, ctrl);
    gen_pad_pct = pad;
  endtask
