// ============================================================================
// tb_merge.sv  Four lanes, merge and packet-buffer write port testbench
// ============================================================================

module tb_merge;
  import rsm_pkg::*;

  localparam real PERIOD = 13.333;
  localparam int  LANES  = 4;
  localparam int  MAX_PB = 512;

  typedef struct {
    logic [31:0] data;
    bit          last;
    logic [13:0] user;
    int          pb;
  } word_t;

  typedef struct {
    longint due;
    bit     accept;
  } response_t;

  typedef struct {
    int pb;
    int burst;
  } burst_t;

  typedef struct {
    longint      due;
    logic [1:0]  resp;
    int          pb;
    int          burst;
    int          order;
  } write_response_t;

  // ---------------------------------------------------------------- clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(PERIOD / 2.0) clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------- lanes
  logic [LANES-1:0]       lane_enable = '1;
  logic                   core_ready = 1'b0;
  logic [LANES-1:0][31:0] rx_tdata = '0;
  logic [LANES-1:0]       rx_tvalid = '0;
  logic [LANES-1:0]       rx_tready;
  logic [LANES-1:0]       rx_tlast = '0;
  logic [LANES-1:0][13:0] rx_tuser = '0;
  logic [LANES-1:0]       stg_wen;
  logic [LANES-1:0][8:0]  stg_waddr;
  logic [LANES-1:0][31:0] stg_wdata;
  logic [LANES-1:0]       stg_ren;
  logic [LANES-1:0][8:0]  stg_raddr;
  logic [LANES-1:0][31:0] stg_rdata;
  logic [LANES-1:0]       vreq_valid;
  logic [LANES-1:0]       vreq_ready = '0;
  logic [LANES-1:0][2:0]  vreq_status;
  logic [LANES-1:0][5:0]  vreq_station;
  logic [LANES-1:0][15:0] vreq_ssn;
  logic [LANES-1:0][7:0]  vreq_tag;
  logic [LANES-1:0]       vreq_oldest;
  logic [LANES-1:0]       vreq_boundary;
  logic [LANES-1:0][8:0]  vreq_offset;
  logic [LANES-1:0]       vrsp_valid = '0;
  logic [LANES-1:0]       vrsp_accept = '0;
  logic [LANES-1:0]       pb_valid;
  logic [LANES-1:0]       pb_ready;
  logic [LANES-1:0][1:0]  pb_slot;
  logic [LANES-1:0][5:0]  pb_station;
  logic [LANES-1:0][15:0] pb_ssn;
  logic [LANES-1:0]       slot_free_valid;
  logic [LANES-1:0][1:0]  slot_free;
  logic [LANES-1:0]       no_free_slot;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rsm_ingress u_ingress (
      .clk             (clk),
      .rst_n           (rst_n),
      .lane_enable     (lane_enable[lane]),
      .core_ready      (core_ready),
      .rx_tdata        (rx_tdata[lane]),
      .rx_tvalid       (rx_tvalid[lane]),
      .rx_tready       (rx_tready[lane]),
      .rx_tlast        (rx_tlast[lane]),
      .rx_tuser        (rx_tuser[lane]),
      .stg_wen         (stg_wen[lane]),
      .stg_waddr       (stg_waddr[lane]),
      .stg_wdata       (stg_wdata[lane]),
      .vreq_valid      (vreq_valid[lane]),
      .vreq_ready      (vreq_ready[lane]),
      .vreq_status     (vreq_status[lane]),
      .vreq_station    (vreq_station[lane]),
      .vreq_ssn        (vreq_ssn[lane]),
      .vreq_tag        (vreq_tag[lane]),
      .vreq_oldest     (vreq_oldest[lane]),
      .vreq_boundary   (vreq_boundary[lane]),
      .vreq_offset     (vreq_offset[lane]),
      .vrsp_valid      (vrsp_valid[lane]),
      .vrsp_accept     (vrsp_accept[lane]),
      .pb_valid        (pb_valid[lane]),
      .pb_ready        (pb_ready[lane]),
      .pb_slot         (pb_slot[lane]),
      .pb_station      (pb_station[lane]),
      .pb_ssn          (pb_ssn[lane]),
      .slot_free_valid (slot_free_valid[lane]),
      .slot_free       (slot_free[lane]),
      .no_free_slot    (no_free_slot[lane])
    );

    rsm_sram_512x32 u_staging (
      .clk    (clk),
      .w_en   (stg_wen[lane]),
      .w_mask (4'hf),
      .w_addr (stg_waddr[lane]),
      .w_data (stg_wdata[lane]),
      .r_en   (stg_ren[lane]),
      .r_addr (stg_raddr[lane]),
      .r_data (stg_rdata[lane])
    );
  end

  // ---------------------------------------------------------------- merge
  logic [11:0]  pb_base = '0;
  logic [1:0]   awid;
  logic [31:0]  awaddr;
  logic [7:0]   awlen;
  logic [2:0]   awsize;
  logic [1:0]   awburst;
  logic         awvalid;
  logic         awready = 1'b0;
  logic [127:0] wdata;
  logic [15:0]  wstrb;
  logic         wlast;
  logic         wvalid;
  logic         wready = 1'b0;
  logic [1:0]   bid = '0;
  logic [1:0]   bresp = '0;
  logic         bvalid = 1'b0;
  logic         bready;
  logic         land_valid;
  logic [5:0]   land_station;
  logic [15:0]  land_ssn;
  logic         write_error;

  rsm_merge dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pb_base         (pb_base),
    .pb_valid        (pb_valid),
    .pb_ready        (pb_ready),
    .pb_slot         (pb_slot),
    .pb_station      (pb_station),
    .pb_ssn          (pb_ssn),
    .slot_free_valid (slot_free_valid),
    .slot_free       (slot_free),
    .stg_ren         (stg_ren),
    .stg_raddr       (stg_raddr),
    .stg_rdata       (stg_rdata),
    .awid            (awid),
    .awaddr          (awaddr),
    .awlen           (awlen),
    .awsize          (awsize),
    .awburst         (awburst),
    .awvalid         (awvalid),
    .awready         (awready),
    .wdata           (wdata),
    .wstrb           (wstrb),
    .wlast           (wlast),
    .wvalid          (wvalid),
    .wready          (wready),
    .bid             (bid),
    .bresp           (bresp),
    .bvalid          (bvalid),
    .bready          (bready),
    .land_valid      (land_valid),
    .land_station    (land_station),
    .land_ssn        (land_ssn),
    .write_error     (write_error)
  );

  // ---------------------------------------------------------------- settings
  string  test_name;
  int     pbs_per_lane;
  int     gap_percent;
  int     crc_error_percent;
  int     accept_percent;
  int     awready_percent;
  int     wready_percent;
  int     b_delay_max;
  int     bresp_error_percent;
  int     wready_off_period;
  int     awready_off_period;
  int     verdict_latency;
  longint lane_start [LANES];
  int     errors = 0;

  // ---------------------------------------------------------------- PB records
  int          pb_count = 0;
  int          pb_lane [MAX_PB];
  logic [5:0]  pb_record_station [MAX_PB];
  logic [15:0] pb_record_ssn [MAX_PB];
  logic [31:0] pb_body [MAX_PB][128];
  bit          pb_crc_bad [MAX_PB];

  word_t       word_queue [LANES][$];

  function automatic logic [31:0] crc32_bytes(input logic [7:0] bytes [$]);
    logic [31:0] state = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      state = state ^ {24'd0, bytes[i]};
      repeat (8) state = state[0] ? ((state >> 1) ^ 32'hEDB8_8320) : (state >> 1);
    end
    return ~state;
  endfunction

  task automatic add_pb(input int lane, input bit crc_bad);
    int          index = pb_count;
    logic [31:0] words [$];
    logic [7:0]  bytes [$];
    logic [13:0] user;
    logic [31:0] header;

    header = {5'd0, 1'($urandom), 1'($urandom), 9'($urandom), 16'($urandom)};
    user   = 14'($urandom);
    words.push_back(header);
    for (int i = 0; i < 128; i++) begin
      pb_body[index][i] = $urandom;
      words.push_back(pb_body[index][i]);
    end
    foreach (words[w]) begin
      for (int b = 0; b < 4; b++) bytes.push_back(words[w][8*b +: 8]);
    end
    words.push_back(crc32_bytes(bytes) ^ {31'd0, crc_bad});
    foreach (words[w]) begin
      word_queue[lane].push_back('{data: words[w], last: (w == 129), user: user, pb: index});
    end
    pb_lane[index]           = lane;
    pb_record_station[index] = user[5:0];
    pb_record_ssn[index]     = header[15:0];
    pb_crc_bad[index]        = crc_bad;
    pb_count++;
  endtask

  // ---------------------------------------------------------------- stream drivers
  bit [LANES-1:0] handshake = '0;

  always @(posedge clk) handshake <= rx_tvalid & rx_tready;

  always @(negedge clk) begin
    word_t next;
    for (int lane = 0; lane < LANES; lane++) begin
      if (handshake[lane]) begin
        void'(word_queue[lane].pop_front());
        rx_tvalid[lane] <= 1'b0;
      end
      if (!rx_tvalid[lane] || handshake[lane]) begin
        if (word_queue[lane].size() > 0 && cycle >= lane_start[lane] && $urandom_range(99) >= gap_percent) begin
          next = word_queue[lane][0];
          rx_tdata[lane]  <= next.data;
          rx_tlast[lane]  <= next.last;
          rx_tuser[lane]  <= next.user;
          rx_tvalid[lane] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- lane monitor and tracker model
  bit        ready_grace = 1'b0;
  int        stall_cycles [LANES];
  int        start_blocked_cycles [LANES];
  int        full_cycles [LANES];
  bit        at_start [LANES];
  int        last_pb [LANES];
  int        next_verdict [LANES][$];
  response_t responses [LANES][$];
  int        accepted [LANES][$];
  int        accepted_count = 0;
  int        verdicts = 0;

  always @(posedge clk) begin
    int pb;
    bit accept;
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (ready_grace && rx_tvalid[lane] && !rx_tready[lane]) stall_cycles[lane]++;
        if (no_free_slot[lane]) full_cycles[lane]++;
        if (no_free_slot[lane] && at_start[lane]) start_blocked_cycles[lane]++;
        if (rx_tvalid[lane] && rx_tready[lane]) begin
          if (word_queue[lane][0].last) next_verdict[lane].push_back(word_queue[lane][0].pb);
          at_start[lane] = word_queue[lane][0].last;
        end
        if (vreq_valid[lane] && vreq_ready[lane]) begin
          pb = next_verdict[lane].pop_front();
          if (vreq_status[lane] !== (pb_crc_bad[pb] ? VERDICT_CRC_ERROR : VERDICT_ACCEPTED) ||
              vreq_ssn[lane] !== pb_record_ssn[pb] || vreq_station[lane] !== pb_record_station[pb]) begin
            $error("lane %0d PB %0d verdict request status %0d ssn %h", lane, pb, vreq_status[lane], vreq_ssn[lane]);
            errors++;
          end
          accept = (vreq_status[lane] == VERDICT_ACCEPTED) && ($urandom_range(99) < accept_percent);
          responses[lane].push_back('{due: cycle + longint'(verdict_latency), accept: accept});
          if (accept) begin
            accepted[lane].push_back(pb);
            accepted_count++;
          end
          verdicts++;
        end
      end
      ready_grace = core_ready;
    end
  end

  always @(negedge clk) begin
    response_t response;
    for (int lane = 0; lane < LANES; lane++) begin
      vreq_ready[lane]  <= 1'b1;
      vrsp_valid[lane]  <= 1'b0;
      vrsp_accept[lane] <= 1'b0;
      if (responses[lane].size() > 0 && responses[lane][0].due <= cycle) begin
        response = responses[lane].pop_front();
        vrsp_valid[lane]  <= 1'b1;
        vrsp_accept[lane] <= response.accept;
      end
    end
  end

  // ---------------------------------------------------------------- staging read monitor
  int  slot_reads [LANES][3];
  int  slot_frees = 0;
  bit  slot_taken [LANES][3];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        // A slot may be freed only after the edge that samples its last read.
        if (slot_free_valid[lane]) begin
          slot_frees++;
          if (!slot_taken[lane][slot_free[lane]] || slot_reads[lane][slot_free[lane]] != 128) begin
            $error("lane %0d frees slot %0d after %0d reads", lane, slot_free[lane], slot_reads[lane][slot_free[lane]]);
            errors++;
          end
          slot_taken[lane][slot_free[lane]] = 1'b0;
        end
        if (pb_valid[lane] && pb_ready[lane]) begin
          slot_taken[lane][pb_slot[lane]] = 1'b1;
          slot_reads[lane][pb_slot[lane]] = 0;
        end
        if (stg_ren[lane]) begin
          if (stg_raddr[lane][8:7] == 2'd3 || !slot_taken[lane][stg_raddr[lane][8:7]]) begin
            $error("lane %0d reads slot %0d that merge has not taken", lane, stg_raddr[lane][8:7]);
            errors++;
          end else begin
            if (stg_raddr[lane][6:0] != 7'(slot_reads[lane][stg_raddr[lane][8:7]])) begin
              $error("lane %0d reads word %0d out of order", lane, stg_raddr[lane][6:0]);
              errors++;
            end
            slot_reads[lane][stg_raddr[lane][8:7]]++;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- packet buffer model
  burst_t          aw_order [$];
  int              aw_lane [$];
  logic [127:0]    w_beats [$];
  bit              w_lasts [$];
  int              burst_of_lane [LANES];
  int              pb_index_of_lane [LANES];
  int              beats_checked = 0;
  int              bursts_checked = 0;
  int              aw_count = 0;
  write_response_t pending_b [LANES][$];
  int              b_count [LANES];
  int              b_total = 0;
  int              b_reordered = 0;
  int              expected_errors = 0;
  int              write_errors = 0;
  longint          land_due [$];
  int              land_pb [$];
  longint          error_due [$];
  int              landed = 0;
  int              w_cycles = 0;
  longint          first_w = 0;
  longint          last_w = 0;

  always @(posedge clk) begin
    burst_t          burst;
    logic [31:0]     expected_address;
    logic [127:0]    expected_beat;
    int              lane;
    int              pb;
    int              delay;
    write_response_t response;
    if (rst_n) begin
      // Address channel: every lane's bursts come in order.
      if (awvalid && awready) begin
        lane = int'(awid);
        if (accepted[lane].size() <= pb_index_of_lane[lane]) begin
          $error("AW for lane %0d without an accepted PB", lane);
          errors++;
        end else begin
          pb = accepted[lane][pb_index_of_lane[lane]];
          expected_address = {pb_base, pb_record_station[pb], pb_record_ssn[pb][4:0], 3'(burst_of_lane[lane]), 6'h00};
          if (awaddr !== expected_address || awlen !== 8'd3 || awsize !== 3'd4 || awburst !== 2'b01) begin
            $error("AW lane %0d PB %0d burst %0d: addr %h len %0d size %0d burst %0d, expected addr %h",
                   lane, pb, burst_of_lane[lane], awaddr, awlen, awsize, awburst, expected_address);
            errors++;
          end
          aw_order.push_back('{pb: pb, burst: burst_of_lane[lane]});
          aw_lane.push_back(lane);
          aw_count++;
          burst_of_lane[lane]++;
          if (burst_of_lane[lane] == 8) begin
            burst_of_lane[lane] = 0;
            pb_index_of_lane[lane]++;
          end
        end
      end

      // Data channel: beats follow the AW order.
      if (wvalid && wready) begin
        if (wstrb !== 16'hFFFF) begin
          $error("wstrb %h", wstrb);
          errors++;
        end
        w_beats.push_back(wdata);
        w_lasts.push_back(wlast);
        w_cycles++;
        if (first_w == 0) first_w = cycle;
        last_w = cycle;
      end
      while (aw_order.size() > 0 && w_beats.size() >= 4) begin
        burst = aw_order.pop_front();
        lane  = aw_lane.pop_front();
        for (int beat = 0; beat < 4; beat++) begin
          for (int k = 0; k < 4; k++) expected_beat[32*k +: 32] = pb_body[burst.pb][16*burst.burst + 4*beat + k];
          if (w_beats[0] !== expected_beat || w_lasts[0] !== (beat == 3)) begin
            $error("W lane %0d PB %0d burst %0d beat %0d: %h last %b, expected %h",
                   lane, burst.pb, burst.burst, beat, w_beats[0], w_lasts[0], expected_beat);
            errors++;
          end
          void'(w_beats.pop_front());
          void'(w_lasts.pop_front());
          beats_checked++;
        end
        bursts_checked++;
        delay = $urandom_range(b_delay_max);
        response.due   = cycle + longint'(delay);
        response.resp  = ($urandom_range(99) < bresp_error_percent) ? 2'($urandom_range(3, 1)) : 2'b00;
        response.pb    = burst.pb;
        response.burst = burst.burst;
        response.order = bursts_checked;
        if (pending_b[lane].size() > 0 && pending_b[lane][$].due > response.due) response.due = pending_b[lane][$].due;
        pending_b[lane].push_back(response);
      end

      // Response channel: one response a cycle, any order between IDs.
      if (bvalid && bready) begin
        lane = int'(bid);
        response = pending_b[lane].pop_front();
        b_total++;
        for (int other = 0; other < LANES; other++) begin
          if (pending_b[other].size() > 0 && pending_b[other][0].order < response.order) begin
            b_reordered++;
            break;
          end
        end
        if (response.resp != 2'b00) begin
          expected_errors++;
          error_due.push_back(cycle + 2);
        end
        b_count[lane]++;
        if (response.burst == 7) begin
          land_due.push_back(cycle + 2);
          land_pb.push_back(response.pb);
        end
      end

      if (land_valid) begin
        if (land_due.size() == 0 || land_due[0] != cycle) begin
          $error("unexpected landing event at cycle %0d", cycle);
          errors++;
        end else begin
          pb = land_pb.pop_front();
          void'(land_due.pop_front());
          if (land_station !== pb_record_station[pb] || land_ssn !== pb_record_ssn[pb]) begin
            $error("landing of PB %0d reports station %0d ssn %h", pb, land_station, land_ssn);
            errors++;
          end
          landed++;
        end
      end else if (land_due.size() > 0 && land_due[0] <= cycle) begin
        $error("landing event missing at cycle %0d", cycle);
        errors++;
        void'(land_due.pop_front());
        void'(land_pb.pop_front());
      end

      if (write_error) begin
        write_errors++;
        if (error_due.size() == 0 || error_due[0] != cycle) begin
          $error("unexpected write_error at cycle %0d", cycle);
          errors++;
        end else begin
          void'(error_due.pop_front());
        end
      end else if (error_due.size() > 0 && error_due[0] <= cycle) begin
        $error("write_error missing at cycle %0d", cycle);
        errors++;
        void'(error_due.pop_front());
      end
    end
  end

  // A ready ID is picked at random, so responses overtake each other between IDs.
  always @(negedge clk) begin
    int candidates [$];
    int pick;
    awready <= ($urandom_range(99) < awready_percent) && !(awready_off_period > 0 && (cycle % awready_off_period) >= 2 * awready_off_period / 3);
    wready  <= ($urandom_range(99) < wready_percent) && !(wready_off_period > 0 && (cycle % wready_off_period) < wready_off_period / 3);
    if (!bvalid || bready) begin
      bvalid <= 1'b0;
      candidates.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        if (pending_b[lane].size() > 0 && pending_b[lane][0].due <= cycle) candidates.push_back(lane);
      end
      if (candidates.size() > 0) begin
        pick   = candidates[$urandom_range(candidates.size() - 1)];
        bvalid <= 1'b1;
        bid    <= 2'(pick);
        bresp  <= pending_b[pick][0].resp;
      end
    end
  end

  // ---------------------------------------------------------------- arbiter reference
  // The grant must go to the first lane after the previous grant that holds a full burst.
  int last_granted = 3;
  int grants = 0;

  always @(posedge clk) begin
    int expected_lane;
    if (rst_n && dut.grant_go) begin
      expected_lane = -1;
      for (int step = 1; step <= LANES; step++) begin
        if (expected_lane < 0 && dut.burst_ready[(last_granted + step) % LANES]) expected_lane = (last_granted + step) % LANES;
      end
      if (int'(dut.grant_lane) != expected_lane) begin
        $error("grant to lane %0d, round-robin gives lane %0d", dut.grant_lane, expected_lane);
        errors++;
      end
      last_granted = int'(dut.grant_lane);
      grants++;
    end
  end

  // ---------------------------------------------------------------- main
  initial begin
    longint limit;
    longint start_cycle;
    int     total_stalls = 0;
    int     total_start_blocked = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "throughput";
    pbs_per_lane        = 12;
    gap_percent         = 0;
    crc_error_percent   = 0;
    accept_percent      = 100;
    awready_percent     = 100;
    wready_percent      = 100;
    b_delay_max         = 3;
    bresp_error_percent = 0;
    wready_off_period   = 0;
    awready_off_period  = 0;
    verdict_latency     = 4;

    case (test_name)
      "throughput": pbs_per_lane = 40;
      "phases": begin
        pbs_per_lane    = 40;
        verdict_latency = 9;
        lane_start      = '{0, 37, 71, 103};
      end
      "backpressure": begin
        gap_percent       = 10;
        crc_error_percent = 10;
        accept_percent    = 85;
        awready_percent   = 50;
        wready_percent    = 60;
        b_delay_max       = 30;
      end
      "responses": begin
        b_delay_max         = 60;
        bresp_error_percent = 25;
        awready_percent     = 80;
      end
      "stalls": begin
        wready_off_period  = 900;
        awready_off_period = 700;
        awready_percent    = 70;
        b_delay_max       = 10;
      end
      default: begin
        $error("unknown test %s", test_name);
        errors++;
      end
    endcase

    pb_base = 12'($urandom);
    for (int i = 0; i < pbs_per_lane; i++) begin
      for (int lane = 0; lane < LANES; lane++) add_pb(lane, $urandom_range(99) < crc_error_percent);
    end
    for (int lane = 0; lane < LANES; lane++) at_start[lane] = 1'b1;

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk);
    core_ready = 1'b1;
    start_cycle = cycle;
    for (int lane = 0; lane < LANES; lane++) lane_start[lane] += start_cycle;

    limit = cycle + 400 * pbs_per_lane + 5000;
    while ((verdicts < pb_count || landed < accepted_count || slot_frees < accepted_count) && cycle < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (cycle >= limit) begin
      $error("watchdog: %0d of %0d verdicts, %0d of %0d landed", verdicts, pb_count, landed, accepted_count);
      errors++;
    end
    if (beats_checked != 32 * accepted_count || bursts_checked != aw_count || aw_order.size() != 0 || w_beats.size() != 0) begin
      $error("%0d beats and %0d bursts checked for %0d accepted PBs, %0d AW", beats_checked, bursts_checked, accepted_count, aw_count);
      errors++;
    end
    if (write_errors != expected_errors) begin
      $error("%0d write errors, expected %0d", write_errors, expected_errors);
      errors++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      total_stalls        += stall_cycles[lane];
      total_start_blocked += start_blocked_cycles[lane];
    end
    if ((test_name == "throughput" || test_name == "phases") && (total_stalls != 0 || total_start_blocked != 0)) begin
      $error("throughput: %0d stall cycles, %0d cycles with a PB start blocked", total_stalls, total_start_blocked);
      errors++;
    end

    $display("test %s: %0d PBs, %0d accepted, %0d landed, %0d slots freed, %0d bursts, %0d beats checked",
             test_name, pb_count, accepted_count, landed, slot_frees, bursts_checked, beats_checked);
    $display("test %s: %0d B responses, %0d overtaking, %0d write errors; W busy %0d of %0d cycles (%0.1f%%)",
             test_name, b_total, b_reordered, write_errors, w_cycles, last_w - first_w + 1,
             100.0 * w_cycles / real'(last_w - first_w + 1));
    $display("test %s: stall cycles per lane %0d %0d %0d %0d, cycles with three busy slots %0d %0d %0d %0d, blocked starts %0d",
             test_name, stall_cycles[0], stall_cycles[1], stall_cycles[2], stall_cycles[3],
             full_cycles[0], full_cycles[1], full_cycles[2], full_cycles[3], total_start_blocked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
