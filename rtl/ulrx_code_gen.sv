// Code generator that steps forward one chip per enabled cycle.
module ulrx_code_gen (
  input  logic        clk,
  input  logic        load,
  input  logic [21:0] load_state,
  input  logic        step,
  output logic [21:0] state         // B in 21:11, A in 10:0
);

  logic [10:0] reg_a;
  logic [10:0] reg_b;
  logic        feedback_a;
  logic        feedback_b;

  assign reg_a = state[10:0];
  assign reg_b = state[21:11];

  // Extended by the all-zero state for a period of 2,048
  assign feedback_a = reg_a[0] ^ reg_a[2] ^ (reg_a[10:1] == 10'd0);
  assign feedback_b = reg_b[0] ^ reg_b[2] ^ reg_b[5] ^ reg_b[8] ^ (reg_b[10:1] == 10'd0);

  always_ff @(posedge clk) begin
    if (load) begin
      state <= load_state;
    end else if (step) begin
      state <= {feedback_b, reg_b[10:1], feedback_a, reg_a[10:1]};
    end
  end

endmodule
