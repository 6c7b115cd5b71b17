module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  logic [31:0] memory [0:511];
  logic [31:0] dout0_q;
  logic [31:0] dout1_q;

  // PORT 0 INPUT REGISTERS
  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;

  // PORT 1 INPUT REGISTERS
  logic        csb1_q;
  logic [8:0]  addr1_q;

  initial begin
    csb0_q = 1'b1;
    web0_q = 1'b1;
    wmask0_q = 4'h0;
    addr0_q = 9'd0;
    din0_q = 32'd0;
    csb1_q = 1'b1;
    addr1_q = 9'd0;
    dout0_q = 32'd0;
    dout1_q = 32'd0;
  end

  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  // WRITE AND READ AT THE FALLING EDGE
  logic write_active;
  logic read1_active;
  logic collision;

  assign write_active = !csb0_q && !web0_q;
  assign read1_active = !csb1_q;
  assign collision = write_active && read1_active && (addr0_q == addr1_q);

  always @(negedge clk0) begin
    if (write_active) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0_q[lane]) begin
          memory[addr0_q][8*lane +: 8] <= din0_q[8*lane +: 8];
        end
      end
    end else if (!csb0_q) begin
      dout0_q <= memory[addr0_q];
    end
  end

  // A read of the row being written returns garbage, so a collision cannot go unnoticed.
  always @(negedge clk1) begin
    if (read1_active) begin
      if (collision) begin
        dout1_q <= $urandom() ^ 32'hA5C3_0F69;
        $error("sram %m: port 1 read of row %0d while port 0 writes it", addr1_q);
      end else begin
        dout1_q <= memory[addr1_q];
      end
    end
  end

  assign dout0 = dout0_q;
  assign dout1 = dout1_q;

endmodule
