// ============================================================================
// rsm_tb_pkg.sv  Testbench constants, CRC-32, traffic and shared state
// ============================================================================

package rsm_tb_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int MAX_STATIONS = 64;
  localparam int LANES        = 4;
  localparam int PB_WORDS     = 130;
  localparam int BODY_BYTES   = 512;
  localparam int WINDOW       = 32;
  localparam int STATION_SPAN = 16384;
  localparam int SLOTS        = MAX_STATIONS * WINDOW;

  // ---------------------------------------------------------------- verdict codes
  localparam int V_ACCEPTED      = 0;
  localparam int V_DUPLICATE     = 1;
  localparam int V_AHEAD         = 2;
  localparam int V_NO_WINDOW     = 3;
  localparam int V_CRC_ERROR     = 4;
  localparam int V_FRAMING_ERROR = 5;
  localparam int V_BAD_STATION   = 6;
  localparam int V_LANE_DISABLED = 7;

  // ---------------------------------------------------------------- register map
  localparam logic [11:0] R_ID         = 12'h000;
  localparam logic [11:0] R_CTRL       = 12'h004;
  localparam logic [11:0] R_PB_BASE    = 12'h008;
  localparam logic [11:0] R_AGE_LIMIT  = 12'h00C;
  localparam logic [11:0] R_AGE_TICK   = 12'h010;
  localparam logic [11:0] R_MAX_MSDU   = 12'h014;
  localparam logic [11:0] R_STATUS     = 12'h018;
  localparam logic [11:0] R_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] R_IRQ_ENABLE = 12'h020;
  localparam logic [11:0] R_COUNTERS   = 12'h040;

  // Counter index: verdict counters sit at their verdict code, the rest follow.
  localparam int C_LANDED       = 8;
  localparam int C_MSDU         = 9;
  localparam int C_ICV_ERROR    = 10;
  localparam int C_FRAME_ERROR  = 11;
  localparam int C_DISCARD      = 12;
  localparam int C_DISCARD_DATA = 13;
  localparam int C_WRITE_ERROR  = 14;
  localparam int C_READ_ERROR   = 15;
  localparam int COUNTERS       = 16;

  localparam int IRQ_CRC     = 0;
  localparam int IRQ_FRAMING = 1;
  localparam int IRQ_DISCARD = 2;
  localparam int IRQ_WRITE   = 3;
  localparam int IRQ_READ    = 4;
  localparam int IRQ_ICV     = 5;

  // ---------------------------------------------------------------- transmission kinds
  localparam int K_GOOD      = 0;
  localparam int K_CRC_BODY  = 1;
  localparam int K_CRC_CHECK = 2;
  localparam int K_SHORT     = 3;
  localparam int K_LONG      = 4;
  localparam int K_TAIL      = 5;

  // ---------------------------------------------------------------- frame fates
  localparam int FATE_OPEN = 0;
  localparam int FATE_MUST = 1;
  localparam int FATE_MAY  = 2;
  localparam int FATE_DROP = 3;

  // ---------------------------------------------------------------- random streams
  localparam int RS_GEN   = 0;
  localparam int RS_LANE  = 1;
  localparam int RS_PBMEM = 5;
  localparam int RS_MSDU  = 6;
  localparam int RS_SACK  = 7;
  localparam int RS_CFG   = 8;
  localparam int RS_TEST  = 9;
  localparam int RS_FILL  = 10;

  // ---------------------------------------------------------------- run state
  // Stations tracked by the block, read from ID[7:0] at bring-up. Storage is sized for the largest block.
  int     stations     = MAX_STATIONS;
  longint cycle_now    = 0;
  int     errors       = 0;
  string  first_error  = "";
  bit     aging_on     = 1'b0;
  bit     core_in_reset = 1'b1;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 40)
      $display("BENCH FAIL cycle %0d (%0t): %s", cycle_now, $time, message);
  endfunction

  // ---------------------------------------------------------------- pseudo-random numbers
  longint unsigned prng_state [16];

  function automatic void prng_seed(int unsigned seed);
    for (int i = 0; i < 16; i++) begin
      prng_state[i] = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) * 16 + 64'(i) + 1);
      prng_state[i] ^= 64'hD1B5_4A32_D192_ED03;
    end
  endfunction

  function automatic int unsigned rnd(int source);
    longint unsigned x;
    x = prng_state[source];
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    prng_state[source] = x;
    return 32'((x * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int rnd_range(int source, int low, int high);
    if (high <= low)
      return low;
    return low + int'(rnd(source) % 32'(high - low + 1));
  endfunction

  function automatic bit rnd_pct(int source, int pct);
    if (pct <= 0)
      return 1'b0;
    if (pct >= 100)
      return 1'b1;
    return (rnd(source) % 100) < 32'(pct);
  endfunction

  // ---------------------------------------------------------------- CRC-32 (reflected 0xEDB88320)
  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    /* verilator no_inline_task */
    logic [31:0] c;
    c = crc ^ {24'h0, data};
    for (int k = 0; k < 8; k++)
      c = c[0] ? (32'hEDB8_8320 ^ (c >> 1)) : (c >> 1);
    return c;
  endfunction

  function automatic logic [31:0] crc_text(string text);
    /* verilator no_inline_task */
    logic [31:0] c;
    c = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++)
      c = crc_byte(c, text[i]);
    return ~c;
  endfunction

  function automatic logic [31:0] pb_crc(logic [31:0] header, logic [4095:0] body);
    /* verilator no_inline_task */
    logic [31:0] c;
    c = 32'hFFFF_FFFF;
    for (int i = 0; i < 4; i++)
      c = crc_byte(c, header[8*i +: 8]);
    for (int i = 0; i < BODY_BYTES; i++)
      c = crc_byte(c, body[8*i +: 8]);
    return ~c;
  endfunction

  // ---------------------------------------------------------------- station byte streams
  typedef struct packed {
    int start;
    int len;
    int header;
  } frame_t;

  byte unsigned stream        [MAX_STATIONS][$];
  frame_t       frames        [MAX_STATIONS][$];
  int           frame_err     [MAX_STATIONS][$];
  int           frame_fate    [MAX_STATIONS][$];
  int           frame_got     [MAX_STATIONS][$];
  int           seg_boundary  [MAX_STATIONS][$];
  bit           seg_ack       [MAX_STATIONS][$];
  int           seg_inflight  [MAX_STATIONS][$];
  bit           seg_abandoned [MAX_STATIONS][$];
  bit           seg_sent      [MAX_STATIONS][$];
  int           seg_epoch     [MAX_STATIONS][$];
  longint       seg_landed_at [MAX_STATIONS][$];
  int           ssn_base      [MAX_STATIONS];
  int           snd_oldest    [MAX_STATIONS];
  int           snd_plan      [MAX_STATIONS];

  int gen_len_min = 40;
  int gen_len_max = 1536;
  int gen_pad_pct = 10;
  bit gen_noise   = 1'b0;

  function automatic void stream_push(int s, byte unsigned value);
    stream[s].push_back(value);
    if (stream[s].size() % BODY_BYTES == 1) begin
      seg_boundary[s].push_back(-1);
      seg_ack[s].push_back(1'b0);
      seg_inflight[s].push_back(0);
      seg_abandoned[s].push_back(1'b0);
      seg_sent[s].push_back(1'b0);
      seg_epoch[s].push_back(-1);
      seg_landed_at[s].push_back(-1);
    end
  endfunction

  function automatic int stream_room(int s);
    return BODY_BYTES - (stream[s].size() % BODY_BYTES);
  endfunction

  function automatic void gen_fill(int s, int count);
    for (int i = 0; i < count; i++)
      stream_push(s, 8'(rnd(RS_FILL)));
  endfunction

  function automatic int frame_end_seg(int s, int i);
    return (frames[s][i].start + frames[s][i].len + 5) / BODY_BYTES;
  endfunction

  function automatic int frame_start_seg(int s, int i);
    return frames[s][i].start / BODY_BYTES;
  endfunction

  // one MAC frame: header, MSDU, ICV
  function automatic int gen_frame(int s, int len, bit bad_icv = 1'b0);
    int          start;
    int          index;
    logic [31:0] icv;
    byte unsigned value;
    if (stream_room(s) < 2)
      gen_fill(s, stream_room(s));
    start = stream[s].size();
    index = frames[s].size();
    stream_push(s, 8'(len));
    stream_push(s, 8'(len >> 8));
    for (int i = 0; i < len; i++) begin
      if (i == 0)
        value = 8'(index);
      else if (i == 1)
        value = 8'(index >> 8);
      else if (i == 2)
        value = 8'(s);
      else
        value = 8'(rnd(RS_FILL));
      stream_push(s, value);
    end
    icv = 32'hFFFF_FFFF;
    for (int i = 0; i < len + 2; i++)
      icv = crc_byte(icv, stream[s][start + i]);
    icv = ~icv;
    if (bad_icv)
      icv ^= 32'h0000_0100;
    for (int i = 0; i < 4; i++)
      stream_push(s, icv[8*i +: 8]);
    if (seg_boundary[s][start / BODY_BYTES] < 0)
      seg_boundary[s][start / BODY_BYTES] = start % BODY_BYTES;
    frames[s].push_back('{start: start, len: len, header: len});
    frame_err[s].push_back(bad_icv ? 1 : 0);
    frame_fate[s].push_back(FATE_OPEN);
    frame_got[s].push_back(0);
    return index;
  endfunction

  // A length header that the release must reject; only the two header bytes are laid down.
  function automatic int gen_bad_header(int s, int value);
    int start;
    int index;
    if (stream_room(s) < 2)
      gen_fill(s, stream_room(s));
    start = stream[s].size();
    index = frames[s].size();
    stream_push(s, 8'(value));
    stream_push(s, 8'(value >> 8));
    if (seg_boundary[s][start / BODY_BYTES] < 0)
      seg_boundary[s][start / BODY_BYTES] = start % BODY_BYTES;
    frames[s].push_back('{start: start, len: 0, header: value});
    frame_err[s].push_back(0);
    frame_fate[s].push_back(FATE_DROP);
    frame_got[s].push_back(0);
    return index;
  endfunction

  // padding to the end of the PB
  function automatic void gen_pad(int s);
    int room;
    room = stream_room(s);
    if (room == BODY_BYTES)
      return;
    if (room >= 2) begin
      stream_push(s, 8'h00);
      stream_push(s, 8'h00);
      gen_fill(s, room - 2);
    end else begin
      gen_fill(s, room);
    end
  endfunction

  function automatic int seg_total(int s);
    return stream[s].size() / BODY_BYTES;
  endfunction

  function automatic int gen_random_len();
    int pick;
    pick = rnd_range(RS_GEN, 0, 99);
    if (pick < 20)
      return rnd_range(RS_GEN, gen_len_min, (gen_len_min + 100 < gen_len_max) ? gen_len_min + 100 : gen_len_max);
    if (pick < 45)
      return gen_len_max;
    return rnd_range(RS_GEN, gen_len_min, gen_len_max);
  endfunction

  // frames and padding to a PB count
  function automatic void gen_to_segs(int s, int segs);
    int target;
    int remaining;
    int len;
    int unused;
    target = segs * BODY_BYTES;
    forever begin
      remaining = target - stream[s].size();
      if (stream_room(s) < 2)
        remaining -= stream_room(s);
      if (remaining < gen_len_min + 6)
        break;
      len = gen_random_len();
      if (len > remaining - 6)
        len = remaining - 6;
      unused = gen_frame(s, len);
      if (rnd_pct(RS_GEN, gen_pad_pct))
        gen_pad(s);
    end
    while (stream[s].size() < target) begin
      if (stream_room(s) == BODY_BYTES) begin
        stream_push(s, 8'h00);
        stream_push(s, 8'h00);
      end
      gen_pad(s);
    end
    snd_plan[s] = seg_total(s);
  endfunction

  function automatic logic [4095:0] seg_body(int s, int seg);
    logic [4095:0] body;
    for (int i = 0; i < BODY_BYTES; i++)
      body[8*i +: 8] = stream[s][seg * BODY_BYTES + i];
    return body;
  endfunction

  function automatic logic [15:0] seg_ssn(int s, int seg);
    return 16'(ssn_base[s] + seg);
  endfunction

  function automatic int ssn_seg(int s, logic [15:0] ssn);
    int seg;
    seg = int'(16'(ssn - 16'(ssn_base[s])));
    if (seg >= seg_boundary[s].size())
      return -1;
    return seg;
  endfunction

  function automatic logic [31:0] seg_header(int s, int seg, bit oldest);
    logic [31:0] header;
    int          boundary;
    header = '0;
    boundary = seg_boundary[s][seg];
    header[15:0] = seg_ssn(s, seg);
    header[25] = boundary >= 0;
    header[26] = oldest;
    if (boundary >= 0)
      header[24:16] = 9'(boundary);
    else if (gen_noise)
      header[24:16] = 9'(rnd(RS_GEN));
    if (gen_noise)
      header[31:27] = 5'(rnd(RS_GEN));
    return header;
  endfunction

  // ---------------------------------------------------------------- transmissions
  typedef struct packed {
    int          lane;
    int          station;
    int          seg;
    int          kind;
    int          nwords;
    int          tail_of;
    int          tail_from;
    int          status;
    int          expect_verdict;
    int          expect_head;
    int          expect_active;
    int          verdict;
    int          head_seen;
    logic [31:0] header;
    logic [31:0] check;
    logic [7:0]  tag;
    longint      start_cycle;
    longint      first_cycle;
    longint      last_cycle;
    longint      sack_cycle;
  } tx_t;

  tx_t           tx        [$];
  logic [4095:0] tx_body   [$];
  logic [7:0]    lane_tag  [LANES];
  int            lane_queue [LANES][$];
  int            lane_wait  [LANES][$];
  int            lane_current [LANES];
  int            lane_word    [LANES];
  int            lane_gap_pct [LANES];
  bit            lane_measure = 1'b0;
  longint        lane_stalls [LANES];

  function automatic logic [31:0] filler_word(int id, int index);
    /* verilator no_inline_task */
    logic [31:0] x;
    x = 32'(id) * 32'h9E37_79B1 ^ 32'(index) * 32'h85EB_CA6B;
    return x ^ (x >> 15);
  endfunction

  function automatic logic [31:0] tx_word(int id, int index);
    int base;
    int i;
    base = id;
    i = index;
    if (tx[id].kind == K_TAIL) begin
      base = tx[id].tail_of;
      i = index + tx[id].tail_from;
    end
    if (i == 0)
      return tx[base].header;
    if (i <= 128)
      return tx_body[base][(i - 1) * 32 +: 32];
    if (i == 129)
      return tx[base].check;
    return filler_word(base, i);
  endfunction

  function automatic int tx_status(int id);
    logic [31:0] c;
    logic [31:0] w;
    if (tx[id].nwords != PB_WORDS)
      return V_FRAMING_ERROR;
    c = 32'hFFFF_FFFF;
    for (int i = 0; i < 129; i++) begin
      w = tx_word(id, i);
      for (int b = 0; b < 4; b++)
        c = crc_byte(c, w[8*b +: 8]);
    end
    return (~c == tx_word(id, 129)) ? V_ACCEPTED : V_CRC_ERROR;
  endfunction

  function automatic int tx_new(int lane, int station, int seg, logic [31:0] header,
                                logic [4095:0] body, int kind, int nwords);
    tx_t t;
    int  id;
    int  flip;
    t = '0;
    id = tx.size();
    t.lane = lane;
    t.station = station;
    t.seg = seg;
    t.kind = kind;
    t.nwords = nwords;
    t.tail_of = -1;
    t.expect_verdict = -1;
    t.expect_head = -1;
    t.expect_active = -1;
    t.verdict = -1;
    t.head_seen = -1;
    t.header = header;
    t.check = pb_crc(header, body);
    t.tag = lane_tag[lane];
    t.first_cycle = -1;
    t.last_cycle = -1;
    t.sack_cycle = -1;
    lane_tag[lane] = lane_tag[lane] + 8'd1;
    if (kind == K_CRC_BODY) begin
      flip = rnd_range(RS_GEN, 0, 4095);
      body[flip] = ~body[flip];
    end
    if (kind == K_CRC_CHECK)
      t.check ^= 32'(rnd_range(RS_GEN, 1, 255)) << (8 * rnd_range(RS_GEN, 0, 3));
    tx.push_back(t);
    tx_body.push_back(body);
    tx[id].status = tx_status(id);
    return id;
  endfunction

  // one transmission of a stream PB
  function automatic int tx_seg(int lane, int s, int seg, bit oldest, int kind = K_GOOD, int nwords = PB_WORDS);
    int id;
    id = tx_new(lane, s, seg, seg_header(s, seg, oldest), seg_body(s, seg), kind, nwords);
    seg_inflight[s][seg]++;
    seg_sent[s][seg] = 1'b1;
    return id;
  endfunction

  // The rest of a PB cut by a core reset; the receiver sees it as a PB of its own.
  function automatic int tx_tail(int id, int from);
    tx_t t;
    int  base;
    int  offset;
    int  tail;
    base = id;
    offset = from;
    if (tx[id].kind == K_TAIL) begin
      base = tx[id].tail_of;
      offset = from + tx[id].tail_from;
    end
    t = tx[id];
    tail = tx.size();
    t.kind = K_TAIL;
    t.seg = -1;
    t.tail_of = base;
    t.tail_from = offset;
    t.nwords = tx[base].nwords - offset;
    t.expect_verdict = -1;
    t.expect_head = -1;
    t.expect_active = -1;
    t.verdict = -1;
    t.first_cycle = -1;
    t.last_cycle = -1;
    t.sack_cycle = -1;
    tx.push_back(t);
    tx_body.push_back('0);
    tx[tail].header = tx_word(tail, 0);
    tx[tail].status = tx_status(tail);
    return tail;
  endfunction

  // A PB that is not part of any stream, used to read back a station's window state.
  function automatic int tx_probe(int lane, int s, logic [15:0] ssn, bit oldest, int kind = K_GOOD, int nwords = PB_WORDS);
    logic [4095:0] body;
    logic [31:0]   header;
    for (int i = 0; i < 128; i++)
      body[32*i +: 32] = rnd(RS_GEN);
    header = '0;
    header[15:0] = ssn;
    header[26] = oldest;
    return tx_new(lane, s, -1, header, body, kind, nwords);
  endfunction

  function automatic void tx_send(int id);
    lane_queue[tx[id].lane].push_back(id);
  endfunction

  function automatic void tx_expect(int id, int verdict, int head = -1, int active = -1);
    tx[id].expect_verdict = verdict;
    tx[id].expect_head = head;
    tx[id].expect_active = active;
  endfunction

  function automatic bit lanes_idle();
    for (int l = 0; l < LANES; l++)
      if (lane_queue[l].size() != 0 || lane_current[l] >= 0 || lane_wait[l].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------- sender model
  function automatic void snd_advance_oldest(int s);
    while (snd_oldest[s] < seg_ack[s].size() && (seg_ack[s][snd_oldest[s]] || seg_abandoned[s][snd_oldest[s]]))
      snd_oldest[s]++;
  endfunction

  // lowest PB to send
  function automatic int snd_pick(int s, int skip = 0);
    int limit;
    limit = snd_oldest[s] + WINDOW;
    if (limit > snd_plan[s])
      limit = snd_plan[s];
    for (int seg = snd_oldest[s]; seg < limit; seg++) begin
      if (!seg_ack[s][seg] && !seg_abandoned[s][seg] && seg_inflight[s][seg] == 0) begin
        if (skip == 0)
          return seg;
        skip--;
      end
    end
    return -1;
  endfunction

  function automatic bit snd_done(int s);
    snd_advance_oldest(s);
    return snd_oldest[s] >= snd_plan[s];
  endfunction

  function automatic bit snd_busy(int s);
    for (int seg = 0; seg < seg_inflight[s].size(); seg++)
      if (seg_inflight[s][seg] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // A core reset loses every record not yet taken and every PB not yet verdicted. Each station's
  // sender then starts a new section at its first PB not yet acknowledged that a lane still holds,
  // or past everything it has sent, and gives up the PBs below it.
  function automatic void traffic_core_reset();
    int held [MAX_STATIONS];
    int id;
    int s;
    int start;
    for (int i = 0; i < MAX_STATIONS; i++)
      held[i] = -1;

    for (int l = 0; l < LANES; l++) begin
      foreach (lane_queue[l][i]) begin
        id = lane_queue[l][i];
        if (tx[id].seg >= 0)
          seg_inflight[tx[id].station][tx[id].seg]--;
      end
      lane_queue[l].delete();
      foreach (lane_wait[l][i]) begin
        id = lane_wait[l][i];
        if (tx[id].seg >= 0)
          seg_inflight[tx[id].station][tx[id].seg]--;
      end
      lane_wait[l].delete();
      id = lane_current[l];
      if (id >= 0 && lane_word[l] > 0) begin
        if (tx[id].seg >= 0)
          seg_inflight[tx[id].station][tx[id].seg]--;
        lane_current[l] = tx_tail(id, lane_word[l]);
        lane_word[l] = 0;
      end else if (id >= 0 && tx[id].seg >= 0 && !seg_ack[tx[id].station][tx[id].seg]) begin
        s = tx[id].station;
        if (held[s] < 0 || tx[id].seg < held[s])
          held[s] = tx[id].seg;
      end
    end

    for (s = 0; s < stations; s++) begin
      if (seg_ack[s].size() == 0)
        continue;
      start = held[s];
      if (start < 0) begin
        start = 0;
        for (int seg = 0; seg < seg_sent[s].size(); seg++)
          if (seg_sent[s][seg] || seg_ack[s][seg])
            start = seg + 1;
      end
      for (int seg = 0; seg < seg_ack[s].size(); seg++) begin
        if (seg < start && !seg_ack[s][seg])
          seg_abandoned[s][seg] = 1'b1;
        if (seg >= start)
          seg_ack[s][seg] = 1'b0;
        seg_epoch[s][seg] = -1;
      end
      snd_oldest[s] = start;
      snd_advance_oldest(s);
      foreach (frames[s][i])
        if (!frame_got[s][i] && frame_fate[s][i] != FATE_DROP && frame_start_seg(s, i) < start)
          frame_fate[s][i] = FATE_MAY;
    end
  endfunction

  // ---------------------------------------------------------------- lane enable history
  typedef struct packed {
    longint     from_cycle;
    longint     to_cycle;
    logic [3:0] prior;
    logic [3:0] after;
  } ctrl_event_t;

  ctrl_event_t ctrl_history [$];

  // Returns 1 when the lane was enabled at that cycle, 0 when disabled, 2 when a write was in flight.
  function automatic int lane_enable_at(int lane, longint at);
    int state;
    state = 0;
    foreach (ctrl_history[i]) begin
      if (at > ctrl_history[i].to_cycle)
        state = ctrl_history[i].after[lane];
      else if (at >= ctrl_history[i].from_cycle && ctrl_history[i].prior[lane] != ctrl_history[i].after[lane])
        state = 2;
      else if (at >= ctrl_history[i].from_cycle)
        state = ctrl_history[i].after[lane];
    end
    return state;
  endfunction

  // ---------------------------------------------------------------- packet buffer model state
  logic [31:0]   pb_base_addr = 32'h0;
  logic [127:0]  pb_mem    [int unsigned];
  logic [127:0]  pb_wimage [int unsigned];
  int            pbm_aw_stall    = 0;
  int            pbm_w_stall     = 0;
  int            pbm_b_delay_max = 0;
  bit            pbm_b_reorder   = 1'b0;
  bit            pbm_b_hold [LANES];
  int            pbm_ar_stall    = 0;
  int            pbm_r_latency   = 6;
  int            pbm_r_jitter    = 0;
  int            pbm_r_gap       = 0;
  int            pbm_werr_burst  = -1;
  int            pbm_rerr_beat   = -1;
  int            pbm_werr_count  = 0;
  int            pbm_rerr_count  = 0;
  int            pbm_outstanding = 0;
  int            pbm_w_partial   = 0;
  int            pbm_r_open      = 0;
  longint        pbm_aw_count    = 0;
  longint        pbm_ar_count    = 0;
  bit            pbm_w_hold      = 1'b0;
  int            pbm_w_every     = 1;

  typedef struct packed {
    int            station;
    int            slot;
    int            lane;
    logic [7:0]    error_mask;
    longint        cycle;
    logic [4095:0] body;
  } landing_t;

  landing_t landing_q [$];

  // ---------------------------------------------------------------- receivers
  typedef struct packed {
    logic [63:0] data;
    longint      cycle;
  } sack_event_t;

  sack_event_t sack_q [$];
  int          sack_ready_pct = 100;

  typedef struct packed {
    int     station;
    int     len;
    bit     error;
    longint first_cycle;
    longint last_cycle;
  } msdu_event_t;

  msdu_event_t  msdu_q [$];
  byte unsigned msdu_bytes [$];
  int           msdu_ready_pct = 100;
  bit           msdu_hold      = 1'b0;
  bit           msdu_busy      = 1'b0;
  bit           rel_measure    = 1'b0;
  longint       rel_first      = -1;
  longint       rel_last       = -1;
  longint       rel_bytes      = 0;

  int           cfg_delay_max  = 0;

  // ---------------------------------------------------------------- register access requests
  bit           cfg_w_request = 1'b0;
  logic [11:0]  cfg_w_address;
  logic [31:0]  cfg_w_data;
  logic [3:0]   cfg_w_strobe;
  int           cfg_w_order;
  logic [1:0]   cfg_w_resp;
  bit           cfg_w_done;
  bit           cfg_r_request = 1'b0;
  logic [11:0]  cfg_r_address;
  logic [31:0]  cfg_r_data;
  logic [1:0]   cfg_r_resp;
  bit           cfg_r_done;

endpackage
