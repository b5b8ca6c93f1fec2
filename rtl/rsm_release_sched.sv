// ============================================================================
// rsm_release_sched.sv  Release station scanner and candidate queue
// ============================================================================

module rsm_release_sched #(
  parameter int STATIONS = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   run,

  output logic                   row_probe,
  output logic [5:0]             row_station,
  input  logic [31:0]            row_landed,
  input  logic                   row_busy,

  input  logic                   upd_valid,
  input  logic [5:0]             upd_station,
  input  logic [4:0]             upd_head,
  input  logic [4:0]             upd_need,

  input  logic                   unclaim_valid,
  input  logic [5:0]             unclaim_station,
  input  logic                   kill_valid,
  input  logic [5:0]             kill_station,
  output logic [STATIONS-1:0]    claimed,
  output logic [1:0]             queue_valid,
  output logic [1:0][5:0]        queue_station,
  input  logic                   drop_valid,
  input  logic [5:0]             drop_station,

  input  logic                   probe_valid,
  input  logic                   probe_next,
  input  logic [5:0]             probe_station,
  output logic [31:0]            probe_row,

  // A context word holds 25 bits; the upper bits are written as zero.
  /* verilator lint_off UNUSEDSIGNAL */
  output logic                   ctx_ren,
  output logic [7:0]             ctx_raddr,
  input  logic [31:0]            ctx_rdata,
  input  logic                   ctx_wload,
  input  logic [7:0]             ctx_wload_addr,
  input  logic [31:0]            ctx_wload_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                   cand_valid,
  output logic                   cand_dead,
  output logic                   cand_ready,
  output logic [5:0]             cand_station,
  output logic [4:0]             cand_head,
  output logic [5:0]             cand_landed,
  output logic [24:0]            cand_ctx,
  output logic                   cand_others,
  input  logic                   cand_pop
);

  // ---------------------------------------------------------------- station summary
  logic [4:0] head_q [STATIONS];
  logic [4:0] need_q [STATIONS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STATIONS; s++) begin
        head_q[s] <= '0;
        need_q[s] <= '0;
      end
    end else if (upd_valid) begin
      head_q[upd_station] <= upd_head;
      need_q[upd_station] <= upd_need;
    end
  end

  // ---------------------------------------------------------------- scan counter
  // With no candidate waiting, a station whose turn just retired is scanned
  // next, so a lone busy station does not wait for a full sweep. The scan
  // holds its station while the tracker has the row port, so that the aging
  // visits, which keep a fixed spacing, never hide one station for good.
  logic [5:0] scan;
  logic [5:0] scan_next;
  logic       queue_empty;

  always_comb begin
    if (run && unclaim_valid && queue_empty) begin
      scan_next = unclaim_station;
    end else if (run && !probe_valid && !row_busy) begin
      scan_next = (scan == 6'(STATIONS - 1)) ? '0 : scan + 6'd1;
    end else begin
      scan_next = scan;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scan <= '0;
    else
      scan <= scan_next;
  end

  // A probe of the sliding turn's station borrows the row port for a cycle.
  // The station asked for is a flop of its own, loaded with the next cycle's
  // choice: the probed station when the fetch section probes in the next
  // cycle (its station holds while it probes), else the scanner's next
  // station. The scanner's flops drive its own selects, so the port's path
  // into the tracker starts at a flop with no other load.
  assign row_probe = probe_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      row_station <= '0;
    else
      row_station <= probe_next ? probe_station : scan_next;
  end

  row_station_exact: assert property (@(posedge clk) disable iff (!rst_n)
                     row_station == (probe_valid ? probe_station : scan));

  // ---------------------------------------------------------------- stage 1: row read
  logic        s1_valid;
  logic [5:0]  s1_station;
  logic [4:0]  s1_head;
  logic [4:0]  s1_need;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= run && !probe_valid && !row_busy && !claimed[scan] && !(upd_valid && upd_station == scan);
  end

  always_ff @(posedge clk) begin
    s1_station <= scan;
    s1_head    <= head_q[scan];
    s1_need    <= need_q[scan];
  end

  // ---------------------------------------------------------------- stage 2: rotate to head
  logic        s2_valid;
  logic [5:0]  s2_station;
  logic [31:0] s2_rot;
  logic [4:0]  s2_head;
  logic [4:0]  s2_need;
  logic [31:0] s1_rot;

  assign s1_rot    = 32'({row_landed, row_landed} >> s1_head);
  assign probe_row = row_landed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid && !(upd_valid && upd_station == s1_station)
                  && !(drop_valid && drop_station == s1_station);
  end

  always_ff @(posedge clk) begin
    s2_station <= s1_station;
    s2_rot     <= s1_rot;
    s2_head    <= s1_head;
    s2_need    <= s1_need;
  end

  // ---------------------------------------------------------------- stage 3: landed run length
  logic        s3_valid;
  logic [5:0]  s3_station;
  logic [5:0]  s3_run;
  logic [4:0]  s3_head;
  logic [4:0]  s3_need;
  logic [5:0]  s2_run;

  always_comb begin
    s2_run = 6'd32;
    for (int i = 31; i >= 0; i--) begin
      if (!s2_rot[i])
        s2_run = 6'(i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid && !(upd_valid && upd_station == s2_station)
                  && !(drop_valid && drop_station == s2_station);
  end

  always_ff @(posedge clk) begin
    s3_station <= s2_station;
    s3_run     <= s2_run;
    s3_head    <= s2_head;
    s3_need    <= s2_need;
  end

  logic s3_ready;

  // The jump back to a retired station can scan a station a second time
  // before its first pass is pushed, so a claimed station is dropped here.
  assign s3_ready = s3_valid && (s3_run > {1'b0, s3_need}) && !claimed[s3_station]
                    && !(upd_valid && upd_station == s3_station)
                    && !(drop_valid && drop_station == s3_station);

  // ---------------------------------------------------------------- candidate queue
  logic        q_valid [2];
  logic        q_dead  [2];
  logic        q_ok    [2];
  logic [5:0]  q_station [2];
  logic [4:0]  q_head  [2];
  logic [5:0]  q_run   [2];
  logic [24:0] q_ctx   [2];

  logic        n_valid [2];
  logic        n_dead  [2];
  logic        n_ok    [2];
  logic [5:0]  n_station [2];
  logic [4:0]  n_head  [2];
  logic [5:0]  n_run   [2];
  logic [24:0] n_ctx   [2];

  logic        push;
  logic        forward;
  logic        read_1;
  logic        read_2;
  logic        read_3;
  logic [5:0]  read_1_station;
  logic [5:0]  read_2_station;
  logic [5:0]  read_3_station;
  logic        dead_pop;

  assign push        = s3_ready && !(q_valid[1] && !cand_pop);
  assign queue_empty = !q_valid[0] && !s3_ready;
  assign forward  = ctx_wload && ctx_wload_addr == {2'b00, s3_station};
  assign dead_pop = cand_pop && cand_dead;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      n_valid[i]   = q_valid[i];
      n_dead[i]    = q_dead[i];
      n_ok[i]      = q_ok[i];
      n_station[i] = q_station[i];
      n_head[i]    = q_head[i];
      n_run[i]     = q_run[i];
      n_ctx[i]     = q_ctx[i];
    end

    // returning context read
    for (int i = 0; i < 2; i++) begin
      if (read_3 && q_valid[i] && !q_ok[i] && q_station[i] == read_3_station) begin
        n_ok[i]  = 1'b1;
        n_ctx[i] = ctx_rdata[24:0];
      end
    end

    // window event kill, and the announcement of an aging discard
    for (int i = 0; i < 2; i++) begin
      if (kill_valid && q_valid[i] && q_station[i] == kill_station)
        n_dead[i] = 1'b1;
      if (drop_valid && q_valid[i] && q_station[i] == drop_station)
        n_dead[i] = 1'b1;
    end

    // pop
    if (cand_pop) begin
      n_valid[0]   = n_valid[1];
      n_dead[0]    = n_dead[1];
      n_ok[0]      = n_ok[1];
      n_station[0] = n_station[1];
      n_head[0]    = n_head[1];
      n_run[0]     = n_run[1];
      n_ctx[0]     = n_ctx[1];
      n_valid[1]   = 1'b0;
    end

    // push behind the last valid entry
    if (push) begin
      if (!n_valid[0]) begin
        n_valid[0]   = 1'b1;
        n_dead[0]    = 1'b0;
        n_ok[0]      = forward;
        n_station[0] = s3_station;
        n_head[0]    = s3_head;
        n_run[0]     = s3_run;
        n_ctx[0]     = ctx_wload_data[24:0];
      end else begin
        n_valid[1]   = 1'b1;
        n_dead[1]    = 1'b0;
        n_ok[1]      = forward;
        n_station[1] = s3_station;
        n_head[1]    = s3_head;
        n_run[1]     = s3_run;
        n_ctx[1]     = ctx_wload_data[24:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        q_valid[i] <= 1'b0;
        q_dead[i]  <= 1'b0;
        q_ok[i]    <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        q_valid[i] <= n_valid[i];
        q_dead[i]  <= n_dead[i];
        q_ok[i]    <= n_ok[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      q_station[i] <= n_station[i];
      q_head[i]    <= n_head[i];
      q_run[i]     <= n_run[i];
      q_ctx[i]     <= n_ctx[i];
    end
  end

  // ---------------------------------------------------------------- context read
  // The pins are loaded at the push edge, the macro samples them one edge later
  // and the wrapper register holds the word from the edge after that.
  // A read that meets a write to the same word in one cycle is not issued;
  // the entry takes the write data instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_ren        <= 1'b0;
      ctx_raddr      <= '0;
      read_1         <= 1'b0;
      read_2         <= 1'b0;
      read_3         <= 1'b0;
      read_1_station <= '0;
      read_2_station <= '0;
      read_3_station <= '0;
    end else begin
      ctx_ren        <= push && !forward;
      read_1         <= push && !forward;
      read_2         <= read_1;
      read_3         <= read_2;
      read_1_station <= s3_station;
      read_2_station <= read_1_station;
      read_3_station <= read_2_station;
      if (push)
        ctx_raddr <= {2'b00, s3_station};
    end
  end

  // ---------------------------------------------------------------- claims
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= '0;
    end else begin
      for (int s = 0; s < STATIONS; s++) begin
        if (push && s3_station == 6'(s))
          claimed[s] <= 1'b1;
        else if (unclaim_valid && unclaim_station == 6'(s))
          claimed[s] <= 1'b0;
        else if (dead_pop && q_station[0] == 6'(s))
          claimed[s] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- candidate view
  assign cand_valid   = q_valid[0];
  assign cand_dead    = q_dead[0] || (drop_valid && q_station[0] == drop_station);
  assign cand_ready   = q_ok[0];
  assign cand_station = q_station[0];
  assign cand_head    = q_head[0];
  assign cand_landed  = q_run[0];
  assign cand_ctx     = q_ctx[0];
  assign cand_others  = (q_valid[1] && !q_dead[1]) || s3_ready;

  // ---------------------------------------------------------------- aging discards
  // The tracker holds an aging discard of a claimed station unless its claim
  // is a candidate still in this queue, and so needs the queue. A discard is
  // announced on the edge after its decision (drop_valid): it marks the
  // station's queued candidates dead at once, as a window event does later,
  // so none of them starts a turn, and it drops the station from the scan
  // stages, whose row reads may predate the decision.
  assign queue_valid   = {q_valid[1], q_valid[0]};
  assign queue_station = {q_station[1], q_station[0]};

endmodule
