// Regenerator that rebuilds one user's samples through the chip-shaping filter.
module ulrx_regen (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        scan_en,
  input  logic        start,           // a cancellation pass starts
  input  logic        load,            // take cycle of a pass
  input  logic        sample_valid,    // rebuild the next word
  input  logic        seed_active,
  input  logic [7:0]  seed_step,
  input  logic [21:0] seed_state,
  input  logic        next_valid,      // user seeded for the next pass
  input  logic [8:0]  next_offset,
  input  logic        take_active,     // user rebuilt in this pass
  input  logic        take_decision,
  input  logic [20:0] take_amp_i,
  input  logic [20:0] take_amp_q,
  output logic [39:0] rebuild          // even I, even Q, odd I, odd Q, 10 bits each
);

  logic gated_clk;

  ulrx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SEEDING

  logic        capture;
  logic [21:0] start_state;
  logic        next_odd;

  assign capture = seed_active & next_valid & (next_offset[8:1] == seed_step);

  always_ff @(posedge gated_clk) begin
    if (capture) begin
      start_state <= seed_state;
      next_odd <= next_offset[0];
    end
  end

  // USER

  // The table no longer changes when a pass starts, so the amplitude is taken
  // then and scaled over the take cycle. The decision is known only at the
  // take edge, after a start wait.
  logic               active;
  logic               odd;
  logic               negate;
  logic signed [20:0] amp_i;
  logic signed [20:0] amp_q;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      amp_i <= take_amp_i;
      amp_q <= take_amp_q;
    end
  end

  // A zero A_i counts as positive
  always_ff @(posedge gated_clk) begin
    if (load) begin
      active <= take_active;
      odd <= next_odd;
      negate <= take_decision ^ amp_i[20];
    end
  end

  // SCALING

  // 338 = 256 + 64 + 16 + 2
  logic signed [29:0] product_i;
  logic signed [29:0] product_q;
  logic signed [9:0]  unsigned_i;
  logic signed [9:0]  unsigned_q;
  logic signed [9:0]  scaled_i;
  logic signed [9:0]  scaled_q;

  assign product_i = (30'(amp_i) <<< 8) + (30'(amp_i) <<< 6) + (30'(amp_i) <<< 4) + (30'(amp_i) <<< 1);
  assign product_q = (30'(amp_q) <<< 8) + (30'(amp_q) <<< 6) + (30'(amp_q) <<< 4) + (30'(amp_q) <<< 1);

  always_ff @(posedge gated_clk) begin
    if (load) begin
      unsigned_i <= product_i[29:20];
      unsigned_q <= product_q[29:20];
    end
  end

  // Settles in cycle 1, ahead of the first rebuilt word in cycle 2
  always_ff @(posedge gated_clk) begin
    scaled_i <= negate ? -unsigned_i : unsigned_i;
    scaled_q <= negate ? -unsigned_q : unsigned_q;
  end

  // CODE

  logic [21:0] code_state;
  logic [2:0]  chip;

  ulrx_code_gen u_code_gen (
    .clk        (gated_clk),
    .load       (load),
    .load_state (start_state),
    .step       (sample_valid),
    .state      (code_state)
  );

  // Chips w - p - 1, w - p and w - p + 1 for word w
  assign chip = code_state[2:0] ^ code_state[13:11];

  // SHAPING

  // Each sample takes the sign of its centre chip, and half the amplitude
  // where its neighbour across the filter carries the other chip.
  logic even_minus;
  logic even_half;
  logic odd_minus;
  logic odd_half;

  assign even_minus = odd ? chip[0] : chip[1];
  assign even_half = chip[0] ^ chip[1];
  assign odd_minus = chip[1];
  assign odd_half = odd ? (chip[0] ^ chip[1]) : (chip[1] ^ chip[2]);

  function automatic logic [9:0] shaped(input logic signed [9:0] value, input logic minus, input logic half);
    logic signed [9:0] magnitude;
    magnitude = half ? (value >>> 1) : value;
    return minus ? -magnitude : magnitude;
  endfunction

  always_ff @(posedge gated_clk) begin
    if (sample_valid & active) begin
      rebuild <= {shaped(scaled_q, odd_minus, odd_half), shaped(scaled_i, odd_minus, odd_half),
                  shaped(scaled_q, even_minus, even_half), shaped(scaled_i, even_minus, even_half)};
    end else begin
      rebuild <= '0;
    end
  end

endmodule
