// APB3 slave that hands each transfer to the clk domain by a four-phase request and acknowledge.
module ulrx_apb_bridge (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        clk_rst_n,      // also data into the APB domain's view
  /* verilator lint_on SYNCASYNCNET */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata
);

  // APB HALF

  logic        req_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        write_q;    // transfer registers, no reset
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        ack_apb;    // ack as seen in the APB domain
  logic        clk_alive;  // clk domain out of reset, as seen in the APB domain
  logic        ack_q;
  logic [31:0] rdata_q;

  // Both views reset to 1. The acknowledge view then holds off a capture until
  // it shows the real acknowledge, which can still be high for a request that
  // the APB reset took away, and the reset view lets that transfer wait
  // instead of failing.
  ulrx_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (ack_q),
    .q     (ack_apb)
  );

  ulrx_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_clk_reset_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (clk_rst_n),
    .q     (clk_alive)
  );

  // Transfer decode
  logic transfer_open;
  logic handshake_idle;
  logic capture;
  logic refuse;
  logic finish;
  logic abort;

  assign transfer_open = apb_psel & ~pready_q & ~req_q;
  assign handshake_idle = ~req_q & ~ack_apb;
  assign capture = transfer_open & handshake_idle & clk_alive;
  assign refuse = transfer_open & apb_penable & ~clk_alive;
  assign finish = req_q & ack_apb;
  assign abort = req_q & ~ack_apb & ~clk_alive;

  // Request and response
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      req_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      req_q <= capture | (req_q & ~finish & ~abort);
      pready_q <= refuse | finish | abort;
      pslverr_q <= refuse | abort;
      prdata_q <= (finish & ~write_q) ? rdata_q : '0;
    end
  end

  // Transfer registers
  always_ff @(posedge apb_pclk) begin
    if (capture) begin
      write_q <= apb_pwrite;
      addr_q <= apb_paddr;
      wdata_q <= apb_pwdata;
    end
  end

  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

  // CLK HALF

  logic req_clk;  // req as seen in the clk domain
  logic valid_q;

  ulrx_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (req_q),
    .q     (req_clk)
  );

  // One access per request. The acknowledge rises only while the request is
  // still seen, so a request withdrawn by the APB reset leaves no pulse on it.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      valid_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      valid_q <= req_clk & ~ack_q & ~valid_q;
      ack_q <= (valid_q | ack_q) & req_clk;
    end
  end

  // Read data, no reset
  always_ff @(posedge clk) begin
    if (valid_q) begin
      rdata_q <= bus_rdata;
    end
  end

  assign bus_valid = valid_q;
  assign bus_write = write_q;
  assign bus_addr = addr_q;
  assign bus_wdata = wdata_q;

endmodule
