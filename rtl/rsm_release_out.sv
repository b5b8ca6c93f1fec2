// ============================================================================
// rsm_release_out.sv  MSDU stream output registers and skid buffer
// ============================================================================

module rsm_release_out (
  input  logic         clk,
  input  logic         rst_n,
  output logic         go,

  input  logic         r2_valid,
  input  logic [127:0] r2_data,
  input  logic         r2_last,
  input  logic [4:0]   r2_keep,
  input  logic         r2_msdu_last,
  input  logic [5:0]   r2_station,
  input  logic         r2_error,
  input  logic         r2_icv_bad,

  output logic [127:0] msdu_tdata,
  output logic [15:0]  msdu_tkeep,
  output logic         msdu_tlast,
  output logic [6:0]   msdu_tuser,
  output logic         msdu_tvalid,
  input  logic         msdu_tready,

  output logic         msdu_event,
  output logic         icv_error_event
);

  // ---------------------------------------------------------------- beat selection
  // The ICV can spill into a beat that carries no MSDU byte; the last MSDU beat
  // then waits in the hold register for the check on that beat.
  logic [127:0] hold_data;
  logic [4:0]   hold_keep;
  logic [5:0]   hold_station;

  logic         emit;
  logic         emit_hold;
  logic         emit_last;
  logic [127:0] e_data;
  logic [15:0]  e_keep;
  logic         e_last;
  logic [6:0]   e_user;
  logic         e_icv_bad;
  logic [4:0]   last_keep;
  logic [15:0]  last_mask;

  assign emit_hold = r2_valid && r2_keep == 5'd0;
  assign emit_last = r2_valid && r2_msdu_last && r2_last;
  assign emit      = go && (emit_hold || emit_last || (r2_valid && r2_keep != 5'd0 && !r2_msdu_last));
  assign last_keep = emit_hold ? hold_keep : r2_keep;

  always_comb begin
    last_mask = '0;
    for (int i = 0; i < 16; i++)
      last_mask[i] = (5'(i) < last_keep);
  end

  always_comb begin
    e_data    = emit_hold ? hold_data : r2_data;
    e_last    = emit_hold || emit_last;
    e_keep    = e_last ? last_mask : 16'hFFFF;
    e_user    = {e_last && (r2_error || r2_icv_bad), emit_hold ? hold_station : r2_station};
    e_icv_bad = e_last && r2_icv_bad;
  end

  always_ff @(posedge clk) begin
    if (go && r2_valid && r2_msdu_last && !r2_last) begin
      hold_data    <= r2_data;
      hold_keep    <= r2_keep;
      hold_station <= r2_station;
    end
  end

  // ---------------------------------------------------------------- output and skid registers
  logic [127:0] s_data;
  logic [15:0]  s_keep;
  logic         s_last;
  logic [6:0]   s_user;
  logic         s_icv_bad;
  logic         s_valid;
  logic         m_icv_bad;
  logic         m_free;

  assign m_free = !msdu_tvalid || msdu_tready;
  assign go     = !s_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      msdu_tvalid     <= 1'b0;
      msdu_tlast      <= 1'b0;
      s_valid         <= 1'b0;
      msdu_event      <= 1'b0;
      icv_error_event <= 1'b0;
    end else begin
      msdu_event      <= msdu_tvalid && msdu_tready && msdu_tlast;
      icv_error_event <= msdu_tvalid && msdu_tready && msdu_tlast && m_icv_bad;
      if (m_free) begin
        if (s_valid) begin
          msdu_tvalid <= 1'b1;
          msdu_tlast  <= s_last;
          s_valid     <= 1'b0;
        end else begin
          msdu_tvalid <= emit;
          msdu_tlast  <= e_last;
        end
      end else if (emit) begin
        s_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (m_free) begin
      if (s_valid) begin
        msdu_tdata <= s_data;
        msdu_tkeep <= s_keep;
        msdu_tuser <= s_user;
        m_icv_bad  <= s_icv_bad;
      end else if (emit) begin
        msdu_tdata <= e_data;
        msdu_tkeep <= e_keep;
        msdu_tuser <= e_user;
        m_icv_bad  <= e_icv_bad;
      end
    end else if (emit) begin
      s_data    <= e_data;
      s_keep    <= e_keep;
      s_last    <= e_last;
      s_user    <= e_user;
      s_icv_bad <= e_icv_bad;
    end
  end

endmodule
