`timescale 1ns/1ps

module ulrx_reset_tb;

  // SETTINGS
  localparam real CLK_PERIOD = 12.5;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_PHASE = 3.3;
  localparam real RESET_START = 41.7;  // on neither clock's edge
  localparam real RST_MIN_NS = 100.0;
  localparam real PRESET_MIN_NS = 80.0;
  localparam int SETTLE_CYCLES = 16;
  localparam int JUDGE_CYCLES = 800;  // past the seeder sweep after reset
  localparam real JUDGE_START = RESET_START + RST_MIN_NS + SETTLE_CYCLES * CLK_PERIOD;
  localparam int CONTROLS = 6;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic [7:0]   fe_i;
  logic [7:0]   fe_q;
  logic         fe_first;
  logic         fe_valid;
  logic         fe_ready;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         fec_soft_valid;
  logic [29:0]  fec_soft_data;
  logic         fec_soft_ready;
  logic         fec_dec_valid;
  logic [9:0]   fec_dec_data;
  logic         fec_dec_ready;
  logic         fec_flush;
  logic [127:0] dl_in;
  logic [127:0] dl_out;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  ulrx dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fe_i           (fe_i),
    .fe_q           (fe_q),
    .fe_first       (fe_first),
    .fe_valid       (fe_valid),
    .fe_ready       (fe_ready),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .fec_soft_valid (fec_soft_valid),
    .fec_soft_data  (fec_soft_data),
    .fec_soft_ready (fec_soft_ready),
    .fec_dec_valid  (fec_dec_valid),
    .fec_dec_data   (fec_dec_data),
    .fec_dec_ready  (fec_dec_ready),
    .fec_flush      (fec_flush),
    .dl_in          (dl_in),
    .dl_out         (dl_out),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  // IDLE INPUTS
  initial begin
    fe_i = '0;
    fe_q = '0;
    fe_first = 1'b0;
    fe_valid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    fec_soft_ready = 1'b1;
    fec_dec_valid = 1'b0;
    fec_dec_data = '0;
    dl_in = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // RESETS
  // Both resets start inactive, so the clocks first run on an unknown state.
  initial begin
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    #(RESET_START);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(PRESET_MIN_NS);
    apb_presetn = 1'b1;
    #(RST_MIN_NS - PRESET_MIN_NS);
    rst_n = 1'b1;
  end

  // CHECKS IN RESET
  int reset_errors = 0;
  int reset_cycles = 0;
  int preset_cycles = 0;

  task automatic reset_value(input string name, input logic value, input logic expected);
    if (value !== expected) begin
      if (reset_errors < 10) begin
        $display("fail  %0.1f ns: %s is %b in reset, expected %b", $realtime, name, value, expected);
      end
      reset_errors++;
    end
  endtask

  always @(negedge clk) begin
    if (rst_n === 1'b0 && $realtime > RESET_START + 1.0) begin
      reset_cycles++;
      reset_value("fec_flush", fec_flush, 1'b1);
      reset_value("fe_ready", fe_ready, 1'b0);
      reset_value("fec_dec_ready", fec_dec_ready, 1'b0);
      reset_value("fec_soft_valid", fec_soft_valid, 1'b0);
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_presetn === 1'b0 && $realtime > RESET_START + 1.0) begin
      preset_cycles++;
      reset_value("apb_pready", apb_pready, 1'b0);
      reset_value("apb_pslverr", apb_pslverr, 1'b0);
    end
  end

  // CHECKS AFTER RESET
  // Each output is sampled mid-cycle on its own clock.
  string control_name [CONTROLS] = '{"fe_ready", "fec_soft_valid", "fec_dec_ready", "fec_flush",
                                     "apb_pready", "apb_pslverr"};
  int control_unknown [CONTROLS];
  int control_cycles [CONTROLS];
  real control_first [CONTROLS];
  int flush_high = 0;

  task automatic judge(input int index, input logic value);
    control_cycles[index]++;
    if ($isunknown(value)) begin
      if (control_unknown[index] == 0) begin
        control_first[index] = $realtime;
      end
      control_unknown[index]++;
    end
  endtask

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      control_unknown[index] = 0;
      control_cycles[index] = 0;
    end
  end

  always @(negedge clk) begin
    if ($realtime > JUDGE_START) begin
      judge(0, fe_ready);
      judge(1, fec_soft_valid);
      judge(2, fec_dec_ready);
      judge(3, fec_flush);
      if (fec_flush !== 1'b0) begin
        flush_high++;
      end
    end
  end

  always @(negedge apb_pclk) begin
    if ($realtime > JUDGE_START) begin
      judge(4, apb_pready);
      judge(5, apb_pslverr);
    end
  end

  // REPORT
  function automatic string known(input logic [127:0] value);
    return $isunknown(value) ? "unknown" : "known";
  endfunction

  initial begin
    int failures;

    #(JUDGE_START + JUDGE_CYCLES * CLK_PERIOD);
    failures = reset_errors;

    $display("reset  %0d clk and %0d apb_pclk cycles checked in reset, %0d wrong values",
             reset_cycles, preset_cycles, reset_errors);
    if (reset_cycles == 0 || preset_cycles == 0) begin
      $display("fail  no cycle was checked in reset");
      failures++;
    end

    for (int index = 0; index < CONTROLS; index++) begin
      if (control_cycles[index] == 0) begin
        $display("fail  %s was never sampled", control_name[index]);
        failures++;
      end else if (control_unknown[index] != 0) begin
        $display("fail  %s unknown in %0d of %0d cycles, first at %0.1f ns", control_name[index],
                 control_unknown[index], control_cycles[index], control_first[index]);
        failures++;
      end else begin
        $display("pass  %s known in all %0d cycles", control_name[index], control_cycles[index]);
      end
    end

    // The flush lasts four cycles after release, far less than the settling time
    if (flush_high != 0) begin
      $display("fail  fec_flush not low in %0d cycles after settling", flush_high);
      failures++;
    end

    // Not judged. Data is qualified by its valid or ready, and dl_out has no reset.
    $display("data  apb_prdata %s at the end, qualified by apb_pready", known(apb_prdata));
    $display("data  fec_soft_data %s at the end, qualified by fec_soft_valid", known(fec_soft_data));
    $display("data  dl_out %s at the end, no reset by specification", known(dl_out));
    $display("data  scan_out %s at the end, tied low in the RTL", known(scan_out));

    if (failures == 0) begin
      $display("FOUR STATE PASS");
      $finish;
    end else begin
      $display("FOUR STATE FAIL");
      $fatal(1, "%0d failed checks", failures);
    end
  end

endmodule
