// Canceller that subtracts both rebuilt users and saturates each sample part.
module ulrx_canceller (
  input  logic        clk,
  input  logic        pass_stall,
  input  logic        rebuild_valid,
  input  logic [31:0] sample_word,
  input  logic [39:0] rebuild0,      // four signed 10-bit parts, even I first
  input  logic [39:0] rebuild1,
  output logic [31:0] clean_word
);

  logic [10:0] sum_q [4];

  // REBUILT SUM

  always_ff @(posedge clk) begin
    if (!pass_stall) begin
      for (int part = 0; part < 4; part++) begin
        if (rebuild_valid) begin
          sum_q[part] <= {rebuild0[10*part + 9], rebuild0[10*part +: 10]} + {rebuild1[10*part + 9], rebuild1[10*part +: 10]};
        end else begin
          sum_q[part] <= '0;
        end
      end
    end
  end

  // SUBTRACT AND SATURATE

  logic signed [11:0] difference [4];
  logic        [31:0] clean;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      difference[part] = signed'({{4{sample_word[8*part + 7]}}, sample_word[8*part +: 8]}) - signed'({sum_q[part][10], sum_q[part]});
      if (difference[part] > 12'sd127) begin
        clean[8*part +: 8] = 8'h7F;
      end else if (difference[part] < -12'sd128) begin
        clean[8*part +: 8] = 8'h80;
      end else begin
        clean[8*part +: 8] = difference[part][7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pass_stall) begin
      clean_word <= clean;
    end
  end

endmodule
