// ============================================================================
// rsm_merge_lane.sv  Staging read, gearbox and burst buffers for one lane
// ============================================================================

module rsm_merge_lane (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pb_valid,
  output logic         pb_ready,
  input  logic [1:0]   pb_slot,
  input  logic [5:0]   pb_station,
  input  logic [15:0]  pb_ssn,
  output logic         slot_free_valid,
  output logic [1:0]   slot_free,

  output logic         stg_ren,
  output logic [8:0]   stg_raddr,
  input  logic [31:0]  stg_rdata,

  output logic         burst_ready,
  input  logic         grant,
  output logic [5:0]   grant_station,
  output logic [4:0]   grant_window_slot,
  output logic [2:0]   grant_burst,
  input  logic         beat_send,
  output logic [127:0] beat_data,

  input  logic         land_pop,
  output logic [5:0]   land_station,
  output logic [15:0]  land_ssn
);

  typedef struct packed {
    logic [1:0]  slot;
    logic [5:0]  station;
    logic [15:0] ssn;
  } pb_entry_t;

  // ---------------------------------------------------------------- declarations
  pb_entry_t [1:0] pb_queue;
  logic [1:0]      take_pointer;
  logic [1:0]      read_pointer;
  logic [1:0]      grant_pointer;
  logic [1:0]      land_pointer;
  logic [1:0]      occupancy;
  logic [1:0]      occupancy_next;
  logic            take;
  logic [1:0]      read_slot;

  logic [6:0]      word;
  logic [3:0]      reserved;
  logic            reading;
  logic            read_go;
  logic            read_last;
  logic [1:0]      read_last_slot;
  logic            fetch_valid;
  logic [4:0]      fetch_word;
  logic            store_valid;
  logic [4:0]      store_word;

  logic [31:0]     ring [32];
  logic [1:0]      bursts_full;
  logic            burst_stored;
  logic [7:0]      drain_select;
  logic [2:0]      burst_number;

  // ---------------------------------------------------------------- PB queue
  // Two entries cover a PB being read while the one before waits for its
  // write responses.
  assign take           = pb_valid & pb_ready;
  assign occupancy      = take_pointer - land_pointer;
  assign occupancy_next = occupancy + {1'b0, take} - {1'b0, land_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_ready     <= 1'b0;
      take_pointer <= 2'd0;
      land_pointer <= 2'd0;
    end else begin
      pb_ready <= (occupancy_next != 2'd2);
      if (take) begin
        take_pointer <= take_pointer + 2'd1;
      end
      if (land_pop) begin
        land_pointer <= land_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pb_queue[take_pointer[0]] <= {pb_slot, pb_station, pb_ssn};
    end
  end

  assign read_slot = pb_queue[read_pointer[0]].slot;

  // ---------------------------------------------------------------- staging read
  // A word may start a new beat only while fewer than eight beats are reserved,
  // so the ring never overwrites a beat that has not left.
  assign reading = (take_pointer != read_pointer);
  assign read_go = reading & ((word[1:0] != 2'd0) | (reserved != 4'd8));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer    <= 2'd0;
      word            <= 7'd0;
      stg_ren         <= 1'b0;
      stg_raddr       <= 9'd0;
      read_last       <= 1'b0;
      read_last_slot  <= 2'd0;
      slot_free_valid <= 1'b0;
      slot_free       <= 2'd0;
    end else begin
      stg_ren         <= read_go;
      read_last       <= read_go & (word == 7'd127);
      slot_free_valid <= read_last;
      slot_free       <= read_last_slot;
      if (read_go) begin
        stg_raddr      <= {read_slot, word};
        read_last_slot <= read_slot;
        word           <= word + 7'd1;
        if (word == 7'd127) begin
          read_pointer <= read_pointer + 2'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- read data tracking
  // Read data leaves the wrapper's register two edges after the macro samples
  // the address, so the ring position rides along for two stages.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      fetch_valid <= stg_ren;
      store_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_word <= stg_raddr[4:0];
    store_word <= fetch_word;
  end

  // ---------------------------------------------------------------- burst buffers
  always_ff @(posedge clk) begin
    if (store_valid) begin
      ring[store_word] <= stg_rdata;
    end
  end

  // The drain pointer is kept one-hot, so the beat select is a plain AND-OR.
  always_comb begin
    beat_data = '0;
    for (int beat = 0; beat < 8; beat++) begin
      beat_data |= {ring[4*beat+3], ring[4*beat+2], ring[4*beat+1], ring[4*beat]} & {128{drain_select[beat]}};
    end
  end

  // ---------------------------------------------------------------- burst accounting
  assign burst_stored = store_valid & (store_word[3:0] == 4'd15);
  assign burst_ready  = (bursts_full != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts_full  <= 2'd0;
      reserved     <= 4'd0;
      drain_select <= 8'd1;
    end else begin
      bursts_full  <= bursts_full + {1'b0, burst_stored} - {1'b0, grant};
      reserved     <= reserved + {3'd0, read_go & (word[1:0] == 2'd0)} - {3'd0, beat_send};
      if (beat_send) begin
        drain_select <= {drain_select[6:0], drain_select[7]};
      end
    end
  end

  // ---------------------------------------------------------------- grant side
  assign grant_station     = pb_queue[grant_pointer[0]].station;
  assign grant_window_slot = pb_queue[grant_pointer[0]].ssn[4:0];
  assign grant_burst       = burst_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_number  <= 3'd0;
      grant_pointer <= 2'd0;
    end else if (grant) begin
      burst_number <= burst_number + 3'd1;
      if (burst_number == 3'd7) begin
        grant_pointer <= grant_pointer + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------- landing side
  assign land_station = pb_queue[land_pointer[0]].station;
  assign land_ssn     = pb_queue[land_pointer[0]].ssn;

  // ---------------------------------------------------------------- checks
  grant_has_burst:    assert property (@(posedge clk) !grant || burst_ready);
  beat_was_reserved:  assert property (@(posedge clk) !beat_send || (reserved != 4'd0));
  landing_is_granted: assert property (@(posedge clk) !land_pop || (land_pointer != grant_pointer));

endmodule
