// ============================================================================
// rsm_tb_slide_end.svh  Window case: sliding turn cut by another station
// ============================================================================

  localparam int CUT_STATION = 24;
  localparam int CUT_BATCH   = 12;
  localparam int CUT_LANE    = 3;
  localparam int CUT_LIMIT   = 3000;

  int cut_next_seg;

  // ---------------------------------------------------------------- read addresses
  function automatic int cut_station_of(logic [31:0] address);
    return int'(address - pb_base_addr) / STATION_SPAN;
  endfunction

  function automatic int cut_beat_of(logic [31:0] address);
    return (int'(address - pb_base_addr) % BODY_BYTES) / 16;
  endfunction

  // PB of station 24 in a slot, counted from the round's head PB
  function automatic int cut_seg_of(logic [31:0] address, int head_seg);
    int slot;
    slot = (int'(address - pb_base_addr) % STATION_SPAN) / BODY_BYTES;
    return head_seg + ((slot - ssn_base[CUT_STATION] - head_seg) & (WINDOW - 1));
  endfunction

  task automatic cut_wait_read(int s, string what);
    longint start;
    start = cycle_now;
    forever begin
      foreach (ar_log_addr[i])
        if (cut_station_of(ar_log_addr[i]) == s)
          return;
      if (cycle_now - start > CUT_LIMIT) begin
        fail($sformatf("%s: station %0d not read", what, s));
        return;
      end
      @(posedge clk_core);
    end
  endtask

  // ---------------------------------------------------------------- stream of station 24
  // One header per PB, each frame ending in the next PB well clear of its last
  // six bytes, so that the last PB of any read end holds a frame beyond it. The
  // stream goes on from the PB boundary where the station's earlier one ended.
  function automatic void cut_stream(int segs);
    int offset;
    int next;
    offset = 100;
    gen_fill(CUT_STATION, offset);
    for (int seg = 0; seg < segs - 1; seg++) begin
      next = 16 + (offset * 7 + 123) % 380;
      void'(gen_frame(CUT_STATION, BODY_BYTES - offset + next - 6));
      offset = next;
    end
    gen_pad(CUT_STATION);
    snd_plan[CUT_STATION] = seg_total(CUT_STATION);
  endfunction

  task automatic cut_wait_landed(int first, int last, int round);
    longint start;
    start = cycle_now;
    for (int seg = first; seg <= last; seg++)
      while (seg_landed_at[CUT_STATION][seg] < 0) begin
        wait_cycles(4);
        if (cycle_now - start > CUT_LIMIT) begin
          fail($sformatf("slide_end round %0d: PB %0d of station %0d not landed", round, ssn_of(CUT_STATION, seg),
                         CUT_STATION));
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
  // A station whose stream is complete gets one more frame in a PB of its own,
  // and a descriptor station left with a hole gets the PB at its head.
  task automatic cut_round(int other, int round);
    int          id;
    int          other_seg;
    int          head_seg;
    int          last_seg;
    int          other_read;
    int          ended_read;
    int          again_read;
    int          ended_seg;
    int          again_seg;
    logic [31:0] address;
    string       what;
    what = $sformatf("slide_end round %0d", round);

    // other station, written and held
    other_seg = snd_oldest[other];
    if (other_seg == seg_total(other)) begin
      void'(gen_frame(other, 40 + (9 * round) % 450));
      gen_pad(other);
      snd_plan[other] = seg_total(other);
    end
    pbm_b_hold[CUT_LANE] = 1'b1;
    id = send_seg(CUT_LANE, other, other_seg, 1'b1, V_ACCEPTED, ssn_of(other, other_seg), 1);

    // batch without its first PB
    head_seg = cut_next_seg - 1;
    last_seg = cut_next_seg + CUT_BATCH - 1;
    for (int seg = cut_next_seg + 1; seg <= last_seg; seg++)
      id = send_seg(seg % 3, CUT_STATION, seg, 1'b0, V_ACCEPTED);
    wait_verdict(id, CUT_LIMIT);
    cut_wait_landed(cut_next_seg + 1, last_seg, round);

    // first PB, and the hold ends at the turn's first read
    ar_log_addr.delete();
    ar_log_len.delete();
    address_log = 1'b1;
    id = send_seg(0, CUT_STATION, cut_next_seg, 1'b0, V_ACCEPTED);
    cut_wait_read(CUT_STATION, what);
    pbm_b_hold[CUT_LANE] = 1'b0;

    cut_wait_read(other, what);
    wait_quiet(8000, what);
    address_log = 1'b0;
    cut_next_seg = last_seg + 1;

    // reads of station 24 on either side of the other station's read
    other_read = -1;
    ended_read = -1;
    again_read = -1;
    foreach (ar_log_addr[i])
      if (other_read < 0 && cut_station_of(ar_log_addr[i]) == other)
        other_read = i;
    foreach (ar_log_addr[i])
      if (cut_station_of(ar_log_addr[i]) == CUT_STATION) begin
        if (i < other_read)
          ended_read = i;
        else if (again_read < 0 && other_read >= 0)
          again_read = i;
      end
    if (ended_read < 0 || again_read < 0) begin
      fail($sformatf("%s: the read of station %0d did not come between reads of station %0d", what, other,
                     CUT_STATION));
      return;
    end

    // The frame running beyond the cut turn's last PB is read again from its header beat.
    address = ar_log_addr[ended_read];
    ended_seg = cut_seg_of(address, head_seg);
    address = ar_log_addr[again_read];
    again_seg = cut_seg_of(address, head_seg);
    if (again_seg != ended_seg || cut_beat_of(address) != seg_boundary[CUT_STATION][ended_seg] / 16)
      fail($sformatf("%s: after station %0d the turn read PB %0d from beat %0d, expected PB %0d from beat %0d, where the frame beyond the last PB read starts",
                     what, other, ssn_of(CUT_STATION, again_seg), cut_beat_of(address),
                     ssn_of(CUT_STATION, ended_seg), seg_boundary[CUT_STATION][ended_seg] / 16));
  endtask

  // ================================================================ sliding turn end
  // Runs with the block quiet and without backpressure, after the long sliding turn, which
  // leaves station 0 with a stream.
  task automatic window_slide_end();
    int id;
    int first;
    int rounds;
    rounds = stations - 1;
    min_records += rounds * (CUT_BATCH + 1);
    min_msdus += rounds * (CUT_BATCH + 1);

    // station 24 goes on, its first frame waiting for the next PB
    first = seg_total(CUT_STATION);
    cut_stream(rounds * CUT_BATCH + 4);
    id = send_seg(0, CUT_STATION, first, 1'b1, V_ACCEPTED, ssn_of(CUT_STATION, first), 1);
    wait_landed(CUT_LIMIT, "slide_end opening");
    cut_next_seg = first + 1;

    for (int other = 0; other < stations; other++)
      if (other != CUT_STATION)
        cut_round(other, (other < CUT_STATION) ? other : other - 1);

    // rest of the stream
    send_rest(CUT_STATION, cut_next_seg);
    wait_quiet(8000, "slide_end drain");
  endtask
