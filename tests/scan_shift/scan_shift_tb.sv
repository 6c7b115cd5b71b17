`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;

  // SETTINGS FROM THE RUNNER
  int length [CHAINS];
  int on_apb [CHAINS];
  int extra;
  int cycles [CHAINS];

  // PORTS
  logic          clk;
  logic          apb_pclk;
  logic [7:0]    scan_in;
  wire  [7:0]    scan_out;
  wire           fe_ready;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire           fec_soft_valid;
  wire  [29:0]   fec_soft_data;
  wire           fec_dec_ready;
  wire           fec_flush;
  wire  [127:0]  dl_out;

  ulrx dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .fe_i           (8'd0),
    .fe_q           (8'd0),
    .fe_first       (1'b0),
    .fe_valid       (1'b0),
    .fe_ready       (fe_ready),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (1'b1),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .fec_soft_valid (fec_soft_valid),
    .fec_soft_data  (fec_soft_data),
    .fec_soft_ready (1'b0),
    .fec_dec_valid  (1'b0),
    .fec_dec_data   (10'd0),
    .fec_dec_ready  (fec_dec_ready),
    .fec_flush      (fec_flush),
    .dl_in          (128'd0),
    .dl_out         (dl_out),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // Both shift at 40 ns. apb_pclk rises 15 ns after clk, so that the two domains
  // never share an edge.
  initial begin
    clk = 1'b0;
    forever #20 clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #15;
    forever #20 apb_pclk = ~apb_pclk;
  end

  // SETTINGS
  logic ready;

  initial begin
    ready = 1'b0;
    scan_in = 8'd0;
    if (!$value$plusargs("extra=%d", extra)) begin
      $fatal(1, "no +extra given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $fatal(1, "no +length%0d given", chain);
      end
      length[chain] = value;
      name = $sformatf("on_apb%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $fatal(1, "no +on_apb%0d given", chain);
      end
      on_apb[chain] = value;
      cycles[chain] = length[chain] + extra;
      if (cycles[chain] > MAX_CYCLES) begin
        $fatal(1, "chain %0d needs %0d cycles, over %0d", chain, cycles[chain], MAX_CYCLES);
      end
    end
    ready = 1'b1;
  end

  // SHIFT
  // Each chain has its own LFSR seed, so chains of equal length that were crossed
  // still fail. A bit driven in cycle t reaches scan_out in cycle t + length, so of
  // the length + extra bits shifted in, the first extra bits come out and are compared.
  logic pattern  [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  logic [CHAINS-1:0] shifted;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire chain_clock = on_apb[chain] ? apb_pclk : clk;

    initial begin
      logic [30:0] lfsr;
      shifted[chain] = 1'b0;
      lfsr = 31'h2A5C_3E01 ^ (31'(chain + 1) * 31'h0107_3B2D);
      wait (ready);
      for (int cycle = 0; cycle < cycles[chain]; cycle++) begin
        @(posedge chain_clock);
        #10;
        scan_in[chain] = lfsr[0];
        pattern[chain][cycle] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[3], lfsr[30:1]};
        #24;
        observed[chain][cycle] = scan_out[chain];
      end
      shifted[chain] = 1'b1;
    end
  end

  // CHECK
  function automatic bit aligned(int chain, int delay);
    for (int cycle = delay; cycle < cycles[chain]; cycle++) begin
      if (observed[chain][cycle] !== pattern[chain][cycle - delay]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int failed;
    wait (ready);
    wait (&shifted);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      int wrong;
      int first_wrong;
      int first_known;
      int measured;
      compared = extra;
      wrong = 0;
      first_wrong = -1;
      for (int cycle = length[chain]; cycle < cycles[chain]; cycle++) begin
        if (observed[chain][cycle] !== pattern[chain][cycle - length[chain]]) begin
          if (first_wrong < 0) begin
            first_wrong = cycle;
          end
          wrong++;
        end
      end

      // Figures for the log only
      // Icarus misreads $isunknown on an array word, so the test compares with 0 and 1.
      // The bench holds scan_in low before the pattern, so the first known bit comes out
      // one cycle ahead of the pattern.
      first_known = -1;
      for (int cycle = 0; cycle < cycles[chain]; cycle++) begin
        if (first_known < 0 && (observed[chain][cycle] === 1'b0 || observed[chain][cycle] === 1'b1)) begin
          first_known = cycle;
        end
      end
      measured = -1;
      for (int delay = length[chain] - extra / 2; delay <= length[chain] + extra / 2; delay++) begin
        if (measured < 0 && delay >= 0 && aligned(chain, delay)) begin
          measured = delay;
        end
      end

      $display("chain %0d %s length %0d measured %0d first known cycle %0d compared %0d wrong %0d first wrong cycle %0d: SCAN SHIFT %s",
               chain, on_apb[chain] ? "apb_pclk" : "clk", length[chain], measured, first_known,
               compared, wrong, first_wrong, wrong == 0 ? "PASS" : "FAIL");
      if (wrong != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
