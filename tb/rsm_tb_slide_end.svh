// ============================================================================
// rsm_tb_slide_end.svh  Sliding turn cut short by another station
// ============================================================================

  localparam int SLIDE_STATION = 24;
  localparam int SLIDE_HEAD    = 62013;
  localparam int SLIDE_BATCH   = 12;
  localparam int SLIDE_LANE    = 3;
  localparam int SLIDE_LIMIT   = 3000;

  int slide_next_seg;

  // ---------------------------------------------------------------- read addresses
  function automatic int slide_station_of(logic [31:0] address);
    return int'(address - pb_base_addr) / STATION_SPAN;
  endfunction

  function automatic int slide_beat_of(logic [31:0] address);
    return (int'(address - pb_base_addr) % BODY_BYTES) / 16;
  endfunction

  // PB of station 24 in a slot, counted from the round's head PB
  function automatic int slide_seg_of(logic [31:0] address, int head_seg);
    int slot;
    slot = (int'(address - pb_base_addr) % STATION_SPAN) / BODY_BYTES;
    return head_seg + ((slot - ssn_base[SLIDE_STATION] - head_seg) & (WINDOW - 1));
  endfunction

  // ---------------------------------------------------------------- stream of station 24
  // One header per PB, each frame ending in the next PB well clear of its last
  // six bytes, so that the last PB of any read end holds a frame beyond it.
  function automatic void slide_stream(int segs);
    int offset;
    int next;
    offset = 100;
    gen_fill(SLIDE_STATION, offset);
    for (int seg = 0; seg < segs - 1; seg++) begin
      next = 16 + (offset * 7 + 123) % 380;
      void'(gen_frame(SLIDE_STATION, BODY_BYTES - offset + next - 6));
      offset = next;
    end
    gen_pad(SLIDE_STATION);
    snd_plan[SLIDE_STATION] = seg_total(SLIDE_STATION);
  endfunction

  task automatic slide_wait_landed(int first, int last, int round);
    longint start;
    start = cycle_now;
    for (int seg = first; seg <= last; seg++)
      while (seg_landed_at[SLIDE_STATION][seg] < 0) begin
        wait_cycles(4);
        if (cycle_now - start > SLIDE_LIMIT) begin
          fail($sformatf("slide_end round %0d: PB %0d of station %0d not landed", round, ssn_of(SLIDE_STATION, seg),
                         SLIDE_STATION));
          return;
        end
      end
  endtask

  // ---------------------------------------------------------------- one round
  // The batch's first PB lands last, so station 24 starts a sliding turn with
  // thirteen PBs landed. The other station's PB is written beforehand with its
  // write response held until that turn's first read. Its candidate then comes
  // on the scanner's next visit, one cycle later for each higher station
  // number, which ends the sliding turn on a different cycle in every round.
  task automatic slide_round(int other, int round);
    int          id;
    int          head_seg;
    int          last_seg;
    int          seen;
    int          other_read;
    int          cut_read;
    int          again_read;
    int          cut_seg;
    int          again_seg;
    bit          found;
    longint      start;
    logic [31:0] address;
    string       what;
    what = $sformatf("slide_end round %0d", round);

    // other station, written and held
    new_station(other, 1000 + 300 * other);
    void'(gen_frame(other, 40 + (9 * round) % 450));
    gen_pad(other);
    snd_plan[other] = seg_total(other);
    pbm_b_hold[SLIDE_LANE] = 1'b1;
    id = send_seg(SLIDE_LANE, other, 0, 1'b1, V_ACCEPTED, ssn_of(other, 0), 1);

    // batch without its first PB
    head_seg = slide_next_seg - 1;
    last_seg = slide_next_seg + SLIDE_BATCH - 1;
    for (int seg = slide_next_seg + 1; seg <= last_seg; seg++)
      id = send_seg(seg % 3, SLIDE_STATION, seg, 1'b0, V_ACCEPTED);
    wait_verdict(id, SLIDE_LIMIT);
    slide_wait_landed(slide_next_seg + 1, last_seg, round);

    // first PB, and the hold ends at the turn's first read
    ar_log_addr.delete();
    ar_log_len.delete();
    address_log = 1'b1;
    id = send_seg(0, SLIDE_STATION, slide_next_seg, 1'b0, V_ACCEPTED);
    seen = 0;
    found = 1'b0;
    start = cycle_now;
    while (!found && cycle_now - start < SLIDE_LIMIT) begin
      @(posedge clk_core);
      for (; seen < ar_log_addr.size(); seen++)
        if (slide_station_of(ar_log_addr[seen]) == SLIDE_STATION)
          found = 1'b1;
    end
    if (!found)
      fail($sformatf("%s: station %0d not read", what, SLIDE_STATION));
    pbm_b_hold[SLIDE_LANE] = 1'b0;

    wait_frame(other, 0, SLIDE_LIMIT, what);
    wait_quiet(8000, what);
    address_log = 1'b0;
    slide_next_seg = last_seg + 1;

    // reads of station 24 on either side of the other station's read
    other_read = -1;
    cut_read = -1;
    again_read = -1;
    foreach (ar_log_addr[i])
      if (other_read < 0 && slide_station_of(ar_log_addr[i]) == other)
        other_read = i;
    foreach (ar_log_addr[i])
      if (slide_station_of(ar_log_addr[i]) == SLIDE_STATION) begin
        if (i < other_read)
          cut_read = i;
        else if (again_read < 0 && other_read >= 0)
          again_read = i;
      end
    if (cut_read < 0 || again_read < 0) begin
      fail($sformatf("%s: the read of station %0d did not come between reads of station %0d", what, other,
                     SLIDE_STATION));
      return;
    end

    // The frame running beyond the cut turn's last PB is read again from its header beat.
    address = ar_log_addr[cut_read];
    cut_seg = slide_seg_of(address, head_seg);
    address = ar_log_addr[again_read];
    again_seg = slide_seg_of(address, head_seg);
    if (again_seg != cut_seg || slide_beat_of(address) != seg_boundary[SLIDE_STATION][cut_seg] / 16)
      fail($sformatf("%s: after station %0d the turn read PB %0d from beat %0d, expected PB %0d from beat %0d, where the frame beyond the last PB read starts",
                     what, other, ssn_of(SLIDE_STATION, again_seg), slide_beat_of(address),
                     ssn_of(SLIDE_STATION, cut_seg), seg_boundary[SLIDE_STATION][cut_seg] / 16));
  endtask

  // ================================================================ slide end
  task automatic test_slide_end();
    int id;
    int rounds;
    bring_up(1'b0);
    configure(32'h1F, 12'h2B7);
    backpressure(0);
    u_score.latency_bound = SACK_ANY_LIMIT;
    rounds = stations - 1;
    min_records = rounds * (SLIDE_BATCH + 1);
    min_msdus = rounds * (SLIDE_BATCH + 1);
    plan_clear();

    // station 24 opens, its first frame waiting for the next PB
    new_station(SLIDE_STATION, SLIDE_HEAD);
    slide_stream(rounds * SLIDE_BATCH + 4);
    id = send_seg(0, SLIDE_STATION, 0, 1'b1, V_ACCEPTED, SLIDE_HEAD, 1);
    wait_landed(SLIDE_LIMIT, "slide_end opening");
    slide_next_seg = 1;

    for (int other = 0; other < stations; other++)
      if (other != SLIDE_STATION)
        slide_round(other, (other < SLIDE_STATION) ? other : other - 1);

    // rest of the stream
    send_rest(SLIDE_STATION, slide_next_seg);
    wait_quiet(8000, "slide_end drain");
    final_probes("slide_end");
    check_counters("slide_end");
    check_irq("slide_end", 6'h00);
  endtask
