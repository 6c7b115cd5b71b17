// Reset synchronizer with asynchronous assertion and synchronous release.
module ulrx_reset_sync (
  input  logic clk,
  input  logic rst_raw_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_raw_n) begin
    if (!rst_raw_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan drives the resets straight from the pin
  assign rst_n = test_mode ? rst_raw_n : stage2;

endmodule
