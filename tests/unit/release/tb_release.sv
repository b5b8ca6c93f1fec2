// ============================================================================
// tb_release.sv  Self-checking unit testbench for rsm_release
// ============================================================================

class frame_t;
  int          station;
  int          start;
  int          stop;
  int          length;
  bit          icv_bad;
  bit          read_bad;
  byte unsigned msdu[];
endclass

module tb_release;

  localparam int STATIONS = 48;
  // Station tables keep 64 rows, because Verilator 5.046 built the byte
  // queues wrongly when their array had 48 rows.
  localparam int ROWS     = 64;
  localparam int MAX_PB   = 2048;

  // ---------------------------------------------------------------- clock and reset
  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // ---------------------------------------------------------------- DUT signals
  logic                   init_done;
  logic                   enable;
  logic [11:0]            pb_base;
  logic [13:0]            max_msdu;
  logic [STATIONS*32-1:0] landed;
  logic                   row_probe;
  logic [5:0]             row_station;
  logic [31:0]            row_landed;
  logic                   row_busy;
  logic                   wev_valid;
  logic                   wev_ready;
  logic                   wev_kind;
  logic [5:0]             wev_station;
  logic [15:0]            wev_head;
  logic                   adv_valid;
  logic                   adv_ready;
  logic [5:0]             adv_station;
  logic                   busy_valid;
  logic [5:0]             busy_station;
  logic [STATIONS-1:0]    claimed;
  logic [1:0]             queue_valid;
  logic [1:0][5:0]        queue_station;
  logic                   queue_pop;
  logic                   drop_valid;
  logic [5:0]             drop_station;
  logic [STATIONS-1:0]    stalled;
  logic                   desc_ann_valid;
  logic                   desc_ann_select;
  logic [8:0]             desc_ann_word;
  logic [1:0]             desc_ren;
  logic [1:0][8:0]        desc_raddr;
  logic [1:0][31:0]       desc_rdata;
  logic [1:0]             desc_wen;
  logic [3:0]             desc_wmask;
  logic [8:0]             desc_waddr;
  logic [31:0]            desc_wdata;
  logic                   ctx_wen;
  logic [7:0]             ctx_waddr;
  logic [31:0]            ctx_wdata;
  logic                   ctx_ren;
  logic [7:0]             ctx_raddr;
  logic [31:0]            ctx_rdata;
  logic [31:0]            araddr;
  logic [7:0]             arlen;
  logic [2:0]             arsize;
  logic [1:0]             arburst;
  logic                   arvalid;
  logic                   arready;
  logic [127:0]           rdata;
  logic [1:0]             rresp;
  logic                   rlast;
  logic                   rvalid;
  logic                   rready;
  logic [127:0]           msdu_tdata;
  logic [15:0]            msdu_tkeep;
  logic                   msdu_tlast;
  logic [6:0]             msdu_tuser;
  logic                   msdu_tvalid;
  logic                   msdu_tready;
  logic                   msdu_event;
  logic                   icv_error_event;
  logic                   frame_error_event;
  logic                   read_error_event;

  rsm_release #(
    .STATIONS (STATIONS)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .init_done         (init_done),
    .enable            (enable),
    .pb_base           (pb_base),
    .max_msdu          (max_msdu),
    .row_probe         (row_probe),
    .row_station       (row_station),
    .row_landed        (row_landed),
    .row_busy          (row_busy),
    .wev_valid         (wev_valid),
    .wev_ready         (wev_ready),
    .wev_kind          (wev_kind),
    .wev_station       (wev_station),
    .wev_head          (wev_head),
    .adv_valid         (adv_valid),
    .adv_ready         (adv_ready),
    .adv_station       (adv_station),
    .busy_valid        (busy_valid),
    .busy_station      (busy_station),
    .claimed           (claimed),
    .queue_valid       (queue_valid),
    .queue_station     (queue_station),
    .queue_pop         (queue_pop),
    .drop_valid        (drop_valid),
    .drop_station      (drop_station),
    .stalled           (stalled),
    .desc_ann_valid    (desc_ann_valid),
    .desc_ann_select   (desc_ann_select),
    .desc_ann_word     (desc_ann_word),
    .desc_ren          (desc_ren),
    .desc_raddr        (desc_raddr),
    .desc_rdata        (desc_rdata),
    .ctx_wen           (ctx_wen),
    .ctx_waddr         (ctx_waddr),
    .ctx_wdata         (ctx_wdata),
    .ctx_ren           (ctx_ren),
    .ctx_raddr         (ctx_raddr),
    .ctx_rdata         (ctx_rdata),
    .araddr            (araddr),
    .arlen             (arlen),
    .arsize            (arsize),
    .arburst           (arburst),
    .arvalid           (arvalid),
    .arready           (arready),
    .rdata             (rdata),
    .rresp             (rresp),
    .rlast             (rlast),
    .rvalid            (rvalid),
    .rready            (rready),
    .msdu_tdata        (msdu_tdata),
    .msdu_tkeep        (msdu_tkeep),
    .msdu_tlast        (msdu_tlast),
    .msdu_tuser        (msdu_tuser),
    .msdu_tvalid       (msdu_tvalid),
    .msdu_tready       (msdu_tready),
    .msdu_event        (msdu_event),
    .icv_error_event   (icv_error_event),
    .frame_error_event (frame_error_event),
    .read_error_event  (read_error_event)
  );

  // ---------------------------------------------------------------- memories
  rsm_sram_256x32 u_ctx (
    .clk    (clk),
    .w_en   (ctx_wen),
    .w_mask (4'hf),
    .w_addr (ctx_waddr),
    .w_data (ctx_wdata),
    .r_en   (ctx_ren),
    .r_addr (ctx_raddr),
    .r_data (ctx_rdata)
  );

  rsm_sram_512x32 u_desc0 (
    .clk    (clk),
    .w_en   (desc_wen[0]),
    .w_mask (desc_wmask),
    .w_addr (desc_waddr),
    .w_data (desc_wdata),
    .r_en   (desc_ren[0]),
    .r_addr (desc_raddr[0]),
    .r_data (desc_rdata[0])
  );

  rsm_sram_512x32 u_desc1 (
    .clk    (clk),
    .w_en   (desc_wen[1]),
    .w_mask (desc_wmask),
    .w_addr (desc_waddr),
    .w_data (desc_wdata),
    .r_en   (desc_ren[1]),
    .r_addr (desc_raddr[1]),
    .r_data (desc_rdata[1])
  );

  // ---------------------------------------------------------------- test settings
  int  test;
  int  errors;
  longint cycle;
  int  lat_min;
  int  lat_max;
  int  ar_stall;
  int  r_gap;
  int  t_stall;
  int  adv_stall;
  int  land_delay;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string msg);
    errors++;
    if (errors < 20)
      $display("ERROR @%0d: %s", cycle, msg);
  endfunction

  // ---------------------------------------------------------------- CRC-32 reference
  function automatic logic [31:0] crc32(byte unsigned data[]);
    logic [31:0] c;
    c = 32'hFFFFFFFF;
    foreach (data[i]) begin
      c = c ^ {24'd0, data[i]};
      for (int b = 0; b < 8; b++)
        c = (c >> 1) ^ (32'hEDB88320 & {32{c[0]}});
    end
    return ~c;
  endfunction

  // ---------------------------------------------------------------- station streams
  byte unsigned stream [ROWS][$];
  int           fbf    [ROWS][$];
  int           base   [ROWS];
  frame_t       expect_q [ROWS][$];
  frame_t       all_frames [ROWS][$];
  int           icv_corrupt_count;
  int           bad_header_count;

  function automatic void grow(int st, int n, byte unsigned value);
    for (int i = 0; i < n; i++) begin
      if (stream[st].size() % 512 == 0)
        fbf[st].push_back(-1);
      stream[st].push_back(value);
    end
  endfunction

  function automatic void pad_pb(int st);
    if (stream[st].size() % 512 != 0)
      grow(st, 512 - stream[st].size() % 512, 8'h00);
  endfunction

  function automatic void put_padding(int st);
    int left;
    left = 512 - stream[st].size() % 512;
    if (stream[st].size() % 512 == 0)
      return;
    if (left >= 2)
      grow(st, 2, 8'h00);
    pad_pb(st);
  endfunction

  function automatic frame_t put_frame(int st, int length, bit corrupt, bit bad_header);
    frame_t       f;
    byte unsigned bytes[];
    logic [31:0]  icv;
    int           pos;
    if (512 - stream[st].size() % 512 < 2)
      pad_pb(st);
    pos = stream[st].size();
    f = new();
    f.station = st;
    f.start   = pos;
    f.length  = length;
    f.stop    = pos + length + 6;
    f.icv_bad = corrupt;
    f.msdu    = new[length];
    bytes     = new[length + 2];
    bytes[0]  = length[7:0];
    bytes[1]  = length[15:8];
    for (int i = 0; i < length; i++) begin
      f.msdu[i]    = 8'($urandom);
      bytes[i + 2] = f.msdu[i];
    end
    icv = crc32(bytes);
    if (corrupt)
      icv[7:0] = ~icv[7:0];
    if (bad_header) begin
      bytes[0] = 8'hff;
      bytes[1] = 8'hff;
    end
    if (stream[st].size() % 512 == 0)
      fbf[st].push_back(-1);
    if (fbf[st][pos / 512] < 0)
      fbf[st][pos / 512] = pos % 512;
    foreach (bytes[i])
      grow(st, 1, bytes[i]);
    for (int i = 0; i < 4; i++)
      grow(st, 1, icv[i*8 +: 8]);
    all_frames[st].push_back(f);
    return f;
  endfunction

  // ---------------------------------------------------------------- tracker model
  int  trk_head   [ROWS];
  int  pb_count   [ROWS];
  bit  pb_sent    [ROWS][MAX_PB];
  bit  pb_landed  [ROWS][MAX_PB];
  bit  pb_lost    [ROWS][MAX_PB];
  int  slot_pb    [ROWS][32];
  byte unsigned pbmem [ROWS][32][512];
  bit  err_beat   [ROWS][MAX_PB][32];
  int  advances   [ROWS];
  int  ev_pending [ROWS];
  int  rejects;

  typedef struct {
    int st;
    int pb;
    int seq;
    longint due;
  } landing_t;

  landing_t land_q[$];

  typedef struct {
    bit          select;
    logic [8:0]  word;
    logic [3:0]  mask;
    logic [31:0] data;
  } desc_write_t;

  desc_write_t dw_q[$];

  typedef struct {
    int     st;
    int     slot;
    longint due;
  } clear_t;

  clear_t clear_q[$];

  function automatic int ssn_of(int st, int pb);
    return (base[st] + pb) & 16'hffff;
  endfunction

  // An aging discard waits while release has the station other than as a
  // queued candidate, or pops its candidate on this edge.
  function automatic bit release_holds(int st);
    bit queued;
    queued = (queue_valid[0] && queue_station[0] == 6'(st)) || (queue_valid[1] && queue_station[1] == 6'(st));
    return (claimed[st] && !queued) || (queue_pop && queue_valid[0] && queue_station[0] == 6'(st));
  endfunction

  // Accept a PB into the window: descriptor write now, landing later.
  function automatic bit send_pb(int st, int pb);
    int          ssn;
    int          slot;
    logic [15:0] entry;
    desc_write_t w;
    landing_t    l;
    if (pb < trk_head[st] || pb > trk_head[st] + 31) begin
      rejects++;
      return 1'b0;
    end
    ssn   = ssn_of(st, pb);
    slot  = ssn % 32;
    entry = (fbf[st][pb] >= 0) ? 16'(16'h0200 | fbf[st][pb]) : 16'h0000;
    w.select = st[5];
    w.word   = {st[4:0], slot[4:1]};
    w.mask   = slot[0] ? 4'b1100 : 4'b0011;
    w.data   = {entry, entry};
    dw_q.push_back(w);
    pb_sent[st][pb] = 1'b1;
    l.seq = dw_seq;
    dw_seq++;
    l.st  = st;
    l.pb  = pb;
    l.due = cycle + land_delay;
    land_q.push_back(l);
    return 1'b1;
  endfunction

  // landing, landed-bit clearing and descriptor writes with announcement
  int          dw_seq;
  int          dw_done;
  logic [3:0]  ann_mask;
  logic [31:0] ann_data;

  always @(posedge clk) begin
    desc_ann_valid <= 1'b0;
    desc_wen       <= 2'b00;
    if (rst_n) begin
      for (int i = 0; i < land_q.size(); i++) begin
        // A PB lands only after its window event has reached release, as
        // the tracker's event queue and the merge latency make sure.
        if (land_q[i].due <= cycle && dw_done > land_q[i].seq && ev_pending[land_q[i].st] == 0) begin
          int st;
          int pb;
          int slot;
          st   = land_q[i].st;
          pb   = land_q[i].pb;
          slot = ssn_of(st, pb) % 32;
          if (landed[st*32 + slot])
            fail($sformatf("landing on a set landed bit st %0d pb %0d", st, pb));
          for (int b = 0; b < 512; b++)
            pbmem[st][slot][b] = stream[st][pb*512 + b];
          slot_pb[st][slot]  = pb;
          pb_landed[st][pb]  = 1'b1;
          landed[st*32 + slot] <= 1'b1;
          land_q.delete(i);
          break;
        end
      end
      for (int i = 0; i < clear_q.size(); i++) begin
        if (clear_q[i].due <= cycle) begin
          landed[clear_q[i].st*32 + clear_q[i].slot] <= 1'b0;
          clear_q.delete(i);
          break;
        end
      end
      // the write pins follow the announcement by one cycle
      if (desc_ann_valid) begin
        desc_wen[desc_ann_select] <= 1'b1;
        desc_waddr                <= desc_ann_word;
        desc_wmask                <= ann_mask;
        desc_wdata                <= ann_data;
        dw_done                   <= dw_done + 1;
      end
      if (dw_q.size() != 0) begin
        desc_write_t w;
        w = dw_q.pop_front();
        desc_ann_valid  <= 1'b1;
        desc_ann_select <= w.select;
        desc_ann_word   <= w.word;
        ann_mask        <= w.mask;
        ann_data        <= w.data;
      end
    end
  end

  // advances from release
  always @(posedge clk) begin
    if (!rst_n) begin
      adv_ready <= 1'b0;
    end else begin
      if (adv_valid && adv_ready) begin
        int st;
        int slot;
        clear_t c;
        st   = adv_station;
        slot = ssn_of(st, trk_head[st]) % 32;
        if (!landed[st*32 + slot] || !pb_landed[st][trk_head[st]])
          fail($sformatf("advance of station %0d past unlanded pb %0d", st, trk_head[st]));
        c.st   = st;
        c.slot = slot;
        c.due  = cycle + 3;
        clear_q.push_back(c);
        trk_head[st]++;
        advances[st]++;
      end
      adv_ready <= ($urandom % 100) >= adv_stall;
    end
  end

  // ---------------------------------------------------------------- landed row port
  // The tracker model announces its own use of the port one edge ahead in
  // row_share percent of the cycles, and returns a row of noise when it takes
  // the port, which it does unless release probes. Rows come from the bits
  // as they stood before the edge, as in the tracker.
  int  row_share;
  int  row_asked;
  int  row_refused;
  bit  last_probe;

  always @(posedge clk) begin
    if (!rst_n) begin
      row_busy   <= 1'b0;
      last_probe = 1'b0;
    end else begin
      if (row_probe && last_probe)
        fail("probes in two cycles running");
      last_probe = row_probe;
      row_asked++;
      if (row_busy && !row_probe) begin
        row_landed <= $urandom;
        row_refused++;
      end else begin
        row_landed <= landed[row_station*32 +: 32];
      end
      row_busy <= ($urandom % 100) < row_share;
    end
  end

  // ---------------------------------------------------------------- window events
  typedef struct {
    bit kind;
    int st;
    int head;
  } event_t;

  event_t ev_q[$];

  always @(posedge clk) begin
    if (!rst_n) begin
      wev_valid <= 1'b0;
    end else begin
      if (wev_valid && wev_ready)
        ev_pending[wev_station]--;
      if (!wev_valid || wev_ready) begin
        if (ev_q.size() != 0) begin
          event_t e;
          e = ev_q.pop_front();
          wev_valid   <= 1'b1;
          wev_kind    <= e.kind;
          wev_station <= 6'(e.st);
          wev_head    <= 16'(ssn_of(e.st, e.head));
        end else begin
          wev_valid <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- packet buffer read slave
  typedef struct {
    logic [31:0] addr;
    int          beats;
    longint      due;
  } burst_t;

  burst_t ar_q[$];
  int     r_beat;
  int     bursts_read;
  int     beats_read;

  always @(posedge clk) begin
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid  <= 1'b0;
      r_beat  = 0;
    end else begin
      if (arvalid && arready) begin
        burst_t b;
        if (araddr[31:20] != pb_base)
          fail("read outside the packet buffer base");
        if (arsize != 3'd4 || arburst != 2'b01)
          fail("read burst type");
        if (int'(araddr[8:4]) + int'(arlen) > 31)
          fail("read burst crosses a PB");
        b.addr  = araddr;
        b.beats = int'(arlen) + 1;
        b.due   = cycle + lat_min + (($urandom % (lat_max - lat_min + 1)));
        if (ar_q.size() != 0 && ar_q[$].due > b.due)
          b.due = ar_q[$].due;
        ar_q.push_back(b);
        bursts_read++;
      end
      arready <= ($urandom % 100) >= ar_stall;

      if (rvalid && rready) begin
        beats_read++;
        if (r_beat + 1 == ar_q[0].beats) begin
          void'(ar_q.pop_front());
          r_beat = 0;
        end else begin
          r_beat = r_beat + 1;
        end
      end
      if (!rvalid || rready) begin
        if (ar_q.size() != 0 && ar_q[0].due <= cycle && ($urandom % 100) >= r_gap) begin
          int st;
          int slot;
          int beat;
          int pb;
          st   = int'(ar_q[0].addr[19:14]);
          slot = int'(ar_q[0].addr[13:9]);
          beat = int'(ar_q[0].addr[8:4]) + r_beat;
          pb   = slot_pb[st][slot];
          if (!landed[st*32 + slot])
            fail($sformatf("read of unlanded slot st %0d slot %0d", st, slot));
          for (int i = 0; i < 16; i++)
            rdata[i*8 +: 8] <= pbmem[st][slot][beat*16 + i];
          rresp  <= err_beat[st][pb][beat] ? 2'b10 : 2'b00;
          rlast  <= (r_beat + 1 == ar_q[0].beats);
          rvalid <= 1'b1;
        end else begin
          rvalid <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- MSDU receiver
  byte unsigned rx_bytes [ROWS][$];
  int           rx_frames;
  int           rx_icv_events;
  int           rx_msdu_events;
  int           rx_frame_errors;
  int           rx_read_errors;
  longint       first_beat_cycle;
  longint       last_beat_cycle;
  longint       rx_msdu_bytes;
  int           rx_flagged;

  always @(posedge clk) begin
    if (!rst_n) begin
      msdu_tready <= 1'b0;
    end else begin
      msdu_tready <= ($urandom % 100) >= t_stall;
      if (icv_error_event)
        rx_icv_events++;
      if (msdu_event)
        rx_msdu_events++;
      if (frame_error_event)
        rx_frame_errors++;
      if (read_error_event)
        rx_read_errors++;
      if (msdu_tvalid && msdu_tready) begin
        int st;
        int n;
        st = int'(msdu_tuser[5:0]);
        if (first_beat_cycle < 0)
          first_beat_cycle = cycle;
        last_beat_cycle = cycle;
        n = 0;
        for (int i = 0; i < 16; i++) begin
          if (msdu_tkeep[i]) begin
            if (i != n)
              fail("tkeep not contiguous");
            rx_bytes[st].push_back(msdu_tdata[i*8 +: 8]);
            n++;
          end
        end
        rx_msdu_bytes += n;
        if (!msdu_tlast && msdu_tkeep != 16'hffff)
          fail("partial tkeep before the last beat");
        if (!msdu_tlast && msdu_tuser[6])
          fail("error flag before the last beat");
        if (msdu_tlast) begin
          frame_t f;
          rx_frames++;
          if (msdu_tuser[6])
            rx_flagged++;
          if (expect_q[st].size() == 0) begin
            fail($sformatf("unexpected MSDU on station %0d, %0d bytes", st, rx_bytes[st].size()));
          end else begin
            f = expect_q[st].pop_front();
            if (rx_bytes[st].size() != f.length) begin
              fail($sformatf("station %0d MSDU length %0d, expected %0d (frame at %0d)",
                             st, rx_bytes[st].size(), f.length, f.start));
            end else begin
              for (int i = 0; i < f.length; i++) begin
                if (rx_bytes[st][i] != f.msdu[i]) begin
                  fail($sformatf("station %0d MSDU byte %0d differs (frame at %0d) got %h %h %h exp %h %h %h",
                                 st, i, f.start, rx_bytes[st][i], rx_bytes[st][i+1], rx_bytes[st][i+2],
                                 f.msdu[i], f.msdu[i+1], f.msdu[i+2]));
                  for (int p = 0; p + 3 < stream[st].size(); p++)
                    if (stream[st][p] == rx_bytes[st][i] && stream[st][p+1] == rx_bytes[st][i+1]
                        && stream[st][p+2] == rx_bytes[st][i+2] && stream[st][p+3] == rx_bytes[st][i+3])
                      $display("   received bytes found at stream offset %0d (expected %0d)", p, f.start + 2 + i);
                  break;
                end
              end
            end
            if (msdu_tuser[6] != (f.icv_bad || f.read_bad))
              fail($sformatf("station %0d error flag %0b, expected %0b (frame at %0d)",
                             st, msdu_tuser[6], f.icv_bad || f.read_bad, f.start));
          end
          rx_bytes[st].delete();
        end
      end
    end
  end

  // ---------------------------------------------------------------- expectations
  // Frames that start before pb_from or inside a dropped range never appear.
  function automatic void build_expect(int st, int pb_from);
    expect_q[st].delete();
    foreach (all_frames[st][i]) begin
      frame_t f;
      f = all_frames[st][i];
      if (f.start / 512 >= pb_from)
        expect_q[st].push_back(f);
    end
  endfunction

  function automatic void mark_read_errors(int st);
    foreach (all_frames[st][i]) begin
      frame_t f;
      f = all_frames[st][i];
      for (int b = f.start; b < f.stop; b++)
        if (err_beat[st][b / 512][(b % 512) / 16])
          f.read_bad = 1'b1;
    end
  endfunction

  // ---------------------------------------------------------------- common steps
  task automatic reset_dut();
    rst_n  = 1'b0;
    enable = 1'b0;
    landed = '0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < 200; i++) begin
      @(posedge clk);
      if (arvalid || msdu_tvalid || adv_valid)
        fail("master active before initialisation ended");
      if (init_done)
        break;
    end
    if (!init_done)
      fail("init_done not raised");
  endtask

  task automatic open_window(int st, int pb);
    event_t e;
    e.kind = 1'b0;
    e.st   = st;
    e.head = pb;
    trk_head[st] = pb;
    ev_q.push_back(e);
    ev_pending[st]++;
  endtask

  task automatic wait_idle(int limit);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit && quiet < 300; i++) begin
      @(posedge clk);
      if (msdu_tvalid || arvalid || rvalid || adv_valid || land_q.size() != 0 || ev_q.size() != 0)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  function automatic void check_drained(int st);
    if (expect_q[st].size() != 0)
      fail($sformatf("station %0d: %0d frames not released, next at byte %0d",
                     st, expect_q[st].size(), expect_q[st][0].start));
  endfunction

  // ---------------------------------------------------------------- test 1, 4, 7 and 13: burst of 1500-byte MSDUs
  // Test 7 runs the single-station burst under random latency and stalls,
  // where only the data is checked. Test 13 gives every station two MSDUs,
  // so each stream is landed whole before release starts.
  task automatic test_burst(int nst, bit measure);
    int   frames;
    int   next_pb [ROWS];
    int   busy;
    real  rate;
    frames = 120 / nst;
    for (int s = 0; s < nst; s++) begin
      base[s] = s * 1000 + 3;
      for (int i = 0; i < frames; i++)
        void'(put_frame(s, 1500, 1'b0, 1'b0));
      pad_pb(s);
      pb_count[s] = stream[s].size() / 512;
      build_expect(s, 0);
      open_window(s, 0);
    end
    repeat (20) @(posedge clk);
    for (int s = 0; s < nst; s++) begin
      next_pb[s] = (pb_count[s] < 32) ? pb_count[s] : 32;
      for (int pb = 0; pb < next_pb[s]; pb++)
        void'(send_pb(s, pb));
    end
    repeat (3 * land_delay) @(posedge clk);
    enable = 1'b1;
    // refill every window as release advances
    busy = 1;
    while (busy) begin
      @(posedge clk);
      busy = 0;
      for (int s = 0; s < nst; s++) begin
        if (next_pb[s] < pb_count[s]) begin
          busy = 1;
          if (next_pb[s] <= trk_head[s] + 31) begin
            void'(send_pb(s, next_pb[s]));
            next_pb[s]++;
          end
        end
      end
    end
    wait_idle(200000);
    for (int s = 0; s < nst; s++)
      check_drained(s);
    rate = real'(rx_msdu_bytes) / real'(last_beat_cycle - first_beat_cycle + 1);
    $display("FIGURE release_bytes_per_cycle %0.3f over %0d station(s) (%0d MSDU bytes in %0d cycles, %0d frames)",
             rate, nst, rx_msdu_bytes, last_beat_cycle - first_beat_cycle + 1, rx_frames);
    if (measure && rate < 15.5)
      fail($sformatf("burst rate %0.3f below 15.5 bytes per cycle", rate));
  endtask

  // ---------------------------------------------------------------- test 2: 64 stations at four-lane rate
  task automatic test_stations();
    int     pbs_each;
    int     next_pb [ROWS];
    int     st;
    int     sent;
    int     total;
    longint start_cycle;
    longint end_cycle;
    int     waiting;
    real    body_rate;
    pbs_each = 12;
    for (int s = 0; s < STATIONS; s++) begin
      base[s] = s * 37 + 5;
      while (stream[s].size() < pbs_each * 512 + 1600)
        void'(put_frame(s, 1500, 1'b0, 1'b0));
      pad_pb(s);
      pb_count[s] = stream[s].size() / 512;
      build_expect(s, 0);
      open_window(s, 0);
      next_pb[s] = 0;
    end
    repeat (100) @(posedge clk);
    enable = 1'b1;
    total = 0;
    for (int s = 0; s < STATIONS; s++)
      total += pb_count[s];
    // four PBs every 130 cycles, stations in turn
    st = 0;
    sent = 0;
    start_cycle = cycle;
    waiting = 0;
    while (sent < total) begin
      repeat ((sent % 2 == 0) ? 32 : 33) @(posedge clk);
      for (int k = 0; k < STATIONS && sent < total; k++) begin
        int s;
        s = (st + k) % STATIONS;
        if (next_pb[s] < pb_count[s]) begin
          if (send_pb(s, next_pb[s])) begin
            next_pb[s]++;
            sent++;
          end else begin
            waiting++;
          end
          st = (s + 1) % STATIONS;
          break;
        end
      end
    end
    end_cycle = cycle;
    wait_idle(200000);
    for (int s = 0; s < STATIONS; s++)
      check_drained(s);
    body_rate = real'(total) * 512.0 / real'(end_cycle - start_cycle);
    $display("FIGURE station_mix_input_body_bytes_per_cycle %0.3f (%0d PBs, %0d cycles)",
             body_rate, total, end_cycle - start_cycle);
    $display("FIGURE station_mix_window_rejects %0d", rejects);
    $display("FIGURE station_mix_drain_cycles %0d", last_beat_cycle - end_cycle);
    if (rejects != 0)
      fail($sformatf("%0d PBs found their window full", rejects));
  endtask

  // ---------------------------------------------------------------- test 3, 5, 6: random traffic and error cases
  // A station number of -1 leaves that case out. Tests 5 and 6 run one
  // station alone so that its turns slide, and test 8 runs two so that a
  // sliding turn also yields to the other. Jumbo frames outrun the read
  // lookahead and stop a sliding turn.
  task automatic test_random(int nst, int mid_st, int bad_st, int hole_st, bit jumbo);
    int   next_pb [ROWS];
    int   open_pb [ROWS];
    int   hole_pb;
    int   hole_wait;
    int   bad_frame;
    int   done;
    max_msdu = jumbo ? 14'd9600 : 14'd1536;
    for (int s = 0; s < nst; s++) begin
      base[s] = (s * 4099 + 65530) & 16'hffff;
      while (stream[s].size() < 60 * 512) begin
        int r;
        int len;
        r = $urandom % 100;
        if (r < 40)
          len = 1 + $urandom % 40;
        else if (r < 70)
          len = 1 + $urandom % 1536;
        else if (r < 85)
          len = jumbo ? 2000 + $urandom % 7000 : 1400 + $urandom % 137;
        else
          len = 500 + $urandom % 30;
        void'(put_frame(s, len, ($urandom % 23) == 0 || all_frames[s].size() == 3, 1'b0));
        if (($urandom % 17) == 0)
          put_padding(s);
      end
      pad_pb(s);
      pb_count[s] = stream[s].size() / 512;
      // read errors on a few beats, one of them ahead of any discard
      err_beat[s][2][$urandom % 32] = 1'b1;
      for (int k = 0; k < 2; k++)
        err_beat[s][2 + $urandom % (pb_count[s] - 4)][$urandom % 32] = 1'b1;
    end

    // one station opens inside a frame (first PB without its frame start)
    for (int s = 0; s < nst; s++)
      open_pb[s] = (s == mid_st) ? 1 : 0;

    // one station gets a bad frame header: release skips to the next PB's boundary
    bad_frame = 30;
    if (bad_st >= 0 && all_frames[bad_st].size() < 40)
      bad_frame = all_frames[bad_st].size() / 2;
    if (bad_st >= 0) begin
      frame_t f;
      int     pb;
      f  = all_frames[bad_st][bad_frame];
      pb = f.start / 512;
      stream[bad_st][f.start]     = 8'hff;
      stream[bad_st][f.start + 1] = 8'hff;
    end

    for (int s = 0; s < nst; s++) begin
      mark_read_errors(s);
      build_expect(s, open_pb[s]);
      next_pb[s] = open_pb[s];
    end
    if (bad_st >= 0) begin
      frame_t f;
      int     pb;
      f  = all_frames[bad_st][bad_frame];
      pb = f.start / 512;
      for (int i = expect_q[bad_st].size() - 1; i >= 0; i--)
        if (expect_q[bad_st][i].start >= f.start && expect_q[bad_st][i].start / 512 <= pb)
          expect_q[bad_st].delete(i);
    end

    // one station loses one PB for good; the window is discarded later
    hole_pb = 20;
    hole_wait = hole_pb;
    if (hole_st >= 0) begin
      pb_lost[hole_st][hole_pb] = 1'b1;
      foreach (all_frames[hole_st][i]) begin
        if (all_frames[hole_st][i].stop > hole_pb * 512) begin
          if (all_frames[hole_st][i].start / 512 < hole_wait)
            hole_wait = all_frames[hole_st][i].start / 512;
          break;
        end
      end
    end

    for (int s = 0; s < nst; s++)
      open_window(s, open_pb[s]);
    repeat (20) @(posedge clk);
    enable = 1'b1;

    done = 0;
    while (done < nst) begin
      @(posedge clk);
      drop_valid <= 1'b0;
      done = 0;
      for (int s = 0; s < nst; s++) begin
        if (next_pb[s] >= pb_count[s]) begin
          done++;
        end else if (($urandom % 8) == 0) begin
          int pick;
          // send a PB from the first few unsent ones, so holes fill later
          pick = next_pb[s] + $urandom % 4;
          if (pick < pb_count[s] && pick <= trk_head[s] + 31 && !pb_sent[s][pick]
              && !pb_lost[s][pick]) begin
            void'(send_pb(s, pick));
          end
          while (next_pb[s] < pb_count[s] && (pb_sent[s][next_pb[s]] || pb_lost[s][next_pb[s]]))
            next_pb[s]++;
        end
        // discard at the hole once release reports the station stalled
        if (s == hole_st && pb_lost[s][hole_pb] && trk_head[s] == hole_wait && stalled[s] && !(busy_valid && busy_station == 6'(s))
            && !release_holds(s) && land_q.size() == 0 && !adv_valid) begin
          int high;
          int stop_pb;
          event_t e;
          high = hole_pb;
          for (int p = hole_pb; p <= hole_pb + 31; p++)
            if (pb_sent[s][p])
              high = p;
          for (int p = trk_head[s]; p <= high; p++) begin
            int slot;
            slot = ssn_of(s, p) % 32;
            landed[s*32 + slot] <= 1'b0;
            pb_sent[s][p] = 1'b1;
          end
          // frames not yet complete at the hole, and those inside the dropped PBs, are lost
          for (int i = expect_q[s].size() - 1; i >= 0; i--)
            if (expect_q[s][i].stop > hole_pb * 512 && expect_q[s][i].start < (high + 1) * 512)
              expect_q[s].delete(i);
          trk_head[s] = high + 1;
          e.kind = 1'b1;
          e.st   = s;
          e.head = high + 1;
          ev_q.push_back(e);
          ev_pending[s]++;
          drop_valid   <= 1'b1;
          drop_station <= 6'(s);
          pb_lost[s][hole_pb] = 1'b0;
          pb_sent[s][hole_pb] = 1'b1;
          $display("discard station %0d at pb %0d, head %0d, new head %0d at %0d", s, hole_pb, trk_head[s], high + 1, cycle);
        end
      end
    end
    @(posedge clk);
    drop_valid <= 1'b0;
    wait_idle(400000);
    for (int s = 0; s < nst; s++)
      check_drained(s);
    icv_corrupt_count = 0;
    $display("random: %0d frames, %0d flagged, %0d ICV events, %0d frame errors, %0d read-error beats",
             rx_frames, rx_flagged, rx_icv_events, rx_frame_errors, rx_read_errors);
    if (bad_st >= 0 && rx_frame_errors < 1)
      fail("no release framing error seen");
    if (rx_read_errors < 1)
      fail("no read error seen");
    if (rx_icv_events < 1)
      fail("no ICV error seen");
  endtask

  // ---------------------------------------------------------------- test 12: a station ready as another retires
  // Station 4 gets one whole-PB frame, stations 5 and 6 get theirs k cycles
  // later, for k from 0 to 119. Some k makes the scanner jump back to station
  // 4 at its retirement just as it passes station 5 or 6.
  task automatic test_retire_race();
    int rounds;
    rounds = 120;
    for (int s = 4; s <= 6; s++) begin
      base[s] = 65520 + s;
      for (int i = 0; i < rounds; i++)
        void'(put_frame(s, 506, 1'b0, 1'b0));
      pb_count[s] = stream[s].size() / 512;
      build_expect(s, 0);
      open_window(s, 0);
    end
    repeat (20) @(posedge clk);
    enable = 1'b1;
    for (int k = 0; k < rounds; k++) begin
      void'(send_pb(4, k));
      repeat (k) @(posedge clk);
      void'(send_pb(5, k));
      void'(send_pb(6, k));
      for (int i = 0; i < 2000 && !(trk_head[4] > k && trk_head[5] > k && trk_head[6] > k); i++)
        @(posedge clk);
      repeat (20 + $urandom % 30) @(posedge clk);
    end
    wait_idle(20000);
    for (int s = 4; s <= 6; s++)
      check_drained(s);
  endtask

  // ---------------------------------------------------------------- test 9, 10: frame across a late PB after the SSN wrap
  // Every window opens at SSN 65535. The third frame starts at byte 446 of SSN 3
  // and ends in SSN 6; SSN 5 arrives only long after the station has stalled,
  // so no turn may advance past SSN 3 until then.
  task automatic test_late(int nst);
    int next_pb [8];
    int late_pb;
    int head_pb;
    int done;
    longint stall_since;
    bit     all_stalled;
    late_pb = 6;
    head_pb = 4;
    for (int s = 0; s < nst; s++) begin
      base[s] = 65535;
      void'(put_frame(s, 1500, 1'b0, 1'b0));
      void'(put_frame(s, 982, 1'b0, 1'b0));
      void'(put_frame(s, 1241, 1'b0, 1'b0));
      while (stream[s].size() < 44 * 512) begin
        int len;
        len = (($urandom % 3) == 0) ? 1 + $urandom % 60 : 1 + $urandom % 1536;
        void'(put_frame(s, len, ($urandom % 19) == 0, 1'b0));
      end
      pad_pb(s);
      pb_count[s] = stream[s].size() / 512;
      build_expect(s, 0);
      pb_lost[s][late_pb] = 1'b1;
      open_window(s, 0);
      next_pb[s] = 0;
    end
    if (all_frames[0][2].start != head_pb * 512 + 446 || all_frames[0][2].stop / 512 != late_pb + 1)
      fail("late-PB case laid out wrongly");
    repeat (20) @(posedge clk);
    enable = 1'b1;

    done = 0;
    stall_since = -1;
    while (done < nst) begin
      @(posedge clk);
      done = 0;
      all_stalled = 1'b1;
      for (int s = 0; s < nst; s++) begin
        if (pb_lost[s][late_pb] && trk_head[s] > head_pb)
          fail($sformatf("station %0d advanced to pb %0d over an incomplete frame", s, trk_head[s]));
        if (!(pb_lost[s][late_pb] && trk_head[s] == head_pb && stalled[s]))
          all_stalled = 1'b0;
        if (next_pb[s] >= pb_count[s]) begin
          done++;
        end else if (($urandom % 8) == 0) begin
          int pick;
          pick = next_pb[s] + $urandom % 4;
          if (pick < pb_count[s] && pick <= trk_head[s] + 31 && !pb_sent[s][pick] && !pb_lost[s][pick])
            void'(send_pb(s, pick));
          while (next_pb[s] < pb_count[s] && (pb_sent[s][next_pb[s]] || pb_lost[s][next_pb[s]]))
            next_pb[s]++;
        end
      end
      // the late PB arrives once every station has sat stalled for a while
      if (all_stalled && stall_since < 0)
        stall_since = cycle;
      if (!all_stalled)
        stall_since = -1;
      if (stall_since >= 0 && cycle - stall_since > 2000) begin
        for (int s = 0; s < nst; s++) begin
          pb_lost[s][late_pb] = 1'b0;
          void'(send_pb(s, late_pb));
          next_pb[s] = late_pb;
        end
        $display("late pb sent at %0d", cycle);
        stall_since = -1;
      end
    end
    wait_idle(400000);
    for (int s = 0; s < nst; s++) begin
      check_drained(s);
      if (pb_lost[s][late_pb])
        fail($sformatf("station %0d never stalled on the late pb", s));
    end
    $display("late: %0d frames, %0d flagged", rx_frames, rx_flagged);
  endtask

  // ---------------------------------------------------------------- one turn per station
  // A station may not be taken again before its previous turn has retired,
  // or the second turn starts from the old head and repeats its advances.
  bit turn_open [ROWS];

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_fetch.cand_pop && !dut.cand_dead) begin
        if (turn_open[dut.cand_station])
          fail($sformatf("station %0d taken while its previous turn is in flight", dut.cand_station));
        turn_open[dut.cand_station] = 1'b1;
      end
      if (dut.retire)
        turn_open[dut.unclaim_station] = 1'b0;
    end
  end

  // ---------------------------------------------------------------- hang watchdog
  longint last_progress;
  int     trace;

  always @(posedge clk) begin
    if ((msdu_tvalid && msdu_tready) || !enable)
      last_progress = cycle;
    if (enable && cycle - last_progress > 30000) begin
      fail("no MSDU progress for 30000 cycles");
      $display("  parse tv %0d st %0d mode %0d rdy %0d pos %0d hb %0d bidx %0d rc %0d ic %0d can %0d fin %0d; fetch %0d; tt w%0d p%0d r%0d; aq %0d settling %0d; cand v%0d ok%0d dead%0d st%0d; claimed %h; ev %0d",
               dut.u_parse.t_valid, dut.u_parse.t_station, dut.u_parse.mode, dut.u_parse.ready, dut.u_parse.pos,
               dut.u_parse.hbeat, dut.u_parse.bidx, dut.u_parse.r_count, dut.u_parse.info_count, dut.u_parse.can,
               dut.u_parse.fin_pending, dut.u_fetch.state, dut.tt_wptr, dut.tt_pptr, dut.tt_rptr, dut.aq_used,
               dut.settling, dut.cand_valid, dut.cand_ready, dut.cand_dead, dut.cand_station, dut.claimed, dut.ev_valid);
      $display("  realign act %0d bq %0d cq %0d rem %0d go %0d", dut.u_realign.active, dut.u_realign.bq_count,
               dut.u_realign.cq_count, dut.u_realign.remain, dut.go);
      for (int s = 0; s < STATIONS; s++)
        if (expect_q[s].size() != 0)
          $display("  station %0d: %0d frames left, next at %0d len %0d, tracker head %0d, stalled %0b, landed %h",
                   s, expect_q[s].size(), expect_q[s][0].start, expect_q[s][0].length, trk_head[s],
                   stalled[s], landed[s*32 +: 32]);
      $display("FAIL test %0d: hang", test);
      $finish;
    end
    if (trace > 0 && enable) begin
      trace--;
      if (arvalid && arready)
        $display("%0d AR %h len %0d", cycle, araddr, arlen);
      if (rvalid && rready)
        $display("%0d R %h last %0d", cycle, rdata[31:0], rlast);
      if (msdu_tvalid && msdu_tready)
        $display("%0d M %h keep %h last %0d user %h", cycle, msdu_tdata[31:0], msdu_tkeep, msdu_tlast, msdu_tuser);
      if (adv_valid && adv_ready)
        $display("%0d ADV %0d", cycle, adv_station);
      if (trace > 100000)
        $display("%0d P tv %0d bv %0d can %0d mode %0d rdy %0d pos %0d hb %0d bidx %0d pop %0d rc %0d ic %0d",
                 cycle, dut.u_parse.t_valid, dut.u_parse.beat_valid, dut.u_parse.can, dut.u_parse.mode,
                 dut.u_parse.ready, dut.u_parse.pos, dut.u_parse.hbeat, dut.u_parse.bidx, dut.u_parse.pop,
                 dut.u_parse.r_count, dut.u_parse.info_count);
      if (ctx_wen)
        $display("%0d CTXW %0d %h", cycle, ctx_waddr, ctx_wdata);
      if (ctx_ren)
        $display("%0d CTXR %0d", cycle, ctx_raddr);
      if (dut.u_fetch.cand_pop)
        $display("%0d TAKE %0d ctx %h n %0d dead %0d", cycle, dut.cand_station, dut.cand_ctx, dut.cand_landed, dut.cand_dead);
      if (dut.u_parse.beat_push)
        $display("%0d BPUSH st %0d bidx %0d", cycle, dut.u_parse.t_station, dut.u_parse.bidx);
      if (dut.u_parse.cmd_push)
        $display("%0d CMD st %0d lane %0d share %0d len %0d pos %0d", cycle, dut.u_parse.t_station, dut.u_parse.cmd_lane,
                 dut.u_parse.cmd_share, dut.u_parse.cmd_header, dut.u_parse.pos);
      if (dut.u_realign.load || dut.u_realign.pops != 0)
        $display("%0d RL load %0d pops %0d left %0d share %0d emit %0d last %0d", cycle, dut.u_realign.load,
                 dut.u_realign.pops, dut.u_realign.leftover, dut.u_realign.c_share, dut.u_realign.emit, dut.u_realign.last);
      if (dut.retire)
        $display("%0d RETIRE %0d", cycle, dut.unclaim_station);
      if (dut.fin_valid)
        $display("%0d FIN %0d", cycle, dut.fin_station);
      if (wev_valid && wev_ready)
        $display("%0d WEV %0d %0d", cycle, wev_station, wev_head);
    end
  end

  // ---------------------------------------------------------------- main
  initial begin
    errors           = 0;
    dw_seq           = 0;
    dw_done          = 0;
    cycle            = 0;
    first_beat_cycle = -1;
    rejects          = 0;
    pb_base          = 12'h5a0;
    max_msdu         = 14'd1536;
    land_delay       = 12;
    row_asked        = 0;
    row_refused      = 0;
    drop_valid       = 1'b0;
    drop_station     = '0;
    if (!$value$plusargs("row_share=%d", row_share))
      row_share = 25;
    for (int s = 0; s < STATIONS; s++) begin
      base[s]       = 0;
      trk_head[s]   = 0;
      ev_pending[s] = 0;
    end
    if (!$value$plusargs("trace=%d", trace))
      trace = 0;
    if (!$value$plusargs("test=%d", test))
      test = 1;
    case (test)
      1: begin lat_min = 20; lat_max = 20; ar_stall = 0;  r_gap = 0;  t_stall = 0;  adv_stall = 0;  end
      2: begin lat_min = 20; lat_max = 20; ar_stall = 0;  r_gap = 0;  t_stall = 0;  adv_stall = 10; end
      4: begin lat_min = 20; lat_max = 20; ar_stall = 0;  r_gap = 0;  t_stall = 0;  adv_stall = 0;  end
      13: begin lat_min = 20; lat_max = 20; ar_stall = 0;  r_gap = 0;  t_stall = 0;  adv_stall = 0;  end
      7: begin lat_min = 4;  lat_max = 30; ar_stall = 20; r_gap = 10; t_stall = 20; adv_stall = 40; end
      default: begin lat_min = 4; lat_max = 30; ar_stall = 30; r_gap = 15; t_stall = 25; adv_stall = 30; end
    endcase
    $display("start test %0d", test);
    reset_dut();
    $display("reset done at %0d", cycle);
    $fflush();
    case (test)
      1: test_burst(1, 1'b1);
      4: test_burst(4, 1'b1);
      2: test_stations();
      5: test_random(1, -1, 0, -1, 1'b1);
      6: test_random(1, -1, -1, 0, 1'b0);
      7: test_burst(1, 1'b0);
      8: test_random(2, 0, 1, -1, 1'b1);
      9: test_late(8);
      10: test_late(1);
      11: test_random(STATIONS, 1, 2, 3, 1'b0);
      12: test_retire_race();
      13: test_burst(STATIONS, 1'b1);
      default: test_random(8, 1, 2, 3, 1'b0);
    endcase
    if (rx_msdu_events != rx_frames)
      fail($sformatf("msdu_event count %0d, frames %0d", rx_msdu_events, rx_frames));
    $display("row port: %0d cycles, %0d kept by the tracker", row_asked, row_refused);
    if (row_share > 0 && row_refused == 0)
      fail("the tracker never kept the row port");
    if (errors == 0)
      $display("PASS test %0d: %0d frames, %0d MSDU bytes", test, rx_frames, rx_msdu_bytes);
    else
      $display("FAIL test %0d: %0d errors", test, errors);
    $finish;
  end

endmodule
