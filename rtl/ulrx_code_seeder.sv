// Code seeder that sweeps backward from chip 2047 for the next pass.
module ulrx_code_seeder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_stall,
  input  logic        start,
  input  logic [9:0]  start_base,
  output logic        active,
  output logic [7:0]  step,
  output logic [21:0] state,
  output logic [9:0]  base
);

  localparam int SWEEP_STEPS = 256;
  localparam logic [21:0] CHIP_LAST_STATE = {11'h7FE, 11'h7FE};  // chip 2047 in B and A

  logic [10:0] reg_a;
  logic [10:0] reg_b;
  logic        back_a;
  logic        back_b;

  assign reg_a = state[10:0];
  assign reg_b = state[21:11];
  assign back_a = reg_a[10] ^ reg_a[1] ^ (reg_a[9:0] == 10'd0);
  assign back_b = reg_b[10] ^ reg_b[7] ^ reg_b[4] ^ reg_b[1] ^ (reg_b[9:0] == 10'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (!pass_stall) begin
      if (start) begin
        active <= 1'b1;
      end else if (step == 8'(SWEEP_STEPS - 1)) begin
        active <= 1'b0;
      end
    end
  end

  // Step t holds chip 2047 - t
  always_ff @(posedge clk) begin
    if (!pass_stall) begin
      if (start) begin
        step <= 8'd0;
        state <= CHIP_LAST_STATE;
        base <= start_base;
      end else if (active) begin
        step <= step + 8'd1;
        state <= {reg_b[9:0], back_b, reg_a[9:0], back_a};
      end
    end
  end

endmodule
