// Two-stage pass-through of the downlink bus.
module ulrx_dl_pipe (
  input  logic         clk,
  input  logic [127:0] dl_in,
  output logic [127:0] dl_out
);

  // No reset, so the latency stays two cycles through a reset
  logic [127:0] stage1_q;  // north end
  logic [127:0] stage2_q;  // south end

  always_ff @(posedge clk) begin
    stage1_q <= dl_in;
    stage2_q <= stage1_q;
  end

  assign dl_out = stage2_q;

endmodule
