// ============================================================================
// rsm_tb_discard_claim.svh  Aging case of a discard against a release claim
// ============================================================================

  // ================================================================ discard against a claimed station
  localparam int CLAIM_TICK_CYCLES = 16;
  localparam int CLAIM_LIMIT_TICKS = 20;
  localparam int CLAIM_SWEEP       = 6;

  // A discard raises irq three edges after its visit. The station's later visits follow every
  // 4 x STATIONS cycles, and each round aims at the sixth.
  localparam int CLAIM_IRQ_LAG     = 3;
  localparam int CLAIM_VISITS      = 6;

  // The candidate leaves the queue 23 cycles after the AR hold ends, and the verdicts of a round
  // put the aimed visit three cycles late, so an offset of 0 pops it in the cycle of the visit.
  localparam int CLAIM_HOLD_LEAD   = 20;

  // round schedule, cycles after the previous discard
  localparam int CLAIM_HEAD_AT     = 20;
  localparam int CLAIM_HELD_AT     = 480;
  localparam int CLAIM_OTHERS_AT   = 500;
  localparam int CLAIM_NEXT_AT     = 620;
  localparam int CLAIM_BEYOND_AT   = 760;
  localparam int CLAIM_OPEN_AT     = 840;
  localparam int CLAIM_ROUND_LIMIT = 5000;

  int claim_station    = 21;
  int claim_others [2] = '{34, 35};
  int claim_other_seg [2];

  bit     claim_on         = 1'b0;
  longint claim_mark       = 0;
  longint claim_read_at    = -1;
  longint claim_first_read = -1;
  longint claim_cut   [int];
  longint claim_start [int];
  int     claim_streamed   = 0;
  int     claim_dropped    = 0;
  int     claim_crossings  = 0;
  bit     claim_last_streamed = 1'b0;

  // ---------------------------------------------------------------- port monitors
  always @(posedge clk_core)
    if (claim_on && rst_core_n && pb_arvalid && pb_arready && int'(pb_araddr[19:14]) == claim_station) begin
      claim_read_at = cycle_now;
      if (claim_first_read < 0)
        claim_first_read = cycle_now;
    end

  // MSDU bytes 0 and 1 carry the frame index.
  bit claim_msdu_open = 1'b0;

  always @(posedge clk_core) begin
    int index;
    if (!rst_core_n) begin
      claim_msdu_open = 1'b0;
    end else if (claim_on && msdu_tvalid && msdu_tready) begin
      if (!claim_msdu_open && int'(msdu_tuser[5:0]) == claim_station) begin
        index = int'({msdu_tdata[15:8], msdu_tdata[7:0]});
        claim_start[index] = cycle_now;
        if (claim_cut.exists(index))
          fail($sformatf("station %0d frame %0d of a discarded window streamed from cycle %0d, after the discard raised irq at cycle %0d",
                         claim_station, index, cycle_now, claim_cut[index]));
      end
      claim_msdu_open = !msdu_tlast;
    end
  end

  // ---------------------------------------------------------------- one round
  task automatic claim_round(string name, int offset, bit sweep);
    int     x;
    int     base;
    int     id;
    int     s;
    int     first;
    int     last;
    longint aim;
    longint released;
    longint cut;
    string  outcome;
    x = claim_station;
    base = seg_total(x);
    aim = claim_mark - CLAIM_IRQ_LAG + CLAIM_VISITS * 4 * stations;

    // previous discard cleared
    csr_write(R_IRQ_STATUS, 32'h04);

    // frame of PB 0 ends in PB 1, frame of PB 1 needs the lost PB 2
    first = gen_frame(x, 700);
    void'(gen_frame(x, 1000));
    gen_to_segs(x, base + 4);
    last = frames[x].size() - 1;

    // head PB, read by a resynchronising turn that stops at its frame
    claim_read_at = -1;
    id = tx_seg(0, x, base, 1'b1);
    tx_expect(id, V_ACCEPTED, ssn_of(x, base), 1);
    tx[id].start_cycle = claim_mark + CLAIM_HEAD_AT;
    tx_send(id);
    wait_until(claim_mark + CLAIM_HELD_AT);
    if (claim_read_at < 0)
      fail($sformatf("discard claim %s: head PB %0d of station %0d not read within %0d cycles", name, ssn_of(x, base), x,
                     CLAIM_HELD_AT - CLAIM_HEAD_AT));

    // other stations land and queue first
    csr_write(R_CTRL, 32'h2F);
    for (int i = 0; i < 2; i++) begin
      s = claim_others[i];
      id = tx_seg(i + 1, s, claim_other_seg[i], claim_other_seg[i] == 0);
      tx_expect(id, V_ACCEPTED);
      tx[id].start_cycle = claim_mark + CLAIM_OTHERS_AT;
      tx_send(id);
      claim_other_seg[i]++;
    end

    // PB 1 queues the station, PB 3 completes the hole
    id = tx_seg(0, x, base + 1, 1'b0);
    tx_expect(id, V_ACCEPTED, ssn_of(x, base), 1);
    tx[id].start_cycle = claim_mark + CLAIM_NEXT_AT;
    tx_send(id);
    id = tx_seg(3, x, base + 3, 1'b0);
    tx_expect(id, V_ACCEPTED, ssn_of(x, base), 1);
    tx[id].start_cycle = claim_mark + CLAIM_BEYOND_AT;
    tx_send(id);

    // first turn stops at the held AR channel
    wait_until(claim_mark + CLAIM_OPEN_AT);
    pbm_ar_stall = 100;
    csr_write(R_CTRL, 32'h3F);

    // swept end of the hold
    wait_until(aim - CLAIM_HOLD_LEAD + offset);
    pbm_ar_stall = 0;
    released = cycle_now;
    claim_first_read = -1;
    while (irq !== 1'b1 && cycle_now < claim_mark + CLAIM_ROUND_LIMIT)
      @(posedge clk_core);
    cut = cycle_now;
    if (irq !== 1'b1) begin
      fail($sformatf("discard claim %s: station %0d not discarded within %0d cycles", name, x, CLAIM_ROUND_LIMIT));
      return;
    end
    for (int f = first; f <= last; f++)
      claim_cut[f] = cut;
    seg_abandoned[x][base + 2] = 1'b1;
    data_discards++;

    // outcome
    if (claim_start.exists(first)) begin
      outcome = $sformatf("read from cycle %0d, frame %0d streamed from cycle %0d", claim_first_read, first,
                          claim_start[first]);
    end else begin
      outcome = $sformatf("frame %0d dropped", first);
    end
    $display("discard claim %s, offset %0d: AR hold ended at cycle %0d, discard irq at %0d, %s", name, offset, released,
             cut, outcome);
    if (sweep) begin
      if (claim_start.exists(first)) begin
        claim_streamed++;
      end else begin
        claim_dropped++;
        if (claim_last_streamed)
          claim_crossings++;
      end
      claim_last_streamed = claim_start.exists(first);
    end
    claim_mark = cut;
  endtask

  // ---------------------------------------------------------------- case
  // Station 21 meets its aging visit with a stale stalled mark, a hole at its third PB and its
  // candidate queued behind the turns of stations 34 and 35, whose reads wait for a held AR
  // channel. Each round ends the hold one cycle later, so the candidate leaves the queue at a
  // swept distance from the visit. The discard must wait for the turn or kill the candidate, and
  // no frame of the dropped window may be streamed after it.
  task automatic aging_discard_claim();
    int          id;
    int          rounds;
    int          ar_stall;
    logic [31:0] ctrl;
    logic [31:0] tick;
    logic [31:0] limit;
    logic [31:0] irq_enable;
    logic [31:0] frame_errors;
    ctrl = shadow_ctrl;
    tick = shadow_tick;
    limit = shadow_limit;
    irq_enable = shadow_irq_enable;
    ar_stall = pbm_ar_stall;
    wait_quiet(20000, "before the discard claim");
    csr_read(R_COUNTERS + 12'(4 * C_FRAME_ERROR), frame_errors);

    // Irq marks each discard, so it follows DISCARD alone, and every window of the earlier cases
    // closes first, because a closing sets DISCARD as well.
    csr_write(R_IRQ_ENABLE, 32'h04);
    csr_write(R_AGE_TICK, 32'(CLAIM_TICK_CYCLES - 1));
    csr_write(R_AGE_LIMIT, 32'(CLAIM_LIMIT_TICKS));
    csr_write(R_CTRL, 32'h3F);
    wait_cycles(CLAIM_TICK_CYCLES * (CLAIM_LIMIT_TICKS + 2) + 8 * stations);
    for (int s = 0; s < stations; s++) begin
      id = tx_probe(s % LANES, s, 16'(ssn_base[s] - 16'd20000), 1'b0);
      tx_send(id);
    end
    wait_lanes(6000, "windows closed before the discard claim");

    rounds = 2 * CLAIM_SWEEP + 2;
    min_records += 5 * rounds;
    min_msdus += 2 * rounds;
    plan_clear();

    // Every PB of the other stations ends the frame of the PB before and starts the next, so
    // their windows never empty and never hold a hole.
    new_station(claim_station, 20000);
    for (int i = 0; i < 2; i++) begin
      new_station(claim_others[i], 30000 + 1000 * i);
      void'(gen_frame(claim_others[i], 94));
      while (seg_total(claim_others[i]) < rounds + 2)
        void'(gen_frame(claim_others[i], 506));
      claim_other_seg[i] = 0;
    end

    // The opening round has no discard to time it from.
    claim_on = 1'b1;
    claim_mark = cycle_now;
    claim_round("opening round", 0, 1'b0);
    for (int d = -CLAIM_SWEEP; d <= CLAIM_SWEEP; d++)
      claim_round($sformatf("round %0d", d + CLAIM_SWEEP + 1), d, 1'b1);

    // A round that streams the frame, followed by one a cycle later that drops it, brackets the
    // pop of the candidate at the aimed visit.
    $display("discard claim: first frame streamed in %0d sweep rounds and dropped in %0d, %0d steps from streamed to dropped",
             claim_streamed, claim_dropped, claim_crossings);
    if (claim_crossings == 0)
      fail($sformatf("discard claim: no step of the sweep went from a streamed to a dropped frame (%0d streamed, %0d dropped)",
                     claim_streamed, claim_dropped));

    // last discard read back with aging off
    csr_write(R_CTRL, 32'h1F);
    aging_on = 1'b1;
    id = probe(0, claim_station, V_DUPLICATE, ssn_of(claim_station, seg_total(claim_station)), 1);
    wait_verdict(id);

    // The other streams end in an open frame, which is closed and sent in full, so that their
    // windows empty and can close in the later steps of the run.
    for (int i = 0; i < 2; i++) begin
      gen_to_segs(claim_others[i], seg_total(claim_others[i]) + 1);
      send_rest(claim_others[i], claim_other_seg[i]);
    end
    wait_quiet(20000, "discard claim");
    u_score.expect_count[C_DISCARD_DATA] = data_discards;
    u_score.expect_count[C_DISCARD] = data_discards + u_score.deactivations;
    u_score.expect_count[C_FRAME_ERROR] = int'(frame_errors);
    check_counters("discard claim");
    check_irq("discard claim", irq_expected());

    // settings of the run restored
    pbm_ar_stall = ar_stall;
    csr_write(R_AGE_TICK, tick);
    csr_write(R_AGE_LIMIT, limit);
    csr_write(R_IRQ_ENABLE, irq_enable);
    csr_write(R_CTRL, ctrl);
  endtask
