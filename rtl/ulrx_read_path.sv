// Read path that selects the bank and set of the word in the read registers.
module ulrx_read_path (
  input  logic         clk,
  input  logic         pass_stall,
  input  logic [255:0] read_data,     // window banks 0 to 3, then residual banks 0 to 3
  input  logic [7:0]   select,        // one-hot, aligned with read_data
  output logic [31:0]  sample_word
);

  logic [31:0] selected;

  always_comb begin
    selected = '0;
    for (int macro = 0; macro < 8; macro++) begin
      selected = selected | (read_data[32*macro +: 32] & {32{select[macro]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!pass_stall) begin
      sample_word <= selected;
    end
  end

endmodule
