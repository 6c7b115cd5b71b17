// Despreading lane with its own code phase, accumulators and result register.
module ulrx_lane #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        scan_en,
  input  logic        load,           // take cycle of a pass
  input  logic        sample_valid,   // sample_word holds a word of the pass
  input  logic        accumulate,
  input  logic        copy,           // last cycle of the pass
  input  logic [31:0] sample_word,
  input  logic        seed_active,
  input  logic [7:0]  seed_step,
  input  logic [21:0] seed_state,
  input  logic [9:0]  seed_base,
  output logic [20:0] result_i,
  output logic [20:0] result_q
);

  logic gated_clk;

  ulrx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SEEDING

  logic [9:0]  next_offset;
  logic        capture;
  logic [21:0] start_state;
  logic        next_odd;

  assign next_offset = seed_base + 10'(INDEX);
  assign capture = seed_active & ~next_offset[9] & (next_offset[8:1] == seed_step);

  always_ff @(posedge gated_clk) begin
    if (capture) begin
      start_state <= seed_state;
      next_odd <= next_offset[0];
    end
  end

  // CODE

  logic [21:0] code_state;
  logic        odd;
  logic        chip_even;
  logic        chip_odd;

  ulrx_code_gen u_code_gen (
    .clk        (gated_clk),
    .load       (load),
    .load_state (start_state),
    .step       (sample_valid),
    .state      (code_state)
  );

  always_ff @(posedge gated_clk) begin
    if (load) begin
      odd <= next_odd;
    end
  end

  // An odd offset puts a chip edge between the two samples of a word
  assign chip_even = odd ? (code_state[0] ^ code_state[11]) : (code_state[1] ^ code_state[12]);
  assign chip_odd = code_state[1] ^ code_state[12];

  // DESPREADING

  logic signed [9:0] even_i;
  logic signed [9:0] even_q;
  logic signed [9:0] odd_i;
  logic signed [9:0] odd_q;
  logic signed [9:0] pair_i;
  logic signed [9:0] pair_q;

  assign even_i = signed'({{2{sample_word[7]}}, sample_word[7:0]});
  assign even_q = signed'({{2{sample_word[15]}}, sample_word[15:8]});
  assign odd_i = signed'({{2{sample_word[23]}}, sample_word[23:16]});
  assign odd_q = signed'({{2{sample_word[31]}}, sample_word[31:24]});

  always_ff @(posedge gated_clk) begin
    if (sample_valid) begin
      pair_i <= (chip_even ? -even_i : even_i) + (chip_odd ? -odd_i : odd_i);
      pair_q <= (chip_even ? -even_q : even_q) + (chip_odd ? -odd_q : odd_q);
    end
  end

  // ACCUMULATORS

  logic signed [20:0] acc_i;
  logic signed [20:0] acc_q;

  always_ff @(posedge gated_clk) begin
    if (load) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (accumulate) begin
      acc_i <= acc_i + 21'(pair_i);
      acc_q <= acc_q + 21'(pair_q);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (copy) begin
      result_i <= acc_i;
      result_q <= acc_q;
    end
  end

endmodule
