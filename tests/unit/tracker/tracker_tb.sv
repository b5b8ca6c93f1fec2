// ============================================================================
// tracker_tb.sv  Self-checking unit testbench of rsm_tracker and rsm_aging
// ============================================================================

`timescale 1ns/1ps

module tracker_tb;

  import rsm_pkg::*;

  parameter int STATIONS = 64;

  localparam real HALF  = 6.6665;
  localparam int  LANES = 4;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   init_done;
  logic [11:0]            age_limit = 12'd500;
  logic [11:0]            age_now = 12'd0;
  logic [3:0]             vreq_valid = '0;
  logic [3:0]             vreq_ready;
  logic [3:0][2:0]        vreq_status = '0;
  logic [3:0][5:0]        vreq_station = '0;
  logic [3:0][15:0]       vreq_ssn = '0;
  logic [3:0][7:0]        vreq_tag = '0;
  logic [3:0]             vreq_oldest = '0;
  logic [3:0]             vreq_boundary = '0;
  logic [3:0][8:0]        vreq_offset = '0;
  logic [3:0]             vrsp_valid;
  logic [3:0]             vrsp_accept;
  logic [63:0]            sack_data;
  logic                   sack_valid;
  logic                   sack_ready = 1'b1;
  logic                   sack_wen;
  logic [7:0]             sack_waddr;
  logic [31:0]            sack_wdata;
  logic                   sack_ren;
  logic [7:0]             sack_raddr;
  logic [31:0]            sack_rdata;
  logic [1:0]             desc_wen;
  logic [3:0]             desc_wmask;
  logic [8:0]             desc_waddr;
  logic [31:0]            desc_wdata;
  logic                   desc_ann_valid;
  logic                   desc_ann_select;
  logic [8:0]             desc_ann_word;
  logic                   land_valid = 1'b0;
  logic [5:0]             land_station = '0;
  logic [15:0]            land_ssn = '0;
  logic                   row_probe = 1'b0;
  logic [5:0]             row_station = '0;
  logic [31:0]            row_landed;
  logic                   row_busy;
  logic                   adv_valid = 1'b0;
  logic                   adv_ready;
  logic [5:0]             adv_station = '0;
  logic                   age_valid;
  logic                   age_ready;
  logic [5:0]             age_station;
  logic                   wev_valid;
  logic                   wev_ready = 1'b1;
  logic                   wev_kind;
  logic [5:0]             wev_station;
  logic [15:0]            wev_head;
  logic                   busy_valid = 1'b0;
  logic [5:0]             busy_station = '0;
  logic [STATIONS-1:0]    claimed;
  logic [1:0]             queue_valid = '0;
  logic [1:0][5:0]        queue_station = '0;
  logic                   queue_pop = 1'b0;
  logic [STATIONS-1:0]    stalled = '0;
  logic                   verdict_event;
  logic [2:0]             verdict_code;
  logic                   landed_event;
  logic                   discard_event;
  logic [5:0]             discard_station;
  logic                   discard_data_event;

  assign claimed = busy_valid ? STATIONS'(1) << busy_station : '0;

  // age requests come from the bench or from the aging scanner
  logic                   bench_age_valid = 1'b0;
  logic [5:0]             bench_age_station = '0;
  logic                   use_scanner = 1'b0;
  logic                   scan_enable = 1'b0;
  logic [15:0]            age_tick = 16'd3;
  logic                   scan_valid;
  logic [5:0]             scan_station;
  logic [11:0]            scan_now;
  logic [11:0]            bench_age_now = 12'd0;

  assign age_valid   = use_scanner ? scan_valid : bench_age_valid;
  assign age_station = use_scanner ? scan_station : bench_age_station;
  assign age_now     = use_scanner ? scan_now : bench_age_now;

  always #(HALF) clk = ~clk;

  rsm_tracker #(
    .STATIONS (STATIONS)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .init_done          (init_done),
    .age_limit          (age_limit),
    .age_now            (age_now),
    .vreq_valid         (vreq_valid),
    .vreq_ready         (vreq_ready),
    .vreq_status        (vreq_status),
    .vreq_station       (vreq_station),
    .vreq_ssn           (vreq_ssn),
    .vreq_tag           (vreq_tag),
    .vreq_oldest        (vreq_oldest),
    .vreq_boundary      (vreq_boundary),
    .vreq_offset        (vreq_offset),
    .vrsp_valid         (vrsp_valid),
    .vrsp_accept        (vrsp_accept),
    .sack_data          (sack_data),
    .sack_valid         (sack_valid),
    .sack_ready         (sack_ready),
    .sack_wen           (sack_wen),
    .sack_waddr         (sack_waddr),
    .sack_wdata         (sack_wdata),
    .sack_ren           (sack_ren),
    .sack_raddr         (sack_raddr),
    .sack_rdata         (sack_rdata),
    .desc_wen           (desc_wen),
    .desc_wmask         (desc_wmask),
    .desc_waddr         (desc_waddr),
    .desc_wdata         (desc_wdata),
    .desc_ann_valid     (desc_ann_valid),
    .desc_ann_select    (desc_ann_select),
    .desc_ann_word      (desc_ann_word),
    .land_valid         (land_valid),
    .land_station       (land_station),
    .land_ssn           (land_ssn),
    .row_probe          (row_probe),
    .row_station        (row_station),
    .row_landed         (row_landed),
    .row_busy           (row_busy),
    .adv_valid          (adv_valid),
    .adv_ready          (adv_ready),
    .adv_station        (adv_station),
    .age_valid          (age_valid),
    .age_ready          (age_ready),
    .age_station        (age_station),
    .wev_valid          (wev_valid),
    .wev_ready          (wev_ready),
    .wev_kind           (wev_kind),
    .wev_station        (wev_station),
    .wev_head           (wev_head),
    .busy_valid         (busy_valid),
    .busy_station       (busy_station),
    .claimed            (claimed),
    .queue_valid        (queue_valid),
    .queue_station      (queue_station),
    .queue_pop          (queue_pop),
    .stalled            (stalled),
    .verdict_event      (verdict_event),
    .verdict_code       (verdict_code),
    .landed_event       (landed_event),
    .discard_event      (discard_event),
    .discard_station    (discard_station),
    .discard_data_event (discard_data_event)
  );

  rsm_sram_256x32 u_sack (
    .clk    (clk),
    .w_en   (sack_wen),
    .w_mask (4'hf),
    .w_addr (sack_waddr),
    .w_data (sack_wdata),
    .r_en   (sack_ren),
    .r_addr (sack_raddr),
    .r_data (sack_rdata)
  );

  rsm_aging #(
    .STATIONS (STATIONS)
  ) u_aging (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (scan_enable),
    .age_tick    (age_tick),
    .age_now     (scan_now),
    .age_valid   (scan_valid),
    .age_ready   (age_ready & use_scanner),
    .age_station (scan_station)
  );

  // ==========================================================================
  // Reference model
  // ==========================================================================

  bit          model_active [STATIONS];
  logic [15:0] model_head   [STATIONS];
  logic [11:0] model_stamp  [STATIONS];
  logic [31:0] model_bitmap [STATIONS];
  logic [31:0] model_landed [STATIONS];
  int          accept_cycle [STATIONS][32];

  logic [63:0] expected_sack [$];
  int          expected_sack_start [$];
  bit          expected_vrsp [LANES][$];
  logic [22:0] expected_event [$];
  logic [5:0]  expected_discard [$];
  logic [46:0] expected_desc [$];
  int          expected_verdicts;
  int          expected_discards;
  int          expected_data_discards;
  int          expected_landings;

  int cycle;
  int seed;
  int errors;
  int sack_count;
  int event_count;
  int desc_count;
  int verdict_events;
  int discard_events;
  int data_discard_events;
  int landing_events;
  int worst_latency;
  int lane_start [LANES];
  bit lane_busy [LANES];

  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, what);
  endfunction

  function automatic void model_reset();
    for (int s = 0; s < STATIONS; s++) begin
      model_active[s] = 1'b0;
      model_head[s]   = '0;
      model_stamp[s]  = '0;
      model_bitmap[s] = '0;
      model_landed[s] = '0;
    end
    expected_sack.delete();
    expected_sack_start.delete();
    expected_event.delete();
    expected_discard.delete();
    expected_desc.delete();
    for (int l = 0; l < LANES; l++) begin
      expected_vrsp[l].delete();
    end
  endfunction

  function automatic void model_verdict(int lane, int start);
    logic [2:0]  code;
    logic [5:0]  station;
    logic [15:0] ssn;
    logic [15:0] offset;
    logic [4:0]  slot;
    bit          valid_station;
    bit          accepted;
    bit          active_after;
    logic [15:0] head_after;

    station       = vreq_station[lane];
    ssn           = vreq_ssn[lane];
    slot          = ssn[4:0];
    valid_station = (int'(station) < STATIONS);
    accepted      = 1'b0;

    if (vreq_status[lane] != VERDICT_ACCEPTED) begin
      code = vreq_status[lane];
    end else if (!valid_station) begin
      code = VERDICT_BAD_STATION;
    end else if (!model_active[station]) begin
      if (vreq_oldest[lane]) begin
        code = VERDICT_ACCEPTED;
        accepted = 1'b1;
        model_active[station] = 1'b1;
        model_head[station]   = ssn;
        model_stamp[station]  = age_now;
        model_bitmap[station] = 32'd1 << slot;
        expected_event.push_back({WINDOW_OPENED, station, ssn});
      end else begin
        code = VERDICT_NO_WINDOW;
      end
    end else begin
      offset = ssn - model_head[station];
      if (offset < 16'd32) begin
        if (model_bitmap[station][slot]) begin
          code = VERDICT_DUPLICATE;
        end else begin
          code = VERDICT_ACCEPTED;
          accepted = 1'b1;
          if (model_bitmap[station] == 32'd0) begin
            model_stamp[station] = age_now;
          end
          model_bitmap[station][slot] = 1'b1;
        end
      end else if (offset[15]) begin
        code = VERDICT_DUPLICATE;
      end else begin
        code = VERDICT_AHEAD;
      end
    end

    if (accepted) begin
      accept_cycle[station][slot] = cycle;
      expected_desc.push_back({station[5], station[4:0], slot[4:1], slot[0], 6'd0,
                               vreq_boundary[lane], vreq_offset[lane], 20'd0});
    end

    active_after = valid_station && model_active[station];
    head_after   = active_after ? model_head[station] : 16'd0;
    expected_sack.push_back({12'd0, active_after, code, vreq_tag[lane], 2'(lane), station, head_after, ssn});
    expected_sack_start.push_back(start);
    expected_vrsp[lane].push_back(accepted);
    expected_verdicts++;
  endfunction

  function automatic void model_advance(int station);
    logic [4:0] head_slot;
    head_slot = model_head[station][4:0];
    if (!model_active[station] || !model_bitmap[station][head_slot] || !model_landed[station][head_slot]) begin
      fail($sformatf("bench advanced station %0d without a landed head: active %0b head %0d bitmap %h landed %h", station, model_active[station], model_head[station], model_bitmap[station], model_landed[station]));
    end
    model_bitmap[station][head_slot] = 1'b0;
    model_landed[station][head_slot] = 1'b0;
    model_head[station]  = model_head[station] + 16'd1;
    model_stamp[station] = age_now;
  endfunction

  function automatic void model_age(int station, bit blocked);
    logic [11:0] age;
    logic [4:0]  head_slot;
    int          highest;
    bit          hole;
    age       = age_now - model_stamp[station];
    head_slot = model_head[station][4:0];
    if (!model_active[station] || age <= age_limit || blocked) begin
      return;
    end
    if (model_bitmap[station] == 32'd0) begin
      model_active[station] = 1'b0;
      expected_discards++;
      expected_discard.push_back(6'(station));
      return;
    end
    if ((model_bitmap[station] & ~model_landed[station]) != 32'd0) begin
      return;
    end
    highest = 0;
    for (int offset = 0; offset < 32; offset++) begin
      if (model_bitmap[station][(int'(head_slot) + offset) % 32]) begin
        highest = offset;
      end
    end
    hole = 1'b0;
    for (int offset = 0; offset < highest; offset++) begin
      if (!model_bitmap[station][(int'(head_slot) + offset) % 32]) begin
        hole = 1'b1;
      end
    end
    if (model_landed[station][head_slot] && !(stalled[station] && hole)) begin
      return;
    end
    model_head[station]   = model_head[station] + 16'(highest) + 16'd1;
    model_bitmap[station] = '0;
    model_landed[station] = '0;
    model_stamp[station]  = age_now;
    expected_discards++;
    expected_data_discards++;
    expected_discard.push_back(6'(station));
    expected_event.push_back({WINDOW_DISCARDED, 6'(station), model_head[station]});
  endfunction

  // ==========================================================================
  // Monitor, sampled just ahead of every rising edge
  // ==========================================================================

  int          latency_bound = 0;
  bit          age_blocked = 1'b0;
  bit          desc_pending;
  logic [46:0] desc_announced;

  task automatic sample();
    logic [63:0] expected;
    int          start;
    int          latency;
    bit          blocked;

    // requests granted at this edge
    for (int l = 0; l < LANES; l++) begin
      if (vreq_valid[l] && vreq_ready[l]) begin
        model_verdict(l, lane_start[l]);
      end
    end
    if (adv_valid && adv_ready) begin
      model_advance(adv_station);
    end
    if (land_valid) begin
      if (model_landed[land_station][land_ssn[4:0]]) begin
        fail("bench landed a PB twice");
      end
      model_landed[land_station][land_ssn[4:0]] = 1'b1;
      expected_landings++;
    end
    if (age_valid && age_ready) begin
      blocked = (busy_valid && busy_station == age_station) || (adv_valid && adv_station == age_station)
              || age_blocked;
      model_age(age_station, blocked);
    end

    // SACK records
    if (sack_valid && sack_ready) begin
      if (expected_sack.size() == 0) begin
        fail("unexpected SACK record");
      end else begin
        expected = expected_sack.pop_front();
        start    = expected_sack_start.pop_front();
        if (sack_data !== expected) begin
          fail($sformatf("SACK record %h, expected %h", sack_data, expected));
        end
        // The request rose after edge start, so the last word was accepted at
        // edge start - 1, and this record is sampled at edge cycle + 1.
        latency = cycle + 1 - (start - 1);
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (latency_bound != 0 && latency > latency_bound) begin
          fail($sformatf("SACK record sampled %0d edges after the last word, bound %0d",
                         latency, latency_bound));
        end
      end
      sack_count++;
    end

    // lane responses
    for (int l = 0; l < LANES; l++) begin
      if (vrsp_valid[l]) begin
        if (expected_vrsp[l].size() == 0) begin
          fail($sformatf("unexpected response on lane %0d", l));
        end else if (vrsp_accept[l] !== expected_vrsp[l].pop_front()) begin
          fail($sformatf("lane %0d response accept %0b", l, vrsp_accept[l]));
        end
        lane_busy[l] = 1'b0;
      end else if (vrsp_accept[l]) begin
        fail("accept without a response");
      end
    end

    // window events
    if (wev_valid && wev_ready) begin
      if (expected_event.size() == 0) begin
        fail("unexpected window event");
      end else if ({wev_kind, wev_station, wev_head} !== expected_event.pop_front()) begin
        fail($sformatf("window event %0d station %0d head %0d", wev_kind, wev_station, wev_head));
      end
      event_count++;
    end

    // descriptor writes follow their announcement by one cycle
    if (desc_pending) begin
      if (desc_wen !== (desc_announced[46] ? 2'b10 : 2'b01)
          || desc_waddr !== desc_announced[45:37]
          || desc_wmask !== (desc_announced[36] ? 4'b1100 : 4'b0011)
          || desc_wdata[15:0] !== desc_announced[35:20]
          || desc_wdata[31:16] !== desc_announced[35:20]) begin
        fail($sformatf("descriptor write en %b addr %0d mask %b data %h", desc_wen, desc_waddr,
                       desc_wmask, desc_wdata));
      end
      desc_count++;
    end else if (desc_wen != 2'b00) begin
      fail("descriptor write without announcement");
    end
    desc_pending = desc_ann_valid;
    if (desc_ann_valid) begin
      if (expected_desc.size() == 0) begin
        fail("unexpected descriptor announcement");
      end else begin
        desc_announced = expected_desc.pop_front();
        if (desc_ann_select !== desc_announced[46] || desc_ann_word !== desc_announced[45:37]) begin
          fail("descriptor announcement address");
        end
      end
    end

    // event pulses
    if (verdict_event) begin
      verdict_events++;
    end
    if (discard_event) begin
      discard_events++;
      if (expected_discard.size() == 0) begin
        fail($sformatf("unexpected discard of station %0d", discard_station));
      end else if (discard_station !== expected_discard.pop_front()) begin
        fail($sformatf("discard of station %0d out of turn", discard_station));
      end
    end
    if (discard_data_event) begin
      data_discard_events++;
      if (!discard_event) begin
        fail("data discard without discard");
      end
    end
    if (landed_event) begin
      landing_events++;
    end
  endtask

  // ==========================================================================
  // Landed row port
  // ==========================================================================

  // With port_random set, the bench asks for a random row in every cycle and
  // probes in about one cycle of three, never in two cycles running. The
  // tracker must take the port exactly when it announced so and no probe was
  // made, and a row that it leaves to the bench must equal the array in the
  // cycle the row was asked for.
  bit          port_random = 1'b1;
  bit          port_asked = 1'b0;
  bit          port_probed;
  bit          port_taken;
  logic [5:0]  port_station;
  logic [31:0] port_expected;
  int          port_reads;
  int          port_refused;
  int          port_probes;
  int          early_reads;
  int          early_lands;
  int          early_clears;
  int          late_reads;

  task automatic port_ask();
    port_asked    = 1'b1;
    port_probed   = row_probe;
    port_station  = row_station;
    port_expected = dut.landed_bits[row_station];
    port_taken    = dut.row_early | dut.p2_row;
    if (port_taken != (row_busy && !row_probe)) begin
      fail($sformatf("tracker took the port %0b, announced %0b, probe %0b", port_taken, row_busy,
                     row_probe));
    end
    if (dut.row_early) begin
      early_reads++;
      if (dut.early_land) begin
        early_lands++;
      end
      if (dut.early_clear) begin
        early_clears++;
      end
    end
    if (dut.p2_row) begin
      late_reads++;
    end
  endtask

  task automatic port_check();
    if (port_asked && rst_n) begin
      port_reads++;
      if (port_probed) begin
        port_probes++;
      end
      if (port_taken) begin
        port_refused++;
      end else if (row_landed !== port_expected) begin
        fail($sformatf("row of station %0d is %h, the array held %h", port_station, row_landed,
                       port_expected));
      end
    end
    port_asked = 1'b0;
    if (port_random) begin
      row_probe   = !row_probe && (($urandom % 3) == 0);
      row_station = 6'($urandom % STATIONS);
    end
  endtask

  // ==========================================================================
  // Cycle tasks
  // ==========================================================================

  // Inputs change just after an edge and are sampled just ahead of the next.
  task automatic step();
    #(HALF - 0.5);
    sample();
    port_ask();
    @(posedge clk);
    #0.5;
    cycle++;
    port_check();
    release_granted();
  endtask

  task automatic steps(int count);
    for (int i = 0; i < count; i++) begin
      step();
    end
  endtask

  task automatic raise(int lane, int station, int ssn, bit oldest, logic [2:0] status = VERDICT_ACCEPTED,
                       int tag = 0);
    vreq_valid[lane]    = 1'b1;
    vreq_station[lane]  = 6'(station);
    vreq_ssn[lane]      = 16'(ssn);
    vreq_oldest[lane]   = oldest;
    vreq_status[lane]   = status;
    vreq_tag[lane]      = (tag == 0) ? 8'($urandom) : 8'(tag);
    vreq_boundary[lane] = 1'($urandom);
    vreq_offset[lane]   = 9'($urandom);
    lane_start[lane]    = cycle;
    lane_busy[lane]     = 1'b1;
  endtask

  // Drop each lane's request once granted and wait for all responses.
  task automatic settle();
    int guard;
    guard = 0;
    while ((lane_busy[0] || lane_busy[1] || lane_busy[2] || lane_busy[3]
            || expected_sack.size() != 0 || expected_event.size() != 0 || desc_pending
            || adv_valid || bench_age_valid) && guard < 400) begin
      step();
      release_granted();
      guard++;
    end
    steps(6);
    if (guard >= 400) begin
      fail("requests not answered");
    end
  endtask

  task automatic release_granted();
    for (int l = 0; l < LANES; l++) begin
      if (vreq_valid[l] && last_ready[l]) begin
        vreq_valid[l] = 1'b0;
      end
    end
    if (adv_valid && last_adv_ready) begin
      adv_valid = 1'b0;
    end
    if (bench_age_valid && last_age_ready) begin
      bench_age_valid = 1'b0;
    end
  endtask

  logic [3:0] last_ready;
  logic       last_adv_ready;
  logic       last_age_ready;
  logic       last_scan_ready;
  logic [5:0] last_scan_station;

  // Capture ready at the sampling point so that release_granted knows the grants.
  always @(posedge clk) begin
    last_ready     <= vreq_ready & vreq_valid;
    last_adv_ready <= adv_ready & adv_valid;
    last_age_ready <= age_ready & bench_age_valid;
    last_scan_ready <= age_ready & scan_valid & use_scanner;
    last_scan_station <= scan_station;
  end

  task automatic verdict(int lane, int station, int ssn, bit oldest, logic [2:0] status = VERDICT_ACCEPTED);
    raise(lane, station, ssn, oldest, status);
    settle();
  endtask

  task automatic advance(int station);
    busy_valid   = 1'b1;
    busy_station = 6'(station);
    adv_valid    = 1'b1;
    adv_station  = 6'(station);
    settle();
    busy_valid = 1'b0;
    step();
  endtask

  task automatic age(int station);
    bench_age_valid   = 1'b1;
    bench_age_station = 6'(station);
    settle();
  endtask

  task automatic land(int station, int ssn);
    land_valid   = 1'b1;
    land_station = 6'(station);
    land_ssn     = 16'(ssn);
    step();
    land_valid = 1'b0;
  endtask

  task automatic expect_record(int station, bit active, int head, logic [31:0] bitmap);
    if (model_active[station] != active || (active && model_head[station] != 16'(head))
        || (active && model_bitmap[station] != bitmap)) begin
      fail($sformatf("station %0d model active %0b head %0d bitmap %h, test expects %0b %0d %h",
                     station, model_active[station], model_head[station], model_bitmap[station],
                     active, head, bitmap));
    end
  endtask

  // Every row is read through the port, once the tracker leaves it free.
  task automatic check_landed();
    bit saved;
    int tries;
    saved       = port_random;
    port_random = 1'b0;
    row_probe   = 1'b0;
    for (int s = 0; s < STATIONS; s++) begin
      row_station = 6'(s);
      tries = 0;
      while (row_busy && tries < 8) begin
        step();
        tries++;
      end
      step();
      if (port_taken) begin
        fail($sformatf("row of station %0d never free", s));
      end else if (row_landed !== model_landed[s]) begin
        fail($sformatf("landed bits of station %0d are %h, expected %h", s, row_landed, model_landed[s]));
      end
    end
    port_random = saved;
  endtask

  // ==========================================================================
  // Directed tests
  // ==========================================================================

  task automatic reset_dut();
    rst_n = 1'b0;
    desc_pending = 1'b0;
    expected_verdicts = 0;
    expected_discards = 0;
    expected_data_discards = 0;
    expected_landings = 0;
    verdict_events = 0;
    discard_events = 0;
    data_discard_events = 0;
    landing_events = 0;
    vreq_valid = '0;
    adv_valid = 1'b0;
    bench_age_valid = 1'b0;
    land_valid = 1'b0;
    busy_valid = 1'b0;
    stalled = '0;
    sack_ready = 1'b1;
    wev_ready = 1'b1;
    use_scanner = 1'b0;
    scan_enable = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_busy[l] = 1'b0;
    end
    model_reset();
    steps(4);
    rst_n = 1'b1;
  endtask

  task automatic test_init();
    int wait_cycles;
    wait_cycles = 0;
    raise(0, 1, 7, 1'b1);
    while (!init_done && wait_cycles < 4 * STATIONS) begin
      if (vreq_ready != 4'd0) begin
        fail("request accepted before initialisation");
      end
      step();
      wait_cycles++;
    end
    if (!init_done) begin
      fail("initialisation did not finish");
    end
    if (wait_cycles > 2 * STATIONS + 3) begin
      fail($sformatf("initialisation took %0d cycles", wait_cycles));
    end
    settle();
    expect_record(1, 1'b1, 7, 32'h80);
  endtask

  // A PB with a CRC error opens nothing, and neither does one without OPF.
  task automatic test_window_open();
    verdict(0, 2, 100, 1'b1, VERDICT_CRC_ERROR);
    verdict(1, 2, 101, 1'b0);
    expect_record(2, 1'b0, 0, 0);
    verdict(2, 2, 100, 1'b1);
    expect_record(2, 1'b1, 100, 32'h10);
    verdict(3, 2, 101, 1'b0);
    verdict(0, 2, 100, 1'b0);
    verdict(1, 2, 132, 1'b0);
    verdict(1, 2, 131, 1'b0);
    verdict(2, 2, 99, 1'b0);
    verdict(3, 2, 100, 1'b0, VERDICT_FRAMING_ERROR);
    verdict(3, 2, 100, 1'b0, VERDICT_LANE_DISABLED);
    expect_record(2, 1'b1, 100, 32'h0000_0038);

    // window across the SSN wrap
    verdict(0, 3, 65530, 1'b1);
    verdict(0, 3, 3, 1'b0);
    verdict(0, 3, 65529, 1'b0);
    verdict(0, 3, 26, 1'b0);
    expect_record(3, 1'b1, 65530, 32'h0400_0008);
  endtask

  task automatic test_latency();
    latency_bound = 6;
    verdict(1, 4, 500, 1'b1);
    verdict(2, 4, 501, 1'b0);
    verdict(3, 5, 20, 1'b0);
    latency_bound = 0;
  endtask

  // Four last words on one edge, then the same behind an advance that won the
  // read port one edge earlier.
  task automatic test_contention();
    for (int s = 8; s < 12; s++) begin
      verdict(0, s, 1000 + s, 1'b1);
    end
    latency_bound = 12;
    worst_latency = 0;
    for (int l = 0; l < LANES; l++) begin
      raise(l, 8 + l, 1001 + 8 + l, 1'b0);
    end
    settle();
    if (worst_latency != 12) begin
      fail($sformatf("four verdicts on one edge took %0d edges, schedule gives 12", worst_latency));
    end

    land(8, 1008);
    busy_valid   = 1'b1;
    busy_station = 6'd8;
    adv_valid    = 1'b1;
    adv_station  = 6'd8;
    step();
    latency_bound = 13;
    worst_latency = 0;
    for (int l = 0; l < LANES; l++) begin
      raise(l, 8 + l, 1002 + 8 + l, 1'b0);
    end
    settle();
    busy_valid = 1'b0;
    if (worst_latency != 13) begin
      fail($sformatf("four verdicts behind an advance took %0d edges, bound 13", worst_latency));
    end
    latency_bound = 0;
    expect_record(8, 1'b1, 1009, 32'h0006_0000);
  endtask

  // Four lanes, an advance and an aging request on one station on consecutive
  // cycles: every request reads the record its predecessors wrote.
  task automatic test_same_station();
    verdict(0, 12, 40, 1'b1);
    land(12, 40);
    age_limit = 12'd0;
    bench_age_now = 12'd20;
    step();
    raise(0, 12, 41, 1'b0);
    step();
    raise(1, 12, 42, 1'b0);
    step();
    raise(2, 12, 41, 1'b0);
    busy_valid   = 1'b1;
    busy_station = 6'd12;
    adv_valid    = 1'b1;
    adv_station  = 6'd12;
    step();
    raise(3, 12, 43, 1'b0);
    step();
    busy_valid = 1'b0;
    bench_age_valid   = 1'b1;
    bench_age_station = 6'd12;
    settle();
    age_limit = 12'd500;
    expect_record(12, 1'b1, 41, 32'h0000_0e00);
    check_landed();

    // back to back on two stations, so that forwarding skips one request
    verdict(0, 13, 0, 1'b1);
    raise(0, 13, 1, 1'b0);
    raise(1, 14, 0, 1'b1);
    raise(2, 13, 2, 1'b0);
    raise(3, 14, 1, 1'b0);
    step();
    settle();
    expect_record(13, 1'b1, 0, 32'h7);
    expect_record(14, 1'b1, 0, 32'h3);
  endtask

  // Two accepting verdicts on one station, granted two to six edges apart,
  // with and without a request for another station between them.
  task automatic test_distance();
    for (int distance = 2; distance <= 6; distance++) begin
      for (int between = 0; between < 2; between++) begin
        verdict(0, 15, 64 * distance + 32 * between, 1'b1);
        age_limit = 12'd0;
        bench_age_now = bench_age_now + 12'd1;
        raise(0, 15, 64 * distance + 32 * between + 1, 1'b0);
        for (int i = 1; i < distance; i++) begin
          step();
          if (between == 1 && i == 1 && distance >= 4) begin
            raise(1, 16, 3, 1'b0);
          end
        end
        raise(2, 15, 64 * distance + 32 * between + 2, 1'b0);
        settle();
        expect_record(15, 1'b1, 64 * distance + 32 * between, 32'h7);
        bench_age_valid   = 1'b1;
        bench_age_station = 6'd15;
        settle();
        expect_record(15, 1'b1, 64 * distance + 32 * between, 32'h7);
        land(15, 2);
        land(15, 1);
        land(15, 0);
        advance(15);
        advance(15);
        advance(15);
        bench_age_now = bench_age_now + 12'd1;
        bench_age_valid   = 1'b1;
        bench_age_station = 6'd15;
        settle();
        expect_record(15, 1'b0, 0, 0);
        age_limit = 12'd500;
      end
    end
  endtask

  task automatic test_advance();
    verdict(0, 20, 300, 1'b1);
    verdict(0, 20, 301, 1'b0);
    verdict(0, 20, 303, 1'b0);
    land(20, 301);
    land(20, 300);
    check_landed();
    bench_age_now = 12'd40;
    advance(20);
    expect_record(20, 1'b1, 301, 32'h0000_a000);
    check_landed();
    advance(20);
    expect_record(20, 1'b1, 302, 32'h0000_8000);
    check_landed();
    // the window slides: 333 is now inside, 334 is ahead
    verdict(1, 20, 333, 1'b0);
    verdict(1, 20, 334, 1'b0);
    expect_record(20, 1'b1, 302, 32'h0000_a000);
  endtask

  task automatic test_aging();
    age_limit = 12'd10;

    // empty window closes after the limit, not before
    bench_age_now = 12'd100;
    verdict(0, 30, 10, 1'b1);
    land(30, 10);
    advance(30);
    bench_age_now = 12'd110;
    age(30);
    expect_record(30, 1'b1, 11, 0);
    bench_age_now = 12'd111;
    age(30);
    expect_record(30, 1'b0, 0, 0);

    // a hole at the head: discard moves past the highest accepted PB
    bench_age_now = 12'd200;
    verdict(0, 31, 500, 1'b1);
    verdict(1, 31, 502, 1'b0);
    verdict(2, 31, 530, 1'b0);
    land(31, 500);
    land(31, 502);
    advance(31);
    bench_age_now = 12'd300;
    age(31);
    expect_record(31, 1'b1, 501, 32'h0044_0000);
    land(31, 530);
    age(31);
    expect_record(31, 1'b1, 531, 0);
    check_landed();
    // a late copy of the hole is behind the head
    verdict(3, 31, 501, 1'b1);
    expect_record(31, 1'b1, 531, 0);

    // accepting into an empty window restarts the stamp, so the hole at 531
    // is not yet old enough
    bench_age_now = 12'd400;
    verdict(0, 31, 532, 1'b0);
    land(31, 532);
    bench_age_now = 12'd405;
    age(31);
    expect_record(31, 1'b1, 531, 32'h0010_0000);

    // A landed head is kept unless release reports the frame incomplete and
    // the window has a hole: PB 11 is missing, then PB 12 lands above it.
    bench_age_now = 12'd500;
    verdict(0, 32, 10, 1'b1);
    land(32, 10);
    bench_age_now = 12'd520;
    age(32);
    expect_record(32, 1'b1, 10, 32'h400);
    stalled[32] = 1'b1;
    age(32);
    expect_record(32, 1'b1, 10, 32'h400);
    verdict(1, 32, 12, 1'b0);
    land(32, 12);
    age(32);
    expect_record(32, 1'b1, 13, 0);
    check_landed();
    stalled[32] = 1'b0;

    // A stale stalled mark: set while PB 11 was missing, after which PB 11
    // lands and completes the frame while release is held. No hole, no discard.
    bench_age_now = 12'd500;
    verdict(0, 39, 10, 1'b1);
    land(39, 10);
    stalled[39] = 1'b1;
    verdict(2, 39, 11, 1'b0);
    land(39, 11);
    bench_age_now = 12'd520;
    age(39);
    expect_record(39, 1'b1, 10, 32'h0c00);
    check_landed();
    stalled[39] = 1'b0;

    // the same pair across slot 31: no hole in 62..64, a hole at 63..64
    for (int station = 24; station < 26; station++) begin
      bench_age_now = 12'd500;
      verdict(0, station, 62, 1'b1);
      land(station, 62);
      stalled[station] = 1'b1;
      if (station == 24) begin
        verdict(1, station, 63, 1'b0);
        land(station, 63);
      end
      verdict(2, station, 64 + (station - 24), 1'b0);
      land(station, 64 + (station - 24));
      bench_age_now = 12'd520;
      age(station);
      stalled[station] = 1'b0;
    end
    expect_record(24, 1'b1, 62, 32'hc000_0001);
    expect_record(25, 1'b1, 66, 0);
    check_landed();

    // release busy on the station holds the discard
    verdict(0, 33, 10, 1'b1);
    land(33, 10);
    advance(33);
    verdict(0, 33, 12, 1'b0);
    land(33, 12);
    bench_age_now = 12'd540;
    busy_valid   = 1'b1;
    busy_station = 6'd33;
    age(33);
    expect_record(33, 1'b1, 11, 32'h1000);
    busy_valid = 1'b0;
    step();
    age(33);
    expect_record(33, 1'b1, 13, 0);

    // An advance that reaches the port behind the age visit holds the discard
    // too, whether it waits there or has just been granted.
    for (int station = 34; station < 36; station++) begin
      bench_age_now = 12'd560;
      verdict(0, station, 10, 1'b1);
      land(station, 10);
      verdict(0, station, 12, 1'b0);
      land(station, 12);
      stalled[station] = 1'b1;
      bench_age_now = 12'd580;
      age_blocked = 1'b1;
      bench_age_valid   = 1'b1;
      bench_age_station = 6'(station);
      step();
      release_granted();
      age_blocked = 1'b0;
      if (station == 34) begin
        raise(0, 38, 7, 1'b1);
      end
      adv_valid   = 1'b1;
      adv_station = 6'(station);
      settle();
      stalled[station] = 1'b0;
      expect_record(station, 1'b1, 11, 32'h1000);
    end

    // a PB in flight holds the discard
    verdict(0, 36, 10, 1'b1);
    verdict(0, 36, 12, 1'b0);
    bench_age_now = 12'd600;
    age(36);
    expect_record(36, 1'b1, 10, 32'h1400);
    land(36, 12);
    land(36, 10);
    age(36);
    expect_record(36, 1'b1, 10, 32'h1400);

    // ages wrap modulo 4096
    bench_age_now = 12'd4090;
    verdict(0, 37, 0, 1'b1);
    land(37, 0);
    advance(37);
    bench_age_now = 12'd4;
    age(37);
    expect_record(37, 1'b1, 1, 0);
    bench_age_now = 12'd5;
    age(37);
    expect_record(37, 1'b0, 0, 0);
    age_limit = 12'd500;
  endtask

  // A slow MAC and a slow release unit only hold the requesters.
  task automatic test_backpressure();
    sack_ready = 1'b0;
    wev_ready  = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      raise(l, 40 + l, 7, 1'b1);
    end
    for (int i = 0; i < 40; i++) begin
      step();
      release_granted();
    end
    if (expected_event.size() != 3 || expected_sack.size() != 3) begin
      fail($sformatf("%0d records and %0d events held, expected 3 each", expected_sack.size(),
                     expected_event.size()));
    end
    if (vreq_valid == 4'd0) begin
      fail("fourth window opened without room for its event");
    end
    sack_ready = 1'b1;
    steps(10);
    wev_ready = 1'b1;
    settle();
  endtask

  // A landing on the edge that ends stage 1 of an age visit to the same
  // station, which the stage 1 read must take in, and the same with a probe
  // in that cycle, which moves the read to stage 2.
  task automatic test_row_port();
    int lands_before;
    int late_before;
    port_random = 1'b0;
    row_probe   = 1'b0;
    for (int probe = 0; probe < 2; probe++) begin
      verdict(0, 26 + probe, 20, 1'b1);
      verdict(0, 26 + probe, 21, 1'b0);
      lands_before      = early_lands;
      late_before       = late_reads;
      bench_age_valid   = 1'b1;
      bench_age_station = 6'(26 + probe);
      step();
      if (bench_age_valid) begin
        fail("age visit not granted at once");
      end
      row_probe   = probe[0];
      row_station = 6'(26 + probe);
      land(26 + probe, 21);
      row_probe = 1'b0;
      settle();
      if (probe == 0 && early_lands == lands_before) begin
        fail("no stage 1 read met a landing");
      end
      if (probe == 1 && late_reads == late_before) begin
        fail("a probe did not move the read to stage 2");
      end
      land(26 + probe, 20);
      check_landed();
      expect_record(26 + probe, 1'b1, 20, 32'h0030_0000);
    end
    port_random = 1'b1;
  endtask

  // ==========================================================================
  // Random traffic against the reference model
  // ==========================================================================

  task automatic test_random(int cycles);
    int lane_gap [LANES];
    int age_wait;
    int age_hold [STATIONS];
    int quiet;
    int station;
    int ssn;
    int adv_target;
    bit pause;

    for (int s = 0; s < STATIONS; s++) begin
      age_hold[s] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_gap[l] = 0;
    end
    age_wait = 0;
    quiet = 0;
    age_limit = 12'd6;

    for (int i = 0; i < cycles; i++) begin
      step();
      release_granted();
      for (int s = 0; s < STATIONS; s++) begin
        if (age_hold[s] > 0) begin
          age_hold[s]--;
        end
      end
      if (last_age_ready) begin
        age_hold[bench_age_station] = 5;
      end

      // a pause now and then lets time move
      pause = (i % 150) < 14;

      // lanes on a few stations, mostly near the head
      for (int l = 0; l < LANES; l++) begin
        if (!lane_busy[l] && !vreq_valid[l] && !pause) begin
          if (lane_gap[l] > 0) begin
            lane_gap[l]--;
          end else begin
            station = STATIONS - 4 + ($urandom % 4);
            ssn = int'(model_head[station]) + ($urandom % 40) - 4;
            raise(l, station, ssn, ($urandom % 4) == 0,
                  (($urandom % 8) == 0) ? 3'(4 + ($urandom % 4)) : VERDICT_ACCEPTED);
            lane_gap[l] = $urandom % 6;
          end
        end
      end

      // landings, at least twelve cycles after acceptance
      if (!land_valid && ($urandom % 3) == 0) begin
        station = STATIONS - 4 + ($urandom % 4);
        for (int k = 0; k < 32; k++) begin
          if (model_bitmap[station][k] && !model_landed[station][k]
              && cycle - accept_cycle[station][k] > 12 && age_hold[station] == 0 && !land_valid) begin
            land_valid   = 1'b1;
            land_station = 6'(station);
            land_ssn     = 16'(k);
          end
        end
      end else begin
        land_valid = 1'b0;
      end

      // release: one station at a time, busy until its advance is taken
      if (!adv_valid && !pause) begin
        if (busy_valid && ($urandom % 2) == 0 && age_hold[busy_station] == 0) begin
          busy_valid = 1'b0;
        end else if (!busy_valid && ($urandom % 4) == 0) begin
          adv_target = STATIONS - 4 + ($urandom % 4);
          if (age_hold[adv_target] == 0) begin
            busy_valid   = 1'b1;
            busy_station = 6'(adv_target);
          end
        end else if (busy_valid && age_hold[busy_station] == 0 && model_active[busy_station]
                     && model_bitmap[busy_station][model_head[busy_station][4:0]]
                     && model_landed[busy_station][model_head[busy_station][4:0]]
                     && !(land_valid && land_station == busy_station)) begin
          adv_valid   = 1'b1;
          adv_station = busy_station;
        end
      end

      // frame-incomplete flags change only with no age visit in flight
      station = STATIONS - 4 + ($urandom % 4);
      if (($urandom % 16) == 0 && age_hold[station] == 0) begin
        stalled[station] = ~stalled[station];
      end

      // age visits every few cycles
      if (age_wait > 0) begin
        age_wait--;
      end else if (!bench_age_valid && !pause) begin
        bench_age_valid   = 1'b1;
        bench_age_station = 6'(STATIONS - 4 + ($urandom % 4));
        age_wait = 4 + ($urandom % 8);
      end

      // time moves only while no request is in the pipeline
      if (vreq_valid == 4'd0 && !adv_valid && !bench_age_valid && !land_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (quiet >= 4 && ($urandom % 2) == 0) begin
        bench_age_now = bench_age_now + 12'(1 + ($urandom % 3));
        quiet = 0;
      end

      // occasional back-pressure
      sack_ready = ($urandom % 8) != 0;
      wev_ready  = ($urandom % 8) != 0;
    end

    land_valid = 1'b0;
    sack_ready = 1'b1;
    wev_ready  = 1'b1;
    busy_valid = 1'b0;
    settle();
    check_landed();
    age_limit = 12'd500;
  endtask

  // The scanner visits every station in turn, no faster than one in four.
  task automatic test_scanner();
    int visits;
    int last_visit;
    int next_station;
    use_scanner = 1'b1;
    age_tick = 16'd3;
    steps(2);
    if (scan_now == 12'd0 && cycle > 8) begin
      fail("age_now does not advance");
    end
    scan_enable = 1'b1;
    visits = 0;
    last_visit = -10;
    next_station = 0;
    for (int i = 0; i < 8 * STATIONS + 20; i++) begin
      step();
      if (last_scan_ready) begin
        if (cycle - last_visit < 4) begin
          fail("age requests closer than four cycles");
        end
        if (int'(last_scan_station) != next_station) begin
          fail($sformatf("scanner visited station %0d, expected %0d", last_scan_station, next_station));
        end
        next_station = (next_station + 1) % STATIONS;
        last_visit = cycle;
        visits++;
      end
    end
    if (visits < 2 * STATIONS) begin
      fail($sformatf("scanner made %0d visits", visits));
    end
    scan_enable = 1'b0;
    steps(8);
    if (scan_valid) begin
      fail("scanner active while disabled");
    end
    settle();
    use_scanner = 1'b0;
  endtask

  task automatic test_tick();
    int start_cycle;
    logic [11:0] start_age;
    use_scanner = 1'b1;
    age_tick = 16'd9;
    start_age = scan_now;
    step();
    while (scan_now == start_age) begin
      step();
    end
    start_cycle = cycle;
    start_age = scan_now;
    while (scan_now == start_age) begin
      step();
    end
    if (cycle - start_cycle != 10) begin
      fail($sformatf("tick every %0d cycles with AGE_TICK 9", cycle - start_cycle));
    end
    use_scanner = 1'b0;
  endtask

  task automatic test_bad_station();
    if (STATIONS < 64) begin
      verdict(0, 63, 5, 1'b1);
      verdict(1, STATIONS, 5, 1'b1);
      verdict(2, 63, 5, 1'b1, VERDICT_CRC_ERROR);
      verdict(3, STATIONS - 1, 5, 1'b1);
      expect_record(STATIONS - 1, 1'b1, 5, 32'h20);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycle = 0;
    errors = 0;
    expected_verdicts = 0;
    expected_discards = 0;
    expected_data_discards = 0;
    expected_landings = 0;
    worst_latency = 0;
    desc_pending = 1'b0;
    reset_dut();

    test_init();
    test_window_open();
    test_latency();
    test_contention();
    test_same_station();
    test_distance();
    test_advance();
    test_aging();
    test_backpressure();
    test_row_port();
    test_bad_station();
    test_random(6000);
    test_scanner();
    test_tick();

    check_counts();

    // a reset in mid-traffic, then a request in the first cycle after it
    raise(0, 60, 9, 1'b1);
    raise(1, 61, 9, 1'b1);
    step();
    reset_dut();
    test_init();
    check_counts();

    $display("verdicts %0d, SACK records %0d, window events %0d, descriptor writes %0d",
             expected_verdicts, sack_count, event_count, desc_count);
    $display("row port: %0d reads, %0d probes, %0d taken by the tracker; its reads %0d in stage 1 (%0d with a landing, %0d with a clear), %0d in stage 2",
             port_reads, port_probes, port_refused, early_reads, early_lands, early_clears, late_reads);
    if (port_refused == 0 || early_lands == 0 || early_clears == 0 || late_reads == 0) begin
      fail("row port cases not all reached");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  task automatic check_counts();
    if (verdict_events != expected_verdicts) begin
      fail($sformatf("%0d verdict events, expected %0d", verdict_events, expected_verdicts));
    end
    if (discard_events != expected_discards || data_discard_events != expected_data_discards) begin
      fail($sformatf("discard events %0d/%0d, expected %0d/%0d", discard_events, data_discard_events,
                     expected_discards, expected_data_discards));
    end
    if (landing_events != expected_landings) begin
      fail("landing events");
    end
    $display("discards %0d, with data %0d, landings %0d", discard_events, data_discard_events,
             landing_events);
  endtask

  initial begin
    #(2_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
