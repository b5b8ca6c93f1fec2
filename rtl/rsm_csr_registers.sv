// ============================================================================
// rsm_csr_registers.sv  Configuration, status and interrupt registers
// ============================================================================

module rsm_csr_registers #(
  parameter int STATIONS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_cfg_phase,

  // hand-over from the channel
  input  logic        write_handover,
  input  logic [11:0] write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic        write_error,
  input  logic [11:0] read_address,
  output logic [31:0] read_value,
  output logic        read_error,

  // counter bank
  output logic [3:0]  count_index,
  input  logic [31:0] count_value,

  // configuration
  output logic [3:0]  lane_enable,
  output logic        release_enable,
  output logic        aging_enable,
  output logic [11:0] pb_base,
  output logic [11:0] age_limit,
  output logic [15:0] age_tick,
  output logic [13:0] max_msdu,

  // status and interrupt sources
  input  logic        core_ready,
  input  logic [3:0]  no_free_slot,
  input  logic [5:0]  irq_event,
  output logic        irq
);

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_PB_BASE    = 12'h008;
  localparam logic [11:0] ADDR_AGE_LIMIT  = 12'h00C;
  localparam logic [11:0] ADDR_AGE_TICK   = 12'h010;
  localparam logic [11:0] ADDR_MAX_MSDU   = 12'h014;
  localparam logic [11:0] ADDR_STATUS     = 12'h018;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h020;

  localparam logic [23:0] ID_TAG          = 24'h52534D;
  localparam logic [7:0]  ID_STATIONS     = 8'(STATIONS);

  logic       write_go;
  logic [11:0] write_word;
  logic [11:0] read_word;
  logic       write_ctrl;
  logic       write_pb_base;
  logic       write_age_limit;
  logic       write_age_tick;
  logic       write_max_msdu;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic [5:0] irq_clear;
  logic [5:0] irq_status;
  logic [5:0] irq_enable;
  logic       count_selected;

  // The channel offers a write for one clk_cfg cycle. It is taken only at a
  // clk_core edge that is also a clk_cfg edge, and so executes exactly once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_go <= 1'b0;
    end else begin
      write_go <= clk_cfg_phase & write_handover;
    end
  end

  // Byte-lane bits of the address are ignored, as for any 32-bit register.
  assign write_word = {write_address[11:2], 2'b00};
  assign read_word  = {read_address[11:2], 2'b00};

  // write decode
  assign write_ctrl       = write_go & (write_word == ADDR_CTRL);
  assign write_pb_base    = write_go & (write_word == ADDR_PB_BASE);
  assign write_age_limit  = write_go & (write_word == ADDR_AGE_LIMIT);
  assign write_age_tick   = write_go & (write_word == ADDR_AGE_TICK);
  assign write_max_msdu   = write_go & (write_word == ADDR_MAX_MSDU);
  assign write_irq_status = write_go & (write_word == ADDR_IRQ_STATUS);
  assign write_irq_enable = write_go & (write_word == ADDR_IRQ_ENABLE);

  always_comb begin
    case (write_word)
      ADDR_CTRL,
      ADDR_PB_BASE,
      ADDR_AGE_LIMIT,
      ADDR_AGE_TICK,
      ADDR_MAX_MSDU,
      ADDR_IRQ_STATUS,
      ADDR_IRQ_ENABLE: write_error = 1'b0;
      default:         write_error = 1'b1;
    endcase
  end

  // CTRL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable    <= 4'h0;
      release_enable <= 1'b0;
      aging_enable   <= 1'b0;
    end else if (write_ctrl && write_strobe[0]) begin
      lane_enable    <= write_data[3:0];
      release_enable <= write_data[4];
      aging_enable   <= write_data[5];
    end
  end

  // PB_BASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_base[3:0] <= 4'h0;
    end else if (write_pb_base && write_strobe[2]) begin
      pb_base[3:0] <= write_data[23:20];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_base[11:4] <= 8'h00;
    end else if (write_pb_base && write_strobe[3]) begin
      pb_base[11:4] <= write_data[31:24];
    end
  end

  // AGE_LIMIT, reset 500 ticks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_limit[7:0] <= 8'hF4;
    end else if (write_age_limit && write_strobe[0]) begin
      age_limit[7:0] <= write_data[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_limit[11:8] <= 4'h1;
    end else if (write_age_limit && write_strobe[1]) begin
      age_limit[11:8] <= write_data[11:8];
    end
  end

  // AGE_TICK, reset 7499 cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_tick[7:0] <= 8'h4B;
    end else if (write_age_tick && write_strobe[0]) begin
      age_tick[7:0] <= write_data[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_tick[15:8] <= 8'h1D;
    end else if (write_age_tick && write_strobe[1]) begin
      age_tick[15:8] <= write_data[15:8];
    end
  end

  // MAX_MSDU, reset 1536 bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_msdu[7:0] <= 8'h00;
    end else if (write_max_msdu && write_strobe[0]) begin
      max_msdu[7:0] <= write_data[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_msdu[13:8] <= 6'h06;
    end else if (write_max_msdu && write_strobe[1]) begin
      max_msdu[13:8] <= write_data[13:8];
    end
  end

  // IRQ_ENABLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 6'h00;
    end else if (write_irq_enable && write_strobe[0]) begin
      irq_enable <= write_data[5:0];
    end
  end

  // IRQ_STATUS, an event beats a clear in the same cycle
  assign irq_clear = (write_irq_status && write_strobe[0]) ? write_data[5:0] : 6'h00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 6'h00;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // read multiplexer
  assign count_index    = read_word[5:2];
  assign count_selected = (read_word[11:6] == 6'h01);

  always_comb begin
    read_value = 32'h0;
    read_error = 1'b0;
    if (count_selected) begin
      read_value = count_value;
    end else begin
      case (read_word)
        ADDR_ID:         read_value = {ID_TAG, ID_STATIONS};
        ADDR_CTRL:       read_value = {26'h0, aging_enable, release_enable, lane_enable};
        ADDR_PB_BASE:    read_value = {pb_base, 20'h0};
        ADDR_AGE_LIMIT:  read_value = {20'h0, age_limit};
        ADDR_AGE_TICK:   read_value = {16'h0, age_tick};
        ADDR_MAX_MSDU:   read_value = {18'h0, max_msdu};
        ADDR_STATUS:     read_value = {27'h0, core_ready, no_free_slot};
        ADDR_IRQ_STATUS: read_value = {26'h0, irq_status};
        ADDR_IRQ_ENABLE: read_value = {26'h0, irq_enable};
        default:         read_error = 1'b1;
      endcase
    end
  end

endmodule
