// ============================================================================
// rsm_ingress.sv  PB lane: CRC check, staging slots, verdict request
// ============================================================================

module rsm_ingress
  import rsm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_enable,
  input  logic        core_ready,

  input  logic [31:0] rx_tdata,
  input  logic        rx_tvalid,
  output logic        rx_tready,
  input  logic        rx_tlast,
  input  logic [13:0] rx_tuser,

  output logic        stg_wen,
  output logic [8:0]  stg_waddr,
  output logic [31:0] stg_wdata,

  output logic        vreq_valid,
  input  logic        vreq_ready,
  output logic [2:0]  vreq_status,
  output logic [5:0]  vreq_station,
  output logic [15:0] vreq_ssn,
  output logic [7:0]  vreq_tag,
  output logic        vreq_oldest,
  output logic        vreq_boundary,
  output logic [8:0]  vreq_offset,
  input  logic        vrsp_valid,
  input  logic        vrsp_accept,

  output logic        pb_valid,
  input  logic        pb_ready,
  output logic [1:0]  pb_slot,
  output logic [5:0]  pb_station,
  output logic [15:0] pb_ssn,
  input  logic        slot_free_valid,
  input  logic [1:0]  slot_free,

  output logic        no_free_slot
);

  typedef struct packed {
    logic [1:0]  slot;
    logic [5:0]  station;
    logic [15:0] ssn;
  } queue_entry_t;

  // ---------------------------------------------------------------- declarations
  logic        accept;
  logic        at_start;
  logic        start_next;
  logic        ready_next;

  logic [31:0] in_data;
  logic        in_valid;
  logic        in_last;
  logic        in_first;

  logic [15:0] header_ssn;
  logic [8:0]  header_offset;
  logic        header_boundary;
  logic        header_oldest;
  logic [5:0]  header_station;
  logic [7:0]  header_tag;
  logic        header_disabled;

  logic [2:0]  busy;
  logic [2:0]  busy_next;
  logic [2:0]  free_mask;
  logic [2:0]  remaining;
  logic [2:0]  alloc_mask;
  logic [1:0]  alloc_slot;
  logic [1:0]  current_slot;
  logic        allocate;
  logic        one_free;
  logic        two_free;
  logic        slot_ok;

  logic        verdict_pending;
  logic [1:0]  verdict_slot;
  logic        hold;
  logic        hold_block;
  logic        consume;
  logic        send_request;

  logic [7:0]  position;
  logic [31:0] crc;
  logic [31:0] crc_seed;
  logic [31:0] crc_next;
  logic        crc_good;
  logic        framing_good;
  logic [2:0]  status;

  queue_entry_t [2:0] queue;
  queue_entry_t [2:0] shifted;
  queue_entry_t       incoming;
  logic [2:0]         queue_valid;
  logic [2:0]         shifted_valid;
  logic [2:0]         write_mask;
  logic               push;
  logic               pop;

  // ---------------------------------------------------------------- port handshake
  assign accept     = rx_tvalid & rx_tready;
  assign allocate   = accept & at_start;
  assign start_next = accept ? rx_tlast : at_start;

  // ---------------------------------------------------------------- header capture
  always_ff @(posedge clk) begin
    if (allocate) begin
      header_ssn      <= rx_tdata[15:0];
      header_offset   <= rx_tdata[24:16];
      header_boundary <= rx_tdata[25];
      header_oldest   <= rx_tdata[26];
      header_station  <= rx_tuser[5:0];
      header_tag      <= rx_tuser[13:6];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_disabled <= 1'b0;
    end else if (allocate) begin
      header_disabled <= ~lane_enable;
    end
  end

  // ---------------------------------------------------------------- input register
  always_ff @(posedge clk) begin
    if (rx_tready) begin
      in_data <= rx_tdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_last  <= 1'b0;
      in_first <= 1'b0;
      at_start <= 1'b1;
    end else begin
      in_valid <= accept | hold;
      at_start <= start_next;
      if (rx_tready) begin
        in_last  <= rx_tlast;
        in_first <= at_start;
      end
    end
  end

  // ---------------------------------------------------------------- staging slots
  always_comb begin
    if (!busy[0]) begin
      alloc_slot = 2'd0;
    end else if (!busy[1]) begin
      alloc_slot = 2'd1;
    end else begin
      alloc_slot = 2'd2;
    end
  end

  assign alloc_mask = allocate ? (3'b001 << alloc_slot) : 3'b000;

  always_comb begin
    free_mask = 3'b000;
    if (vrsp_valid && !vrsp_accept) begin
      free_mask[verdict_slot] = 1'b1;
    end
    if (slot_free_valid) begin
      free_mask[slot_free] = 1'b1;
    end
  end

  assign busy_next = (busy | alloc_mask) & ~free_mask;
  assign remaining = busy & ~free_mask;
  assign one_free  = ~&remaining;
  assign two_free  = (~remaining[0] & ~remaining[1]) | (~remaining[0] & ~remaining[2]) | (~remaining[1] & ~remaining[2]);
  assign slot_ok   = allocate ? two_free : one_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 3'b000;
      current_slot <= 2'd0;
      no_free_slot <= 1'b0;
    end else begin
      busy         <= busy_next;
      no_free_slot <= &busy_next;
      if (allocate) begin
        current_slot <= alloc_slot;
      end
    end
  end

  // ---------------------------------------------------------------- ready
  // A tlast word that meets an unanswered verdict waits in the input register,
  // so tready drops for the word after it. Registered tready cannot see tlast
  // ahead of the transfer without a port-to-port path.
  assign hold       = in_valid & in_last & verdict_pending & ~vrsp_valid;
  assign hold_block = hold | (accept & rx_tlast & (verdict_pending | (in_valid & in_last)));
  assign ready_next = core_ready & ~(start_next & ~slot_ok) & ~hold_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_tready <= 1'b0;
    end else begin
      rx_tready <= ready_next;
    end
  end

  // ---------------------------------------------------------------- word position
  assign consume      = in_valid & ~hold;
  assign send_request = consume & in_last;

  // Position is the body index of the next word and stops at 129, one past the check word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 8'd0;
    end else if (consume) begin
      if (in_first) begin
        position <= 8'd0;
      end else if (position != 8'd129) begin
        position <= position + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------- staging write
  assign stg_wen   = in_valid & ~in_first & ~in_last & ~position[7] & ~header_disabled;
  assign stg_waddr = {current_slot, position[6:0]};
  assign stg_wdata = in_data;

  // ---------------------------------------------------------------- CRC-32
  assign crc_seed = in_first ? 32'hFFFF_FFFF : crc;

  rsm_crc32_word u_crc (
    .crc  (crc_seed),
    .data (in_data),
    .next (crc_next)
  );

  always_ff @(posedge clk) begin
    if (consume && !in_last) begin
      crc <= crc_next;
    end
  end

  // ---------------------------------------------------------------- verdict status
  assign crc_good     = (in_data == ~crc);
  assign framing_good = ~in_first & (position == 8'd128);

  always_comb begin
    if (header_disabled) begin
      status = VERDICT_LANE_DISABLED;
    end else if (!framing_good) begin
      status = VERDICT_FRAMING_ERROR;
    end else if (!crc_good) begin
      status = VERDICT_CRC_ERROR;
    end else begin
      status = VERDICT_ACCEPTED;
    end
  end

  // ---------------------------------------------------------------- verdict request
  always_ff @(posedge clk) begin
    if (send_request) begin
      vreq_station  <= header_station;
      vreq_ssn      <= header_ssn;
      vreq_tag      <= header_tag;
      vreq_oldest   <= header_oldest;
      vreq_boundary <= header_boundary;
      vreq_offset   <= header_offset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vreq_valid      <= 1'b0;
      vreq_status     <= VERDICT_ACCEPTED;
      verdict_slot    <= 2'd0;
      verdict_pending <= 1'b0;
    end else begin
      if (send_request) begin
        vreq_valid   <= 1'b1;
        vreq_status  <= status;
        verdict_slot <= current_slot;
      end else if (vreq_ready) begin
        vreq_valid <= 1'b0;
      end

      if (send_request) begin
        verdict_pending <= 1'b1;
      end else if (vrsp_valid) begin
        verdict_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- merge queue
  assign push     = vrsp_valid & vrsp_accept;
  assign pop      = pb_valid & pb_ready;
  assign incoming = {verdict_slot, vreq_station, vreq_ssn};

  assign shifted       = pop ? {queue_entry_t'('0), queue[2:1]} : queue;
  assign shifted_valid = pop ? {1'b0, queue_valid[2:1]} : queue_valid;
  assign write_mask    = push ? (~shifted_valid & {shifted_valid[1:0], 1'b1}) : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 3'b000;
    end else begin
      queue_valid <= shifted_valid | write_mask;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (write_mask[entry]) begin
        queue[entry] <= incoming;
      end else if (pop) begin
        queue[entry] <= shifted[entry];
      end
    end
  end

  assign pb_valid   = queue_valid[0];
  assign pb_slot    = queue[0].slot;
  assign pb_station = queue[0].station;
  assign pb_ssn     = queue[0].ssn;

  // ---------------------------------------------------------------- checks
  held_word_stalls_port: assert property (@(posedge clk) !hold || !rx_tready);
  response_has_request:  assert property (@(posedge clk) !vrsp_valid || verdict_pending);
  freed_slot_was_busy:   assert property (@(posedge clk) !slot_free_valid || busy[slot_free]);
  queue_has_room:        assert property (@(posedge clk) !push || (!queue_valid[2] || pop));

endmodule
