// ============================================================================
// rsm_tb_unread_landed.svh  Aging case of a turn that ends on a landed frame
// ============================================================================

  // ================================================================ turn ended by the read limit
  // Only a frame that is not yet complete marks its station stalled (the interface manual, section
  // 7.3). A turn also ends on a frame that lies beyond the turn's read limit; when every PB of that
  // frame is in the turn's landed run, the frame is complete and the station must stay unmarked,
  // so that a hole further on does not let its window be dropped at the limit.
  //
  // Station 27's first frame fills PBs 1700 to 1705 exactly. PB 1706 is lost and PB 1707 lands,
  // which leaves a hole. The head PB lands last, so that the station is queued with all six PBs in
  // its landed run, and station 28 is queued behind it. With another station waiting, a turn reads
  // only what is known to be needed: no PB after the head holds a frame start, so the turn reads
  // the header beat and ends on the frame. The release is held again as soon as the station's
  // first read is seen at the port, before its next turn can start, and the window must outlive
  // the limit with its head at 1700. The frame comes out when the release resumes; the frame after
  // it needs the lost PB, so the window is then dropped at the limit and the head moves to 1708.
  localparam int UNREAD_STATION = 27;
  localparam int UNREAD_OTHER   = 28;
  localparam int UNREAD_BASE    = 1700;
  localparam int UNREAD_LEN     = 6 * BODY_BYTES - 6;

  bit unread_on    = 1'b0;
  int unread_reads = 0;

  // read bursts of the station, seen at the packet-buffer port
  always @(posedge clk_core)
    if (unread_on && rst_core_n && pb_arvalid && pb_arready && int'(pb_araddr[19:14]) == UNREAD_STATION)
      unread_reads++;

  task automatic aging_unread_landed();
    int          id;
    int          s;
    int          p;
    int          first;
    int          reads;
    bit          landed;
    logic [31:0] before_count;
    logic [31:0] count;
    longint      stamp;
    longint      start;
    s = UNREAD_STATION;
    p = UNREAD_OTHER;
    wait_quiet(20000, "before the unread frame case");
    plan_clear();
    new_station(s, UNREAD_BASE);
    first = gen_frame(s, UNREAD_LEN);
    gen_to_segs(s, 9);
    if (frame_start_seg(s, first) != 0 || frame_end_seg(s, first) != 5 || seg_boundary[s][6] != 0)
      fail("unread frame case: the first frame does not fill PB segs 0 to 5 exactly");
    frame_fate[s][first] = FATE_MUST;
    new_station(p, 1800);
    gen_to_segs(p, 1);
    csr_read(R_COUNTERS + 12'(4 * C_DISCARD_DATA), before_count);

    // The window lands while the release is held, its head PB last.
    csr_write(R_CTRL, 32'h2F);
    pbm_b_hold[3] = 1'b1;
    id = send_seg(3, s, 0, 1'b1, V_ACCEPTED, UNREAD_BASE, 1);
    wait_verdict(id);
    stamp = tx[id].last_cycle;
    for (int seg = 1; seg < 8; seg++)
      if (seg != 6)
        id = send_seg(seg % 3, s, seg, 1'b0, V_ACCEPTED, UNREAD_BASE, 1);
    wait_verdict(id);
    start = cycle_now;
    do begin
      wait_cycles(4);
      landed = 1'b1;
      for (int seg = 1; seg < 8; seg++)
        if (seg != 6 && seg_landed_at[s][seg] < 0)
          landed = 1'b0;
    end while (!landed && cycle_now < start + 2000);
    if (!landed)
      fail("unread frame case: PBs 1701 to 1705 and 1707 not landed within 2000 cycles");
    pbm_b_hold[3] = 1'b0;
    wait_landed(2000, "unread frame case: head PB");
    wait_cycles(200);
    id = send_seg(3, p, 0, 1'b1, V_ACCEPTED, 1800, 1);
    wait_verdict(id);
    wait_landed(2000, "unread frame case: station queued behind");
    wait_cycles(200);

    // one turn: the release runs until the station's first read
    unread_reads = 0;
    unread_on = 1'b1;
    csr_write(R_CTRL, 32'h3F);
    start = cycle_now;
    while (unread_reads == 0 && cycle_now < start + 2000)
      @(posedge clk_core);
    csr_write(R_CTRL, 32'h2F);
    if (unread_reads == 0)
      fail("unread frame case: no read of the station within 2000 cycles of the release");
    reads = unread_reads;
    wait_cycles(300);
    $display("unread frame case: station %0d read in %0d bursts (%0d when the hold was written)", s, unread_reads,
             reads);

    // The case holds only if that turn ended on the frame and the next one has not started.
    if (frame_got[s][first])
      fail("unread frame case: the frame came out before the hold, so no turn ended on it");

    // the limit runs out while the release is held, and two aging visits follow: the window stays
    wait_until((stamp + STAMP_AFTER > cycle_now + 8 * stations) ? stamp + STAMP_AFTER : cycle_now + 8 * stations);
    csr_read(R_COUNTERS + 12'(4 * C_DISCARD_DATA), count);
    if (count != before_count)
      fail($sformatf("unread frame case: CNT_DISCARD_DATA went from %0d to %0d over a complete frame", before_count,
                     count));
    id = probe(0, s, V_DUPLICATE, UNREAD_BASE, 1);
    wait_verdict(id);

    // the release resumes: the frame comes out, and the window is dropped behind the lost PB
    csr_write(R_CTRL, 32'h3F);
    start = cycle_now;
    wait_frame(s, first, 3000, "unread frame case: frame after the hold");
    count = before_count;
    while (count == before_count && cycle_now < start + STAMP_AFTER + 600)
      csr_read(R_COUNTERS + 12'(4 * C_DISCARD_DATA), count);
    if (count != before_count + 1)
      fail($sformatf("unread frame case: CNT_DISCARD_DATA went from %0d to %0d, expected one discard", before_count,
                     count));
    id = probe(0, s, V_DUPLICATE, UNREAD_BASE + 8, 1);
    wait_verdict(id);
    id = send_seg(0, s, 8, 1'b0, V_ACCEPTED, UNREAD_BASE + 8, 1);
    wait_verdict(id);
    send_rest(s, 9);
    seg_abandoned[s][6] = 1'b1;
    data_discards++;
    unread_on = 1'b0;
    wait_station(p, 4000, "unread frame case: station queued behind");
  endtask
