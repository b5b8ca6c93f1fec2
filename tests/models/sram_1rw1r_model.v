// ============================================================================
// sram_1rw1r_model.v  Four-state behavioural model of a 1rw1r SRAM
// ============================================================================

// Follows the OpenRAM model's timing: inputs are registered at the rising
// edge, the array is written and read at the falling edge, and read data is
// unknown from 1 ns after the next rising edge. Unknown controls or addresses
// corrupt what they could reach, and a read of the word being written returns
// unknown data, since the macro does not define it.

`timescale 1ns / 1ps

module sram_1rw1r_model #(
  parameter ADDR_WIDTH = 9,
  parameter WORDS      = 512
) (
  input                       clk0,
  input                       csb0,
  input                       web0,
  input      [3:0]            wmask0,
  input      [ADDR_WIDTH-1:0] addr0,
  input      [31:0]           din0,
  output reg [31:0]           dout0,
  input                       clk1,
  input                       csb1,
  input      [ADDR_WIDTH-1:0] addr1,
  output reg [31:0]           dout1
);

  reg [31:0]           mem [0:WORDS-1];
  reg                  csb0_q;
  reg                  web0_q;
  reg [3:0]            wmask0_q;
  reg [ADDR_WIDTH-1:0] addr0_q;
  reg [31:0]           din0_q;
  reg                  csb1_q;
  reg [ADDR_WIDTH-1:0] addr1_q;
  reg                  writing;
  integer              word;
  integer              lane;

  // input registers
  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  // output hold
  always @(posedge clk0) begin
    #1 dout0 <= {32{1'bx}};
  end

  always @(posedge clk1) begin
    #1 dout1 <= {32{1'bx}};
  end

  // port 0 write or read
  always @(negedge clk0) begin
    writing = (csb0_q !== 1'b1) && (web0_q !== 1'b1);
    if (writing) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (wmask0_q[lane] !== 1'b0) begin
          if (^addr0_q === 1'bx) begin
            for (word = 0; word < WORDS; word = word + 1) begin
              mem[word][8*lane +: 8] = 8'bx;
            end
          end else if (csb0_q === 1'b0 && web0_q === 1'b0 && wmask0_q[lane] === 1'b1) begin
            mem[addr0_q][8*lane +: 8] = din0_q[8*lane +: 8];
          end else begin
            mem[addr0_q][8*lane +: 8] = 8'bx;
          end
        end
      end
    end
    if (csb0_q === 1'b0 && web0_q === 1'b1) begin
      dout0 <= (^addr0_q === 1'bx) ? {32{1'bx}} : mem[addr0_q];
    end else if (csb0_q !== 1'b1) begin
      dout0 <= {32{1'bx}};
    end
  end

  // port 1 read
  always @(negedge clk1) begin
    if (csb1_q === 1'b0) begin
      if (^addr1_q === 1'bx) begin
        dout1 <= {32{1'bx}};
      end else if (csb0_q !== 1'b1 && web0_q !== 1'b1 && (addr0_q === addr1_q || ^addr0_q === 1'bx)) begin
        dout1 <= {32{1'bx}};
      end else begin
        dout1 <= mem[addr1_q];
      end
    end else if (csb1_q !== 1'b1) begin
      dout1 <= {32{1'bx}};
    end
  end

endmodule
