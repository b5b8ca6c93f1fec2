// ============================================================================
// rsm_tb_slide_long.svh  Sliding turn that runs past 128 PBs
// ============================================================================

  // ================================================================ long sliding turn
  // One station alone streams 200 PBs. Its first turn ends at a frame header at byte 486
  // of PB 2 (beat 30), so the next turn, a sliding one, starts inside that PB. The MSDU
  // receiver takes 60% of the beats, which keeps the release behind the input and the turn
  // supplied with verified PBs until the stream ends. The turn counts its PBs modulo 128,
  // and PB 128 of the turn and later ones must still be read whole.
  localparam int SLIDE_STATION = 9;
  localparam int SLIDE_BASE    = 17250;
  localparam int SLIDE_PBS     = 200;
  localparam int SLIDE_HEAD    = 2;
  localparam int SLIDE_HEADER  = 486;
  localparam int SLIDE_READY   = 60;

  // PB n goes on lane n mod 4 once a SACK record has shown a head that puts it inside the
  // window. With the window full and no record due, a read-back PB fetches the head.
  task automatic slide_feed(int s, int first, int last);
    int id;
    int lane;
    int head;
    for (int seg = first; seg <= last; seg++) begin
      lane = seg % LANES;
      forever begin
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

  // The station's reads from PB first on: the header beat to the end of PB first, then
  // every later PB up to PB last once, whole and from beat 0, in SSN order.
  task automatic slide_check_reads(int s, int first, int start_beat, int last);
    int seg;
    int rel;
    int slot;
    int beat;
    int wanted_beat;
    int wanted_len;
    bit wrong;
    seg = first;
    wrong = 1'b0;
    foreach (ar_log_addr[i]) begin
      rel = int'(ar_log_addr[i] - pb_base_addr);
      if (rel / STATION_SPAN != s || seg > last)
        continue;
      slot = (rel % STATION_SPAN) / BODY_BYTES;
      beat = (rel % BODY_BYTES) / 16;
      wanted_beat = (seg == first) ? start_beat : 0;
      wanted_len = 31 - wanted_beat;
      if (slot != ssn_of(s, seg) % WINDOW || beat != wanted_beat || ar_log_len[i] != wanted_len) begin
        fail($sformatf("slide_long: PB %0d of the sliding turn (SSN %0d) read from slot %0d beat %0d with arlen %0d, expected slot %0d beat %0d with arlen %0d",
                       seg - first, ssn_of(s, seg), slot, beat, ar_log_len[i], ssn_of(s, seg) % WINDOW, wanted_beat,
                       wanted_len));
        wrong = 1'b1;
        break;
      end
      seg++;
    end
    if (!wrong && seg <= last)
      fail($sformatf("slide_long: the sliding turn read SSN %0d to %0d in order and then no further, expected up to SSN %0d",
                     ssn_of(s, first), ssn_of(s, seg - 1), ssn_of(s, last)));
    if (!wrong && seg > last)
      $display("slide_long: one sliding turn read SSN %0d from beat %0d and SSN %0d to %0d whole, %0d PBs",
               ssn_of(s, first), start_beat, ssn_of(s, first + 1), ssn_of(s, last), last - first + 1);
  endtask

  task automatic test_slide_long();
    int id;
    int s;
    int pending;
    bring_up(1'b0);
    configure(32'h1F, 12'h6B3);
    backpressure(0);
    u_score.latency_bound = SACK_ANY_LIMIT;
    min_records = SLIDE_PBS;
    min_msdus = SLIDE_PBS / 4;
    gen_len_min = 40;
    gen_len_max = 1536;
    gen_pad_pct = 0;
    plan_clear();

    // three frames up to the header, then one ending in PB 5
    s = SLIDE_STATION;
    new_station(s, SLIDE_BASE);
    void'(gen_frame(s, 500));
    void'(gen_frame(s, 498));
    void'(gen_frame(s, SLIDE_HEAD * BODY_BYTES + SLIDE_HEADER - stream[s].size() - 6));
    pending = gen_frame(s, 1383);
    gen_to_segs(s, SLIDE_PBS);

    // first turn stops at the header in PB 2
    id = send_seg(0, s, 0, 1'b1, V_ACCEPTED, SLIDE_BASE, 1);
    wait_verdict(id);
    id = send_seg(1, s, 1, 1'b0, V_ACCEPTED, -1, 1);
    id = send_seg(2, s, 2, 1'b0, V_ACCEPTED, -1, 1);
    wait_verdict(id);
    wait_frame(s, pending - 1, 4000, "frames before the header in PB 2");
    wait_cycles(300);
    id = probe(3, s, V_DUPLICATE, ssn_of(s, SLIDE_HEAD), 1);
    wait_verdict(id);

    // window filled while the release is held
    csr_write(R_CTRL, 32'h0F);
    ar_log_addr.delete();
    ar_log_len.delete();
    address_log = 1'b1;
    slide_feed(s, SLIDE_HEAD + 1, SLIDE_HEAD + WINDOW - 1);
    wait_landed(6000, "window before the sliding turn");

    // sliding turn over the rest of the stream
    msdu_ready_pct = SLIDE_READY;
    csr_write(R_CTRL, 32'h1F);
    slide_feed(s, SLIDE_HEAD + WINDOW, SLIDE_PBS - 1);
    wait_quiet(30000, "slide_long");
    address_log = 1'b0;
    slide_check_reads(s, SLIDE_HEAD, SLIDE_HEADER / 16, SLIDE_PBS - 1);

    if (u_score.counts[V_AHEAD] != 0)
      fail($sformatf("slide_long: %0d PBs rejected as ahead of the window", u_score.counts[V_AHEAD]));
    final_probes("slide_long");
    check_counters("slide_long");
    check_irq("slide_long", 6'h00);
  endtask
