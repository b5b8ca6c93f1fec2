// ============================================================================
// tb_ingress.sv  Unit testbench for one ingress lane
// ============================================================================

module tb_ingress;
  import rsm_pkg::*;

  localparam real PERIOD = 13.333;
  localparam int  MAX_PB = 256;

  typedef enum int {GOOD, CRC_BAD, EARLY, LATE, DISABLED} kind_t;

  typedef struct {
    logic [31:0] data;
    bit          last;
    logic [13:0] user;
    bit          first;
    bit          enable;
    int          pb;
  } word_t;

  typedef struct {
    int slot;
    int pb;
  } job_t;

  typedef struct {
    longint due;
    bit     accept;
  } response_t;

  typedef struct {
    longint      due;
    logic [31:0] value;
    int          pb;
    int          index;
  } expect_t;

  // ---------------------------------------------------------------- clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(PERIOD / 2.0) clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------- DUT
  logic        lane_enable = 1'b1;
  logic        core_ready = 1'b0;
  logic [31:0] rx_tdata = '0;
  logic        rx_tvalid = 1'b0;
  logic        rx_tready;
  logic        rx_tlast = 1'b0;
  logic [13:0] rx_tuser = '0;
  logic        stg_wen;
  logic [8:0]  stg_waddr;
  logic [31:0] stg_wdata;
  logic        vreq_valid;
  logic        vreq_ready = 1'b0;
  logic [2:0]  vreq_status;
  logic [5:0]  vreq_station;
  logic [15:0] vreq_ssn;
  logic [7:0]  vreq_tag;
  logic        vreq_oldest;
  logic        vreq_boundary;
  logic [8:0]  vreq_offset;
  logic        vrsp_valid = 1'b0;
  logic        vrsp_accept = 1'b0;
  logic        pb_valid;
  logic        pb_ready = 1'b0;
  logic [1:0]  pb_slot;
  logic [5:0]  pb_station;
  logic [15:0] pb_ssn;
  logic        slot_free_valid = 1'b0;
  logic [1:0]  slot_free = '0;
  logic        no_free_slot;
  logic        stg_ren = 1'b0;
  logic [8:0]  stg_raddr = '0;
  logic [31:0] stg_rdata;

  rsm_ingress dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_enable     (lane_enable),
    .core_ready      (core_ready),
    .rx_tdata        (rx_tdata),
    .rx_tvalid       (rx_tvalid),
    .rx_tready       (rx_tready),
    .rx_tlast        (rx_tlast),
    .rx_tuser        (rx_tuser),
    .stg_wen         (stg_wen),
    .stg_waddr       (stg_waddr),
    .stg_wdata       (stg_wdata),
    .vreq_valid      (vreq_valid),
    .vreq_ready      (vreq_ready),
    .vreq_status     (vreq_status),
    .vreq_station    (vreq_station),
    .vreq_ssn        (vreq_ssn),
    .vreq_tag        (vreq_tag),
    .vreq_oldest     (vreq_oldest),
    .vreq_boundary   (vreq_boundary),
    .vreq_offset     (vreq_offset),
    .vrsp_valid      (vrsp_valid),
    .vrsp_accept     (vrsp_accept),
    .pb_valid        (pb_valid),
    .pb_ready        (pb_ready),
    .pb_slot         (pb_slot),
    .pb_station      (pb_station),
    .pb_ssn          (pb_ssn),
    .slot_free_valid (slot_free_valid),
    .slot_free       (slot_free),
    .no_free_slot    (no_free_slot)
  );

  rsm_sram_512x32 u_staging (
    .clk    (clk),
    .w_en   (stg_wen),
    .w_mask (4'hf),
    .w_addr (stg_waddr),
    .w_data (stg_wdata),
    .r_en   (stg_ren),
    .r_addr (stg_raddr),
    .r_data (stg_rdata)
  );

  // ---------------------------------------------------------------- test settings
  string test_name;
  int    gap_percent;
  int    vreq_ready_percent;
  int    latency_min;
  int    latency_max;
  int    accept_percent;
  int    merge_ready_percent;
  longint merge_hold_until;

  int    errors = 0;

  // ---------------------------------------------------------------- expected PBs
  int          pb_count = 0;
  kind_t       pb_kind [MAX_PB];
  logic [2:0]  pb_status [MAX_PB];
  logic [31:0] pb_header [MAX_PB];
  logic [13:0] pb_user [MAX_PB];
  logic [31:0] pb_body [MAX_PB][128];
  int          pb_writes [MAX_PB];
  longint      pb_last_edge [MAX_PB];
  longint      pb_response_edge [MAX_PB];

  word_t       word_queue [$];

  function automatic logic [31:0] crc32_bytes(input logic [7:0] bytes [$]);
    logic [31:0] state = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      state = state ^ {24'd0, bytes[i]};
      repeat (8) state = state[0] ? ((state >> 1) ^ 32'hEDB8_8320) : (state >> 1);
    end
    return ~state;
  endfunction

  task automatic check_crc_reference();
    logic [7:0] text [$];
    string      digits = "123456789";
    for (int i = 0; i < digits.len(); i++) text.push_back(digits[i]);
    if (crc32_bytes(text) !== 32'hCBF4_3926) begin
      $error("bench CRC-32 reference is wrong: %h", crc32_bytes(text));
      errors++;
    end
  endtask

  // Builds one PB and queues its words. The argument is the early tlast word, the number of
  // extra words, or for a CRC error the flipped bit as word * 32 + bit (negative for a random one).
  task automatic add_pb(input kind_t kind, input int argument);
    int          index = pb_count;
    logic [31:0] words [$];
    logic [7:0]  bytes [$];
    logic [31:0] header;
    logic [13:0] user;
    int          length;
    int          flip;
    int          flip_bit;

    header = {5'($urandom), 1'($urandom), 1'($urandom), 9'($urandom), 16'($urandom)};
    user   = 14'($urandom);
    words.push_back(header);
    for (int i = 0; i < 128; i++) begin
      pb_body[index][i] = $urandom;
      words.push_back(pb_body[index][i]);
    end
    foreach (words[w]) begin
      for (int b = 0; b < 4; b++) bytes.push_back(words[w][8*b +: 8]);
    end
    words.push_back(crc32_bytes(bytes));

    if (kind == CRC_BAD) begin
      flip     = (argument < 0) ? $urandom_range(129) : argument / 32;
      flip_bit = (argument < 0) ? $urandom_range(31) : argument % 32;
      words[flip][flip_bit] = ~words[flip][flip_bit];
      if (flip >= 1 && flip <= 128) pb_body[index][flip-1] = words[flip];
      if (flip == 0) header = words[0];
    end

    length = 130;
    if (kind == EARLY) length = argument + 1;
    if (kind == LATE) begin
      length = 130 + argument;
      for (int i = 0; i < argument; i++) words.push_back($urandom);
    end

    for (int w = 0; w < length; w++) begin
      word_queue.push_back('{data: words[w], last: (w == length - 1), user: user, first: (w == 0),
                             enable: (kind != DISABLED), pb: index});
    end

    pb_kind[index]   = kind;
    pb_header[index] = header;
    pb_user[index]   = user;
    case (kind)
      GOOD:     pb_status[index] = VERDICT_ACCEPTED;
      CRC_BAD:  pb_status[index] = VERDICT_CRC_ERROR;
      EARLY:    pb_status[index] = VERDICT_FRAMING_ERROR;
      LATE:     pb_status[index] = VERDICT_FRAMING_ERROR;
      default:  pb_status[index] = VERDICT_LANE_DISABLED;
    endcase
    case (kind)
      DISABLED: pb_writes[index] = 0;
      EARLY:    pb_writes[index] = (argument == 0) ? 0 : argument - 1;
      default:  pb_writes[index] = 128;
    endcase
    pb_count++;
  endtask

  // ---------------------------------------------------------------- stream driver
  bit handshake = 1'b0;

  always @(posedge clk) handshake <= rx_tvalid && rx_tready;

  always @(negedge clk) begin
    word_t next;
    if (handshake) begin
      void'(word_queue.pop_front());
      rx_tvalid <= 1'b0;
    end
    if (!rx_tvalid || handshake) begin
      if (word_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        next = word_queue[0];
        rx_tdata  <= next.data;
        rx_tlast  <= next.last;
        rx_tuser  <= next.user;
        rx_tvalid <= 1'b1;
        if (next.first) lane_enable <= next.enable;
      end
    end
  end

  // ---------------------------------------------------------------- port and tracker model
  int     accepted_words = 0;
  bit     at_start = 1'b1;
  bit     ready_grace = 1'b0;
  int     busy_slots = 0;
  int     stall_cycles = 0;
  int     slot_stall_cycles = 0;
  int     full_cycles = 0;
  int     total_writes = 0;
  int     pending_verdicts = 0;
  int     responses_received = 0;
  bit     vreq_seen = 1'b0;
  logic [2:0]  vreq_status_seen;
  logic [31:0] vreq_fields_seen;
  int     next_verdict = 0;
  int     verdicts_checked = 0;
  int     timing_checked = 0;
  int     late_requests = 0;
  response_t responses [$];
  int     merge_expected [$];

  always @(posedge clk) begin
    word_t  word;
    int     pb;
    bit     accept;
    longint expected_edge;
    if (rst_n) begin
      // Slot accounting: the flag shows the count after the previous edge.
      if (no_free_slot !== (busy_slots == 3)) begin
        $error("no_free_slot %b with %0d busy slots at cycle %0d", no_free_slot, busy_slots, cycle);
        errors++;
      end
      if (no_free_slot) full_cycles++;
      if (at_start && busy_slots == 3 && rx_tready) begin
        $error("tready high for word 0 with no free slot at cycle %0d", cycle);
        errors++;
      end
      if (!core_ready && rx_tready) begin
        $error("tready high before core_ready at cycle %0d", cycle);
        errors++;
      end
      if (ready_grace && rx_tvalid && !rx_tready) begin
        stall_cycles++;
        if (at_start && busy_slots == 3) slot_stall_cycles++;
      end
      ready_grace = core_ready;

      if (stg_wen) total_writes++;

      // Verdict requests: one outstanding, fields stable, registered one edge after the last word.
      if (vreq_valid && !vreq_seen) begin
        pb = next_verdict;
        if (pending_verdicts != 0) begin
          $error("second verdict request while one is outstanding at cycle %0d", cycle);
          errors++;
        end
        // Registered at edge 1 after the last word, or at the edge that takes the previous response.
        expected_edge = pb_last_edge[pb] + 2;
        if (pb > 0 && pb_response_edge[pb-1] + 1 > expected_edge) expected_edge = pb_response_edge[pb-1] + 1;
        timing_checked++;
        if (cycle != expected_edge) begin
          late_requests++;
          $error("PB %0d verdict request seen at edge %0d, expected %0d (last word at %0d)", pb, cycle, expected_edge, pb_last_edge[pb]);
          errors++;
        end
      end
      if (vreq_valid && vreq_seen) begin
        if (vreq_status !== vreq_status_seen || {2'b00, vreq_tag, vreq_station, vreq_ssn} !== vreq_fields_seen) begin
          $error("verdict request changed while valid at cycle %0d", cycle);
          errors++;
        end
      end
      vreq_seen        = vreq_valid && !vreq_ready;
      vreq_status_seen = vreq_status;
      vreq_fields_seen = {2'b00, vreq_tag, vreq_station, vreq_ssn};

      if (rx_tvalid && rx_tready) begin
        word = word_queue[0];
        accepted_words++;
        if (word.first) busy_slots++;
        if (word.last) pb_last_edge[word.pb] = cycle;
        at_start = word.last;
      end

      if (vrsp_valid) begin
        pb_response_edge[responses_received] = cycle;
        pending_verdicts--;
        responses_received++;
        if (!vrsp_accept) busy_slots--;
      end
      if (slot_free_valid) busy_slots--;

      if (vreq_valid && vreq_ready) begin
        pb = next_verdict;
        if (vreq_status !== pb_status[pb] || vreq_ssn !== pb_header[pb][15:0] ||
            vreq_offset !== pb_header[pb][24:16] || vreq_boundary !== pb_header[pb][25] ||
            vreq_oldest !== pb_header[pb][26] || vreq_station !== pb_user[pb][5:0] ||
            vreq_tag !== pb_user[pb][13:6]) begin
          $error("PB %0d verdict request: status %0d ssn %h station %0d tag %h, expected status %0d ssn %h station %0d tag %h",
                 pb, vreq_status, vreq_ssn, vreq_station, vreq_tag,
                 pb_status[pb], pb_header[pb][15:0], pb_user[pb][5:0], pb_user[pb][13:6]);
          errors++;
        end
        accept = (vreq_status == VERDICT_ACCEPTED) && ($urandom_range(99) < accept_percent);
        responses.push_back('{due: cycle + longint'($urandom_range(latency_max, latency_min)), accept: accept});
        if (accept) merge_expected.push_back(pb);
        pending_verdicts++;
        verdicts_checked++;
        next_verdict++;
      end
    end
  end

  always @(negedge clk) begin
    response_t response;
    vreq_ready  <= ($urandom_range(99) < vreq_ready_percent);
    vrsp_valid  <= 1'b0;
    vrsp_accept <= 1'b0;
    if (responses.size() > 0 && responses[0].due <= cycle) begin
      response = responses.pop_front();
      vrsp_valid  <= 1'b1;
      vrsp_accept <= response.accept;
    end
  end

  // ---------------------------------------------------------------- merge model
  job_t    jobs [$];
  expect_t reads [$];
  int      read_word = 0;
  int      merged = 0;
  int      words_compared = 0;
  bit      slot_held [3] = '{0, 0, 0};
  longint  free_due [$];
  int      free_slot_queue [$];

  always @(posedge clk) begin
    int      pb;
    expect_t item;
    if (rst_n) begin
      if (pb_valid && pb_ready) begin
        if (merge_expected.size() == 0) begin
          $error("PB offered to merge without an accepted verdict at cycle %0d", cycle);
          errors++;
        end else begin
          pb = merge_expected.pop_front();
          if (pb_station !== pb_user[pb][5:0] || pb_ssn !== pb_header[pb][15:0]) begin
            $error("PB %0d offered with station %0d ssn %h", pb, pb_station, pb_ssn);
            errors++;
          end
          if (slot_held[pb_slot]) begin
            $error("slot %0d offered twice", pb_slot);
            errors++;
          end
          slot_held[pb_slot] = 1'b1;
          jobs.push_back('{slot: pb_slot, pb: pb});
        end
      end

      if (stg_wen && slot_held[stg_waddr[8:7]]) begin
        $error("write into slot %0d while merge holds it at cycle %0d", stg_waddr[8:7], cycle);
        errors++;
      end

      if (stg_ren) begin
        reads.push_back('{due: cycle + 2, value: pb_body[jobs[0].pb][stg_raddr[6:0]], pb: jobs[0].pb, index: stg_raddr[6:0]});
        if (stg_raddr[6:0] == 7'd127) begin
          free_due.push_back(cycle);
          free_slot_queue.push_back(jobs[0].slot);
          void'(jobs.pop_front());
          merged++;
        end
      end
      if (reads.size() > 0 && reads[0].due == cycle) begin
        item = reads.pop_front();
        words_compared++;
        if (stg_rdata !== item.value) begin
          $error("PB %0d body word %0d read %h, expected %h", item.pb, item.index, stg_rdata, item.value);
          errors++;
        end
      end
      if (slot_free_valid) slot_held[slot_free] = 1'b0;
    end
  end

  always @(negedge clk) begin
    pb_ready <= (cycle >= merge_hold_until) && ($urandom_range(99) < merge_ready_percent);

    slot_free_valid <= 1'b0;
    if (free_due.size() > 0 && free_due[0] < cycle) begin
      void'(free_due.pop_front());
      slot_free_valid <= 1'b1;
      slot_free       <= 2'(free_slot_queue.pop_front());
    end

    stg_ren <= 1'b0;
    if (jobs.size() > 0) begin
      stg_ren   <= 1'b1;
      stg_raddr <= {2'(jobs[0].slot), 7'(read_word)};
      read_word = (read_word + 1) % 128;
    end
  end

  // ---------------------------------------------------------------- test plans
  task automatic plan_basic();
    for (int i = 0; i < 24; i++) add_pb(GOOD, 0);
  endtask

  task automatic plan_errors();
    int early_points [6] = '{0, 1, 2, 64, 127, 128};
    foreach (early_points[i]) begin
      add_pb(GOOD, 0);
      add_pb(EARLY, early_points[i]);
    end
    for (int extra = 1; extra <= 4; extra++) begin
      add_pb(LATE, extra);
      add_pb(CRC_BAD, -1);
    end
    add_pb(CRC_BAD, 129 * 32 + 31);
    add_pb(CRC_BAD, 129 * 32);
    add_pb(CRC_BAD, 31);
    add_pb(CRC_BAD, 128 * 32 + 16);
    for (int i = 0; i < 3; i++) add_pb(DISABLED, 0);
    add_pb(GOOD, 0);
    for (int i = 0; i < 6; i++) add_pb(CRC_BAD, -1);
    add_pb(GOOD, 0);
  endtask

  task automatic plan_short();
    for (int i = 0; i < 30; i++) add_pb(EARLY, $urandom_range(3));
    add_pb(GOOD, 0);
    add_pb(GOOD, 0);
    for (int i = 0; i < 12; i++) add_pb(EARLY, $urandom_range(1));
    add_pb(GOOD, 0);
    add_pb(EARLY, 0);
    add_pb(GOOD, 0);
  endtask

  task automatic plan_random();
    int pick;
    for (int i = 0; i < 60; i++) begin
      pick = $urandom_range(99);
      if (pick < 55)      add_pb(GOOD, 0);
      else if (pick < 65) add_pb(CRC_BAD, -1);
      else if (pick < 78) add_pb(EARLY, $urandom_range(128));
      else if (pick < 90) add_pb(LATE, $urandom_range(1, 5));
      else                add_pb(DISABLED, 0);
    end
  endtask

  // ---------------------------------------------------------------- main
  initial begin
    int expected_writes = 0;
    longint limit;

    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    gap_percent         = 20;
    vreq_ready_percent  = 70;
    latency_min         = 3;
    latency_max         = 6;
    accept_percent      = 100;
    merge_ready_percent = 50;
    merge_hold_until    = 0;

    check_crc_reference();
    case (test_name)
      "basic": plan_basic();
      "errors": begin
        accept_percent = 80;
        plan_errors();
      end
      "stream": begin
        gap_percent         = 0;
        vreq_ready_percent  = 100;
        latency_min         = 4;
        latency_max         = 4;
        merge_ready_percent = 100;
        for (int i = 0; i < 30; i++) add_pb(GOOD, 0);
      end
      "exhaust": begin
        gap_percent         = 0;
        vreq_ready_percent  = 100;
        merge_ready_percent = 100;
        merge_hold_until    = 1200;
        for (int i = 0; i < 12; i++) add_pb(GOOD, 0);
      end
      "short": begin
        merge_hold_until   = 1200;
        gap_percent        = 0;
        vreq_ready_percent = 60;
        latency_min        = 6;
        latency_max        = 12;
        plan_short();
      end
      "random": begin
        gap_percent         = 15;
        accept_percent      = 70;
        merge_ready_percent = 30;
        latency_min         = 2;
        latency_max         = 9;
        plan_random();
      end
      default: begin
        $error("unknown test %s", test_name);
        errors++;
      end
    endcase
    for (int i = 0; i < pb_count; i++) expected_writes += pb_writes[i];

    // Reset, then hold core_ready low with traffic waiting.
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk);
    core_ready = 1'b1;

    limit = cycle + 200 * pb_count + 4000;
    while ((verdicts_checked < pb_count || jobs.size() > 0 || merge_expected.size() > 0 ||
            free_due.size() > 0 || responses.size() > 0) && cycle < limit) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);

    if (cycle >= limit) begin
      $error("watchdog: %0d of %0d verdicts after %0d cycles", verdicts_checked, pb_count, cycle);
      errors++;
    end
    if (total_writes != expected_writes) begin
      $error("%0d staging writes, expected %0d", total_writes, expected_writes);
      errors++;
    end
    if (busy_slots != 0 || no_free_slot) begin
      $error("%0d slots still busy at the end", busy_slots);
      errors++;
    end
    if (test_name == "stream" && (stall_cycles != 0 || timing_checked != pb_count)) begin
      $error("stream: %0d stall cycles, %0d of %0d requests timed", stall_cycles, timing_checked, pb_count);
      errors++;
    end
    if (test_name == "short" && (stall_cycles == slot_stall_cycles || slot_stall_cycles == 0)) begin
      $error("short: %0d stall cycles, %0d of them with no free slot", stall_cycles, slot_stall_cycles);
      errors++;
    end
    if (test_name == "exhaust" && (full_cycles == 0 || slot_stall_cycles == 0 || stall_cycles != slot_stall_cycles)) begin
      $error("exhaust: %0d full cycles, %0d slot stalls of %0d stalls", full_cycles, slot_stall_cycles, stall_cycles);
      errors++;
    end

    $display("test %s: %0d PBs, %0d words, %0d verdicts, %0d merged, %0d words compared, %0d writes",
             test_name, pb_count, accepted_words, verdicts_checked, merged, words_compared, total_writes);
    $display("test %s: %0d stall cycles (%0d with no free slot), %0d full cycles, %0d requests timed, %0d late",
             test_name, stall_cycles, slot_stall_cycles, full_cycles, timing_checked, late_requests);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
