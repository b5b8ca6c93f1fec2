// ============================================================================
// rsm_tracker_queue.sv  Small queue with a registered output stage
// ============================================================================

module rsm_tracker_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int POINTER = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [DEPTH-1:0][WIDTH-1:0] store;
  logic [POINTER-1:0]          read_pointer;
  logic [POINTER-1:0]          write_pointer;
  logic [POINTER:0]            count;
  logic                        take;
  logic                        store_empty;
  logic                        load_direct;
  logic                        load_store;
  logic                        store_push;

  assign take        = out_valid & out_ready;
  assign store_empty = (count == '0);
  assign load_direct = push & store_empty & (~out_valid | take);
  assign load_store  = ~store_empty & (~out_valid | take);
  assign store_push  = push & ~load_direct;

  // output stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load_direct | load_store) begin
      out_valid <= 1'b1;
    end else if (take) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_store) begin
      out_data <= store[read_pointer];
    end else if (load_direct) begin
      out_data <= push_data;
    end
  end

  // storage behind the output stage
  always_ff @(posedge clk) begin
    if (store_push) begin
      store[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (store_push) begin
        write_pointer <= (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (load_store) begin
        read_pointer <= (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (store_push & ~load_store) begin
        count <= count + 1'b1;
      end else if (load_store & ~store_push) begin
        count <= count - 1'b1;
      end
    end
  end

  // The owner reserves a place before pushing, so the store never overflows.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(store_push && !load_store && count == (POINTER+1)'(DEPTH)));

endmodule
