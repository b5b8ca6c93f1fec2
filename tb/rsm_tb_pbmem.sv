// ============================================================================
// rsm_tb_pbmem.sv  Packet-buffer memory, AXI4 slave with stalls and errors
// ============================================================================

module rsm_tb_pbmem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  import rsm_tb_pkg::*;

  typedef struct packed {
    int rel;
    int id;
  } write_address_t;

  typedef struct packed {
    int     rel;
    int     resp;
    longint due;
  } write_response_t;

  typedef struct packed {
    int     rel;
    int     beats;
    longint due;
  } read_request_t;

  write_address_t  aw_q [$];
  logic [511:0]    w_q [$];
  write_response_t b_q [LANES][$];
  read_request_t   ar_q [$];

  logic [511:0] w_burst;
  int           w_beat;
  int           r_beat;
  int           b_lane;
  bit           slot_valid  [SLOTS];
  logic [7:0]   slot_wmask  [SLOTS];
  logic [7:0]   slot_bmask  [SLOTS];
  logic [7:0]   slot_emask  [SLOTS];
  int           slot_lane   [SLOTS];
  int           slot_reads  [SLOTS];

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bid = '0;
    bresp = '0;
    bvalid = 1'b0;
    arready = 1'b0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    rvalid = 1'b0;
    w_burst = '0;
    w_beat = 0;
    r_beat = 0;
    b_lane = 0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_valid[i] = 1'b0;
      slot_wmask[i] = '0;
      slot_bmask[i] = '0;
      slot_emask[i] = '0;
      slot_lane[i] = -1;
      slot_reads[i] = 0;
    end
  end

  function automatic int relative(logic [31:0] address);
    return int'(address - pb_base_addr);
  endfunction

  function automatic bit in_area(logic [31:0] address);
    logic [31:0] offset;
    offset = address - pb_base_addr;
    return address >= pb_base_addr && offset < 32'(stations * STATION_SPAN);
  endfunction

  // ---------------------------------------------------------------- burst commit
  function automatic void commit(write_address_t aw, logic [511:0] data);
    int          slot;
    int          burst;
    int          resp;
    int unsigned word;
    logic [127:0] beat;
    slot = aw.rel / BODY_BYTES;
    burst = (aw.rel % BODY_BYTES) / 64;
    resp = 0;
    if (pbm_werr_burst >= 0 && aw.rel == pbm_werr_burst) begin
      resp = 2;
      pbm_werr_burst = -1;
      pbm_werr_count++;
    end
    for (int i = 0; i < 4; i++) begin
      word = 32'(aw.rel / 16 + i);
      beat = data[128*i +: 128];
      pb_wimage[word] = beat;
      // A burst answered with an error keeps corrupted data, so the frames in it fail their ICV.
      pb_mem[word] = (resp != 0) ? ~beat : beat;
    end
    b_q[aw.id].push_back('{rel: aw.rel, resp: resp, due: cycle_now + rnd_range(RS_PBMEM, 0, pbm_b_delay_max)});
    pbm_outstanding++;
  endfunction

  // ---------------------------------------------------------------- landing
  function automatic void response_done(int id, write_response_t b);
    int       slot;
    int       burst;
    landing_t land;
    slot = b.rel / BODY_BYTES;
    burst = (b.rel % BODY_BYTES) / 64;
    pbm_outstanding--;
    slot_bmask[slot][burst] = 1'b1;
    if (b.resp != 0)
      slot_emask[slot][burst] = 1'b1;
    if (slot_bmask[slot] == 8'hFF) begin
      land.station = slot / WINDOW;
      land.slot = slot % WINDOW;
      land.lane = slot_lane[slot];
      land.error_mask = slot_emask[slot];
      land.cycle = cycle_now;
      for (int i = 0; i < 32; i++)
        land.body[128*i +: 128] = pb_wimage[32'(slot * 32 + i)];
      landing_q.push_back(land);
      slot_valid[slot] = 1'b1;
      slot_wmask[slot] = '0;
      slot_bmask[slot] = '0;
      slot_emask[slot] = '0;
      slot_lane[slot] = -1;
    end
  endfunction

  // ---------------------------------------------------------------- channels
  always @(posedge clk) begin
    write_address_t  aw;
    write_response_t b;
    read_request_t   ar;
    int              rel;
    int              slot;
    int              burst;
    int              pick;
    bit              found;

    if (!rst_n) begin
      if (awvalid || wvalid || arvalid)
        fail($sformatf("packet buffer: AW/W/AR valid (%0b%0b%0b) while rst_core_n is asserted", awvalid, wvalid, arvalid));
      aw_q.delete();
      w_q.delete();
      ar_q.delete();
      for (int l = 0; l < LANES; l++)
        b_q[l].delete();
      w_beat = 0;
      r_beat = 0;
      pbm_outstanding = 0;
      pbm_w_partial = 0;
      pbm_r_open = 0;
      for (int i = 0; i < SLOTS; i++) begin
        slot_valid[i] = 1'b0;
        slot_wmask[i] = '0;
        slot_bmask[i] = '0;
        slot_emask[i] = '0;
        slot_lane[i] = -1;
        slot_reads[i] = 0;
      end
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else begin

      // write address
      if (awvalid && awready) begin
        rel = relative(awaddr);
        slot = rel / BODY_BYTES;
        burst = (rel % BODY_BYTES) / 64;
        if (awlen != 8'd3 || awsize != 3'd4 || awburst != 2'b01)
          fail($sformatf("packet buffer: AW addr %08h len %0d size %0d burst %0d, expected len 3 size 4 INCR",
                         awaddr, awlen, awsize, awburst));
        if (!in_area(awaddr) || awaddr[5:0] != 6'd0) begin
          fail($sformatf("packet buffer: AW addr %08h outside the area at PB_BASE %08h or not 64-byte aligned",
                         awaddr, pb_base_addr));
        end else begin
          if (slot_wmask[slot] == 8'h00) begin
            slot_valid[slot] = 1'b0;
            slot_lane[slot] = awid;
            if (slot_reads[slot] != 0)
              fail($sformatf("packet buffer: write to station %0d slot %0d while a read of it is outstanding",
                             slot / WINDOW, slot % WINDOW));
          end
          if (slot_lane[slot] != awid)
            fail($sformatf("packet buffer: burst %0d of station %0d slot %0d has AWID %0d, earlier bursts %0d",
                           burst, slot / WINDOW, slot % WINDOW, awid, slot_lane[slot]));
          if (slot_wmask[slot][burst])
            fail($sformatf("packet buffer: burst %0d of station %0d slot %0d written twice for one PB",
                           burst, slot / WINDOW, slot % WINDOW));
          slot_wmask[slot][burst] = 1'b1;
          aw_q.push_back('{rel: rel, id: int'(awid)});
          pbm_aw_count++;
        end
      end

      // write data
      if (wvalid && wready) begin
        if (wstrb != 16'hFFFF)
          fail($sformatf("packet buffer: WSTRB %04h, expected all ones", wstrb));
        w_burst[128*w_beat +: 128] = wdata;
        if (wlast != (w_beat == 3))
          fail($sformatf("packet buffer: WLAST %0b on beat %0d of a four-beat burst", wlast, w_beat));
        if (wlast || w_beat == 3) begin
          w_q.push_back(w_burst);
          w_beat = 0;
        end else begin
          w_beat++;
        end
      end
      while (aw_q.size() != 0 && w_q.size() != 0)
        commit(aw_q.pop_front(), w_q.pop_front());

      // write response
      if (bvalid && bready) begin
        b = b_q[b_lane].pop_front();
        response_done(b_lane, b);
      end
      if (!bvalid || bready) begin
        found = 1'b0;
        pick = pbm_b_reorder ? rnd_range(RS_PBMEM, 0, LANES - 1) : 0;
        for (int i = 0; i < LANES && !found; i++) begin
          int l;
          l = (pick + i) % LANES;
          if (b_q[l].size() != 0 && !pbm_b_hold[l] && b_q[l][0].due <= cycle_now) begin
            found = 1'b1;
            b_lane = l;
          end
        end
        if (found && !pbm_b_reorder) begin
          // Without reordering, the oldest response goes first.
          longint oldest;
          oldest = -1;
          for (int l = 0; l < LANES; l++)
            if (b_q[l].size() != 0 && !pbm_b_hold[l] && b_q[l][0].due <= cycle_now)
              if (oldest < 0 || b_q[l][0].due < oldest) begin
                oldest = b_q[l][0].due;
                b_lane = l;
              end
        end
        bvalid <= found;
        bid <= 2'(b_lane);
        bresp <= found ? 2'(b_q[b_lane][0].resp) : 2'b00;
      end

      // read address
      if (arvalid && arready) begin
        rel = relative(araddr);
        slot = rel / BODY_BYTES;
        if (arsize != 3'd4 || arburst != 2'b01)
          fail($sformatf("packet buffer: AR addr %08h size %0d burst %0d, expected size 4 INCR", araddr, arsize, arburst));
        if (!in_area(araddr) || araddr[3:0] != 4'd0 || (rel % BODY_BYTES) + (int'(arlen) + 1) * 16 > BODY_BYTES) begin
          fail($sformatf("packet buffer: AR addr %08h len %0d outside one PB of the area at PB_BASE %08h",
                         araddr, arlen, pb_base_addr));
        end else begin
          if (!slot_valid[slot])
            fail($sformatf("packet buffer: read of station %0d slot %0d (addr %08h len %0d) that has not landed",
                           slot / WINDOW, slot % WINDOW, araddr, arlen));
          slot_reads[slot]++;
          pbm_ar_count++;
          ar_q.push_back('{rel: rel, beats: int'(arlen) + 1,
                           due: cycle_now + pbm_r_latency + rnd_range(RS_PBMEM, 0, pbm_r_jitter)});
          pbm_outstanding++;
        end
      end

      // read data
      if (rvalid && rready) begin
        r_beat++;
        if (rlast) begin
          ar = ar_q.pop_front();
          slot_reads[ar.rel / BODY_BYTES]--;
          pbm_outstanding--;
          r_beat = 0;
        end
      end
      if (!rvalid || rready) begin
        if (ar_q.size() != 0 && ar_q[0].due <= cycle_now && !rnd_pct(RS_PBMEM, pbm_r_gap)) begin
          int unsigned word;
          rel = ar_q[0].rel + 16 * r_beat;
          word = 32'(rel / 16);
          rdata <= pb_mem.exists(word) ? pb_mem[word] : {4{32'hDEAD_BEEF}};
          rresp <= 2'b00;
          if (pbm_rerr_beat >= 0 && rel == pbm_rerr_beat) begin
            rresp <= 2'b10;
            pbm_rerr_beat = -1;
            pbm_rerr_count++;
          end
          rlast <= r_beat == ar_q[0].beats - 1;
          rvalid <= 1'b1;
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end

      pbm_w_partial = w_beat;
      pbm_r_open = ar_q.size();
      awready <= !rnd_pct(RS_PBMEM, pbm_aw_stall);
      wready <= !rnd_pct(RS_PBMEM, pbm_w_stall) && !pbm_w_hold && cycle_now % pbm_w_every == 0;
      arready <= !rnd_pct(RS_PBMEM, pbm_ar_stall);
    end
  end

endmodule
