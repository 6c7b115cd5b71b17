`timescale 1ns/1ps

module ulrx_tb;

  // SETTINGS
  localparam int VEC_WORDS = 32768;
  localparam int TABLE_SIZE = 24;
  // Stall positions are aimed with timing of the reference RTL: the pass length, the cycles
  // from the decision that ends the turnaround to the first pass cycle, the drain wait after
  // the last push two lanes before the end of a pass, and the read to write-back lag. Only where
  // the stalls fall depends on them, never a checked result.
  localparam int PASS_NOMINAL = 2055;
  localparam int START_DELAY = 5;
  localparam int DRAIN_TAIL = 5;
  localparam int WRITE_LAG = 4;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_PHASE = 3.3;
  localparam real RST_MIN_NS = 100.0;
  localparam real PRESET_MIN_NS = 80.0;
  localparam int WORDS_SEEN = 24;       // window words checked in a throttled load pass

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_SEARCH = 12'h004;
  localparam logic [11:0] A_CANCEL = 12'h008;
  localparam logic [11:0] A_THRESH = 12'h00C;
  localparam logic [11:0] A_STATUS = 12'h010;
  localparam logic [11:0] A_DROPS = 12'h014;
  localparam logic [11:0] A_FLIGHT = 12'h018;
  localparam logic [11:0] A_CONFIG = 12'h01C;
  localparam logic [11:0] A_ENTRY = 12'h100;

  localparam int H_LANES = 1;
  localparam int H_WINDOWS = 2;
  localparam int H_SOFT = 4;
  localparam int H_TABLES = 6;
  localparam int H_HISTORY = 8;
  localparam int H_SYMBOLS = 10;
  localparam int H_PARAMS = 12;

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

  // RUN STATE
  string       test_name;
  bit          trace_on;
  bit          revision_b;      // STALL_THR has flops
  logic [1:0]  stall_thr_field;  // kept in every CTRL write
  real         clk_period;
  int          errors;
  bit          finished;
  logic [31:0] vec [0:VEC_WORDS-1];
  int          lanes;
  int          s_full;
  int          win_base;
  int          soft_base;
  int          soft_total;
  int          tab_base;
  int          hist_base;
  int          hist_total;
  int          sym_base;
  int          par_base;
  int unsigned rng_state;

  // CLOCK DOMAIN STATE
  int          cycle;
  logic [127:0] dl_hist1;
  logic [127:0] dl_hist2;
  logic [31:0]  dl_word;
  bit           dl_narrow;
  int          dl_fill;
  int          rst_low_cycles;
  int          since_release;
  logic        soft_valid_last;
  logic        soft_ready_last;
  logic [29:0] soft_data_last;

  // FRONT END
  bit          fe_on;
  int          fe_plan [$];
  int          fe_window;
  int          fe_sample;
  int          fe_windows_done;
  bit          fe_restart;
  logic        fe_ready_last;
  int          load_rise [$];

  // DECODER
  int          soft_mode;
  int          soft_low_pct;
  int          soft_take;
  int          soft_index;
  int          soft_limit;
  int          soft_received;
  logic [9:0]  dec_words [$];
  int          dec_times [$];
  logic [9:0]  stale_words [$];
  bit          dec_manual;
  int          dec_release;
  int          dec_delay_min;
  int          dec_delay_max;
  int          dec_hold_count;
  bit          dec_presenting;
  bit          dec_stale_now;
  logic [9:0]  dec_word_now;
  int          dec_real_sent;
  int          dec_stale_sent;
  int          dec_accept_cycle;
  bit          honour_flush;
  bit          fail_on_soft;
  int          stale_at;
  int          late_index [$];
  int          late_delay [$];
  logic [9:0]  stale_value;
  int          stale_gap;
  int          stale_accept_cycle;
  int          dec_earliest;

  // STALL MONITOR
  bit          mon_on;
  bit          mon_drops;        // the FIFO head is dropped in every cycle, as in a load pass
  int          mon_threshold;
  int          mon_count;
  int          mon_flight;
  bit          mon_entering;
  int          mon_stalls;
  int          mon_moves [$];    // cycles in which the pass is not stalled
  bit          words_on;
  int          words_written [$];  // cycles in which the writer took an odd sample

  // HELPERS

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low) return low;
    return low + int'(rand32() % (high - low + 1));
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR [%0t ns, cycle %0d] %s", $realtime, cycle, message);
    if (errors >= 20) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    if (fail_on_soft && soft_index != soft_limit) begin
      errors++;
      $display("ERROR %0d of %0d expected soft symbols arrived", soft_index, soft_limit);
    end
    $display("soft symbols %0d, decisions %0d, stale decisions %0d, cycles %0d", soft_received,
             dec_real_sent, dec_stale_sent, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic logic [31:0] param(int index);
    return vec[par_base + index];
  endfunction

  function automatic int sym_field(int symbol, int field);
    return int'(vec[sym_base + 16 * symbol + field]);
  endfunction

  function automatic logic [31:0] soft_word(int index);
    return vec[soft_base + 2 * index];
  endfunction

  function automatic logic [31:0] soft_meta(int index);
    return vec[soft_base + 2 * index + 1];
  endfunction

  function automatic logic [31:0] window_word(int window, int word);
    return vec[win_base + 2048 * window + word];
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    clk_period = 12.5;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 12.5;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #(PCLK_PHASE);
    forever begin
      #(PCLK_PERIOD / 2.0);
      apb_pclk = ~apb_pclk;
    end
  end

  // CLOCK DOMAIN: SAMPLE, CHECK, THEN DRIVE A LITTLE AFTER THE EDGE
  logic         s_fe_ready;
  logic         s_soft_valid;
  logic [29:0]  s_soft_data;
  logic         s_dec_ready;
  logic         s_flush;
  logic [127:0] s_dl_out;
  logic         s_rst_n;

  always @(posedge clk) begin
    s_fe_ready = fe_ready;
    s_soft_valid = fec_soft_valid;
    s_soft_data = fec_soft_data;
    s_dec_ready = fec_dec_ready;
    s_flush = fec_flush;
    s_dl_out = dl_out;
    s_rst_n = rst_n;
    cycle++;

    if (trace_on) begin
      $display("TRACE %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
               cycle, rst_n, fe_i, fe_q, fe_first, fe_valid, fe_ready,
               apb_presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata,
               apb_prdata, apb_pready, apb_pslverr,
               fec_soft_valid, fec_soft_data, fec_soft_ready, fec_dec_valid, fec_dec_data,
               fec_dec_ready, fec_flush, dl_in, dl_out, test_mode, scan_en, scan_in, scan_out,
               apb_pclk);
    end

    check_downlink();
    check_reset_state();
    check_soft_protocol();
    front_end_edge();
    decoder_edge();
    monitor_edge();

    #1;
    front_end_drive();
    decoder_drive();
    // The workload repeats one random byte so that its committed port trace stays small.
    dl_word = rand32();
    if (dl_narrow) begin
      dl_in = {16{dl_word[7:0]}};
    end else begin
      dl_in = {dl_word, rand32(), rand32(), rand32()};
    end
  end

  task automatic check_downlink();
    // Two samples of history are needed before dl_out has a defined value.
    if (dl_fill >= 2 && s_dl_out !== dl_hist2) begin
      fail($sformatf("dl_out %h, dl_in two cycles earlier %h", s_dl_out, dl_hist2));
    end
    dl_hist2 = dl_hist1;
    dl_hist1 = dl_in;
    if (dl_fill < 2) dl_fill++;
  endtask

  task automatic check_reset_state();
    if (!s_rst_n) begin
      rst_low_cycles++;
      since_release = 0;
      if (cycle > 2) begin
        if (s_fe_ready) fail("fe_ready high while rst_n is low");
        if (s_dec_ready) fail("fec_dec_ready high while rst_n is low");
        if (s_soft_valid) fail("fec_soft_valid high while rst_n is low");
        if (!s_flush) fail("fec_flush low while rst_n is low");
      end
    end else begin
      if (since_release < 1000000) since_release++;
      if (rst_low_cycles > 0 && since_release <= 4 && !s_flush) begin
        fail("fec_flush fell within four cycles of the rst_n release");
      end
      if (rst_low_cycles > 0 && since_release == 16 && s_flush) begin
        fail("fec_flush still high 16 cycles after the rst_n release");
      end
    end
    // Like the checks above, it starts once the first edges have applied the reset,
    // since a simulation from a random state holds any value before them.
    if (cycle > 2 && s_flush && s_dec_ready) fail("fec_dec_ready high while fec_flush is high");
  endtask

  task automatic check_soft_protocol();
    if (s_rst_n && soft_valid_last && !soft_ready_last) begin
      if (!s_soft_valid && since_release > 1) begin
        fail("fec_soft_valid dropped before its transfer");
      end else if (s_soft_valid && s_soft_data != soft_data_last && since_release > 1) begin
        fail("fec_soft_data changed before its transfer");
      end
    end
    soft_valid_last = s_soft_valid;
    soft_ready_last = fec_soft_ready;
    soft_data_last = s_soft_data;
  endtask

  // FRONT END

  task automatic front_end_edge();
    if (fe_valid && s_fe_ready) begin
      if (!s_rst_n) fail("sample taken while rst_n is low");
      if (words_on && fe_sample[0]) words_written.push_back(cycle);
      fe_sample++;
      if (fe_sample == 4096) begin
        fe_sample = 0;
        fe_window = -1;
        fe_windows_done++;
      end
    end
    // A rise after a window completed marks the load pass that claims it.
    if (s_fe_ready && !fe_ready_last && s_rst_n) begin
      if (load_rise.size() < fe_windows_done) begin
        load_rise.push_back(cycle);
      end
    end
    fe_ready_last = s_fe_ready;
    if (fe_restart) begin
      fe_restart = 0;
      fe_sample = 0;
      fe_window = -1;
    end
    if (fe_window < 0 && fe_on && fe_plan.size() > 0) begin
      fe_window = fe_plan.pop_front();
      fe_sample = 0;
    end
  endtask

  task automatic front_end_drive();
    logic [31:0] word;
    if (fe_on && fe_window >= 0) begin
      word = window_word(fe_window, fe_sample >> 1);
      if (fe_sample[0]) begin
        fe_i = word[23:16];
        fe_q = word[31:24];
      end else begin
        fe_i = word[7:0];
        fe_q = word[15:8];
      end
      fe_first = (fe_sample == 0);
      fe_valid = 1'b1;
    end else begin
      fe_valid = 1'b0;
      fe_first = 1'b0;
      fe_i = 8'h00;
      fe_q = 8'h00;
    end
  endtask

  // DECODER

  task automatic decoder_edge();
    logic [31:0] expected;
    logic [9:0]  decision;
    int          delay;

    if (s_soft_valid && fec_soft_ready) begin
      soft_received++;
      if (soft_mode == 2 && soft_take > 0) soft_take--;
      if (soft_index >= soft_limit) begin
        if (fail_on_soft) fail($sformatf("unexpected soft symbol %h", s_soft_data));
        decision = {s_soft_data[29:26], s_soft_data[25:21], s_soft_data[20]};
      end else begin
        expected = soft_word(soft_index);
        if (s_soft_data !== expected[29:0]) begin
          fail($sformatf("soft symbol %0d: got %h (value %0d entry %0d tag %0d), expected %h (value %0d entry %0d tag %0d)",
                         soft_index, s_soft_data, $signed(s_soft_data[20:0]), s_soft_data[25:21],
                         s_soft_data[29:26], expected[29:0], $signed(expected[20:0]), expected[25:21],
                         expected[29:26]));
        end
        decision = {s_soft_data[29:26], s_soft_data[25:21], expected[30]};
        soft_index++;
        if (soft_index == stale_at) stale_words.push_back(stale_value);
      end
      delay = rand_range(dec_delay_min, dec_delay_max);
      foreach (late_index[position]) begin
        if (late_index[position] == soft_index - 1) delay = late_delay[position];
      end
      dec_words.push_back(decision);
      dec_times.push_back(cycle + delay);
    end

    if (fec_dec_valid && s_dec_ready) begin
      if (!s_rst_n) fail("decision taken while rst_n is low");
      dec_accept_cycle = cycle;
      if (dec_stale_now) begin
        dec_stale_sent++;
        stale_accept_cycle = cycle;
        // Holds the next real decision, so that it is accepted stale_gap cycles after this one
        if (stale_gap > 0) dec_earliest = cycle + stale_gap - 1;
      end else begin
        dec_real_sent++;
      end
      dec_presenting = 0;
    end

    if (s_flush && honour_flush) begin
      dec_words.delete();
      dec_times.delete();
      dec_presenting = 0;
    end

    if (!dec_presenting) begin
      if (stale_words.size() > 0) begin
        dec_word_now = stale_words.pop_front();
        dec_stale_now = 1;
        dec_presenting = 1;
      end else if (dec_words.size() > 0 && dec_ready_to_send()) begin
        dec_word_now = dec_words.pop_front();
        void'(dec_times.pop_front());
        dec_stale_now = 0;
        dec_presenting = 1;
      end
    end
  endtask

  function automatic bit dec_ready_to_send();
    if (cycle < dec_earliest) return 0;
    if (dec_hold_count > 0 && soft_received < dec_hold_count) return 0;
    if (dec_manual) return dec_real_sent < dec_release;
    return dec_times[0] <= cycle;
  endfunction

  task automatic decoder_drive();
    case (soft_mode)
      0: fec_soft_ready = 1'b1;
      1: fec_soft_ready = (rand_range(0, 99) >= soft_low_pct);
      default: fec_soft_ready = (soft_take > 0);
    endcase
    fec_dec_valid = dec_presenting;
    fec_dec_data = dec_presenting ? dec_word_now : 10'h000;
  endtask

  function automatic int dec_pending();
    return dec_words.size() + (dec_presenting ? 1 : 0) + stale_words.size();
  endfunction

  // APB MONITOR
  always @(posedge apb_pclk) begin
    if (!apb_presetn && apb_pready && cycle > 2) fail("apb_pready high while apb_presetn is low");
    if (!(apb_psel && apb_penable && apb_pready && !apb_pwrite) && apb_prdata != 32'h0 && cycle > 2) begin
      fail("apb_prdata not zero outside a completing read");
    end
  end

  // APB MASTER

  // Returns 0 completed, 1 error response, 2 abandoned by apb_presetn, 3 timed out.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output int status,
                              input bit keep_through_reset = 0);
    int waited;
    read_data = 32'h0;
    status = 3;
    @(posedge apb_pclk);
    #2;
    if (!apb_presetn && !keep_through_reset) begin
      status = 2;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(posedge apb_pclk);
    #2;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_pclk);
      if (!apb_presetn && !keep_through_reset) begin
        status = 2;
        break;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        status = apb_pslverr ? 1 : 0;
        break;
      end
      waited++;
      if (waited > 200) begin
        status = 3;
        break;
      end
    end
    #2;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    if (status == 3) fail($sformatf("APB transfer to %h did not complete", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int status;
    apb_transfer(1'b1, address, data, ignored, status);
    if (status != 0) fail($sformatf("APB write %h = %h ended with status %0d", address, data, status));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int status;
    apb_transfer(1'b0, address, 32'h0, data, status);
    if (status != 0) fail($sformatf("APB read %h ended with status %0d", address, status));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
    end
  endtask

  task automatic status_read(output logic [3:0] tag, output logic busy, output logic [15:0] updates);
    logic [31:0] data;
    reg_read(A_STATUS, data);
    tag = data[19:16];
    busy = data[20];
    updates = data[15:0];
  endtask

  task automatic wait_tag(input int tag, input int limit_cycles);
    logic [3:0] now;
    logic busy;
    logic [15:0] updates;
    int start;
    start = cycle;
    forever begin
      status_read(now, busy, updates);
      if (now == tag[3:0]) break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("symbol tag %0d not reached (tag %0d)", tag, now));
        break;
      end
      repeat (8) @(posedge clk);
    end
  endtask

  task automatic wait_idle(input int limit_cycles);
    logic [3:0] now;
    logic busy;
    logic [15:0] updates;
    int start;
    start = cycle;
    forever begin
      status_read(now, busy, updates);
      if (!busy) break;
      if (cycle - start > limit_cycles) begin
        fail("symbol did not end");
        break;
      end
      repeat (16) @(posedge clk);
    end
  endtask

  task automatic wait_soft(input int count, input int limit_cycles);
    int start;
    start = cycle;
    while (soft_index < count) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("only %0d of %0d soft symbols arrived", soft_index, count));
        break;
      end
    end
  endtask

  task automatic wait_decoder_empty(input int limit_cycles);
    int start;
    start = cycle;
    while (dec_pending() > 0) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("decoder still holds %0d decisions", dec_pending()));
        break;
      end
    end
  endtask

  task automatic wait_rises(input int count, input int limit_cycles);
    int start;
    start = cycle;
    while (load_rise.size() < count) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("load pass %0d did not start", count));
        break;
      end
    end
  endtask

  task automatic set_passes(input int search, input int cancel, input int thresh);
    reg_write(A_SEARCH, search);
    reg_write(A_CANCEL, cancel);
    reg_write(A_THRESH, thresh);
  endtask

  task automatic program_symbol(input int symbol);
    set_passes(sym_field(symbol, 12), sym_field(symbol, 13), sym_field(symbol, 3));
  endtask

  task automatic enable(input bit on);
    reg_write(A_CTRL, {26'h0, stall_thr_field, 3'h0, on});
  endtask

  task automatic read_entry(input int entry, output logic [31:0] words [4]);
    logic [11:0] base;
    base = A_ENTRY + 12'(16 * entry);
    reg_read(base, words[0]);
    reg_read(base + 12'h4, words[1]);
    reg_read(base + 12'h8, words[2]);
    reg_read(base + 12'hC, words[3]);
  endtask

  task automatic check_table(input int snapshot, input string what);
    logic [31:0] words [4];
    int base;
    int mask;
    for (int entry = 0; entry < TABLE_SIZE; entry++) begin
      base = tab_base + 120 * snapshot + 5 * entry;
      mask = int'(vec[base]);
      read_entry(entry, words);
      if (words[0][31] !== vec[base + 1][31]) begin
        fail($sformatf("%s: entry %0d VALID %0d, expected %0d", what, entry, words[0][31], vec[base + 1][31]));
      end else if (mask[1]) begin
        if (words[0][8:0] !== vec[base + 1][8:0] || words[1][19:0] !== vec[base + 2][19:0] ||
            words[2] !== vec[base + 3] || words[3] !== vec[base + 4]) begin
          fail($sformatf("%s: entry %0d reads offset %0d mag %h amp %h %h, expected offset %0d mag %h amp %h %h",
                         what, entry, words[0][8:0], words[1][19:0], words[2], words[3],
                         vec[base + 1][8:0], vec[base + 2][19:0], vec[base + 3], vec[base + 4]));
        end
      end
    end
  endtask

  task automatic check_drops(input int expected, input string what);
    logic [31:0] data;
    reg_read(A_DROPS, data);
    if (data[15:0] != expected[15:0]) begin
      fail($sformatf("%s: DEC_DROPS %0d, expected %0d", what, data[15:0], expected));
    end
  endtask

  task automatic check_reset_values(input string what);
    expect_reg(A_CTRL, 32'h31, 32'h0, what);
    expect_reg(A_SEARCH, 32'h3F, s_full, what);
    expect_reg(A_CANCEL, 32'h3F, 40, what);
    expect_reg(A_THRESH, 32'hFFFFF, 32'h03000, what);
    expect_reg(A_STATUS, 32'h1FFFFF, 32'h0, what);
    expect_reg(A_DROPS, 32'hFFFF, 32'h0, what);
    expect_reg(A_FLIGHT, 32'h3F3F, 32'h0, what);
    expect_reg(A_CONFIG, 32'h3F1F, {18'h0, 6'(s_full), 3'h0, 5'(lanes)}, what);
    expect_reg(A_ENTRY + 12'h4, 32'hFFFFFFFF, 32'h0, {what, ", holding register"});
    expect_reg(A_ENTRY + 12'h8, 32'hFFFFFFFF, 32'h0, {what, ", holding register"});
    expect_reg(A_ENTRY + 12'hC, 32'hFFFFFFFF, 32'h0, {what, ", holding register"});
  endtask

  // RESETS

  // Each reset starts high so that its assertion is a real edge, also in a netlist.
  task automatic initial_resets();
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    #1;
    fork
      begin
        rst_n = 1'b0;
        #(RST_MIN_NS);
        rst_n = 1'b1;
      end
      begin
        apb_presetn = 1'b0;
        #(PRESET_MIN_NS);
        apb_presetn = 1'b1;
      end
    join
    repeat (8) @(posedge clk);
  endtask

  task automatic pulse_rst(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_preset(input real length_ns);
    apb_presetn = 1'b0;
    #(length_ns);
    apb_presetn = 1'b1;
  endtask

  // Restarts the front end and the decoder after a reset of the clk domain.
  task automatic restart_after_reset(input int next_soft);
    fe_restart = 1;
    soft_index = next_soft;
    load_rise.delete();
    fe_windows_done = 0;
  endtask

  // SETUP
  initial begin
    errors = 0;
    finished = 0;
    cycle = 0;
    dl_fill = 0;
    rst_low_cycles = 0;
    since_release = 1000000;
    soft_valid_last = 0;
    soft_ready_last = 0;
    soft_data_last = '0;
    fe_on = 0;
    fe_window = -1;
    fe_sample = 0;
    fe_windows_done = 0;
    fe_restart = 0;
    fe_ready_last = 0;
    soft_mode = 0;
    soft_low_pct = 0;
    soft_take = 0;
    soft_index = 0;
    soft_limit = 0;
    soft_received = 0;
    dec_manual = 0;
    dec_release = 0;
    dec_delay_min = 2;
    dec_delay_max = 6;
    dec_hold_count = 0;
    dec_presenting = 0;
    dec_stale_now = 0;
    dec_word_now = '0;
    dec_real_sent = 0;
    dec_stale_sent = 0;
    dec_accept_cycle = 0;
    honour_flush = 1;
    fail_on_soft = 1;
    stale_at = -1;
    stale_value = '0;
    stale_gap = 0;
    stale_accept_cycle = 0;
    dec_earliest = 0;
    rng_state = 32'h1234_5678;

    fe_i = 8'h00;
    fe_q = 8'h00;
    fe_first = 1'b0;
    fe_valid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    fec_soft_ready = 1'b0;
    fec_dec_valid = 1'b0;
    fec_dec_data = 10'h0;
    dl_in = '0;
    dl_hist1 = '0;
    dl_hist2 = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    rst_n = 1'b1;
    apb_presetn = 1'b1;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace_on = $test$plusargs("trace");
    revision_b = $test$plusargs("revision=b");
    stall_thr_field = 2'd0;
    dl_narrow = (test_name == "workload");
    for (int index = 0; index < VEC_WORDS; index++) vec[index] = 32'h0;
    $readmemh({"tests/cases/", test_name, ".hex"}, vec);
    if (vec[0] != 32'h554C5258) begin
      $display("ERROR vector file tests/cases/%s.hex missing or damaged", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    lanes = int'(vec[H_LANES]);
    s_full = (512 + lanes - 1) / lanes;
    win_base = int'(vec[H_WINDOWS + 1]);
    soft_total = int'(vec[H_SOFT]);
    soft_base = int'(vec[H_SOFT + 1]);
    tab_base = int'(vec[H_TABLES + 1]);
    hist_total = int'(vec[H_HISTORY]);
    hist_base = int'(vec[H_HISTORY + 1]);
    sym_base = int'(vec[H_SYMBOLS + 1]);
    par_base = int'(vec[H_PARAMS + 1]);
    soft_limit = soft_total;
    $display("test %s: %0d windows, %0d soft symbols, %0d symbols", test_name, vec[H_WINDOWS],
             soft_total, vec[H_SYMBOLS]);

    initial_resets();
    check_config();

    case (test_name)
      "workload":     run_workload();
      "stall_load":   run_stall_load();
      "stall_cancel": run_stall_cancel();
      "budget":       run_budget();
      "reset_flight": run_reset_flight();
      "apb_reset":    run_apb_reset();
      "registers":    run_registers();
      "cases":        run_cases();
      "deadlock":     run_deadlock();
      "turnaround":   run_turnaround();
      "stall_threshold": run_stall_threshold();
      default:        fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    int limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 0;
    #1;
    if (limit_us == 0) begin
      case (test_name)
        "workload":     limit_us = 1500;
        "budget":       limit_us = 2300;
        "cases":        limit_us = 1500;
        "apb_reset":    limit_us = 900;
        "stall_threshold": limit_us = 3000;
        default:        limit_us = 1200;
      endcase
    end
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %0d us of simulated time", limit_us));
    finish_run();
  end

  task automatic check_config();
    logic [31:0] data;
    reg_read(A_CONFIG, data);
    if (data[4:0] != lanes[4:0] || data[13:8] != s_full[5:0]) begin
      fail($sformatf("CONFIG reads lanes %0d S %0d; the vectors were made for %0d lanes", data[4:0],
                     data[13:8], lanes));
    end
    check_reset_values("after the first reset");
  endtask

  task automatic start_front_end(input int first_symbol, input int count);
    for (int symbol = first_symbol; symbol < first_symbol + count; symbol++) begin
      fe_plan.push_back(sym_field(symbol, 8));
    end
    fe_on = 1;
  endtask

  // RUNS

  // COMMON SEQUENCES

  task automatic wait_until(input int target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic wait_dec_real(input int count, input int limit_cycles);
    int start;
    start = cycle;
    while (dec_real_sent < count) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("only %0d of %0d decisions were taken", dec_real_sent, count));
        break;
      end
    end
  endtask

  task automatic wait_stale(input int count, input int limit_cycles);
    int start;
    start = cycle;
    while (dec_stale_sent < count) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("only %0d of %0d stale decisions were taken", dec_stale_sent, count));
        break;
      end
    end
  endtask

  // Enables once the first window is complete, so that its load pass shows at fe_ready.
  task automatic enable_after_window(input int limit_cycles);
    int start;
    start = cycle;
    while (fe_windows_done < 1) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail("the first window did not complete");
        break;
      end
    end
    repeat (4) @(posedge clk);
    enable(1);
  endtask

  function automatic logic [9:0] stale_decision(input int tag);
    return {tag[3:0], 5'd0, 1'b0};
  endfunction

  function automatic int drops_of(input int first, input int count);
    int total;
    total = 0;
    for (int symbol = first; symbol < first + count; symbol++) total += sym_field(symbol, 6);
    return total;
  endfunction

  task automatic read_flight(output int in_flight, output int dec_count);
    logic [31:0] data;
    reg_read(A_FLIGHT, data);
    in_flight = int'(data[5:0]);
    dec_count = int'(data[13:8]);
  endtask

  task automatic expect_tag(input int tag, input string what);
    logic [3:0] now;
    logic busy;
    logic [15:0] updates;
    status_read(now, busy, updates);
    if (now != tag[3:0]) fail($sformatf("%s: STATUS.TAG %0d, expected %0d", what, now, tag));
  endtask

  // Reads the table of a finished symbol: ENABLE falls during it, so no load pass clears the table.
  task automatic final_table(input int snapshot, input int soft_count, input string what);
    enable(0);
    wait_idle(400000);
    wait_soft(soft_count, 100000);
    check_table(snapshot, what);
  endtask

  // WORKLOAD
  task automatic run_workload();
    int len [3];
    int pass_search;
    int pass_cancel;
    int figure;
    int in_flight;
    int dec_count;
    soft_mode = 1;
    soft_low_pct = 20;
    dec_delay_min = 0;
    dec_delay_max = 400;
    program_symbol(0);
    start_front_end(0, 6);
    enable_after_window(20000);
    wait_tag(1, 20000);
    wait_tag(2, 60000);
    enable(0);

    // The second symbol's decoder takes seven soft symbols and then holds the other eight in
    // the FIFO for two passes, so that a new user waits and the pass stalls at its end.
    wait_soft(sym_field(1, 5), 20000);
    soft_take = 7;
    soft_mode = 2;
    wait_soft(sym_field(1, 5) + 7, 40000);
    repeat (2 * PASS_NOMINAL + 900) @(posedge clk);
    soft_mode = 1;
    final_table(0, sym_field(2, 5), "workload symbol 2 final table");
    program_symbol(2);
    wait_decoder_empty(20000);
    repeat (20) @(posedge clk);
    read_flight(in_flight, dec_count);
    if (in_flight != 0 || dec_count != sym_field(1, 6)) begin
      fail($sformatf("FLIGHT after symbol 2: in flight %0d, in FIFO %0d, expected 0 and %0d",
                     in_flight, dec_count, sym_field(1, 6)));
    end
    check_drops(sym_field(0, 6), "workload after symbol 2");
    soft_mode = 0;
    dec_delay_min = 1;
    dec_delay_max = 3;
    enable(1);
    wait_tag(3, 20000);
    program_symbol(3);
    wait_tag(4, 20000);
    program_symbol(4);
    wait_tag(5, 20000);
    program_symbol(5);
    wait_tag(6, 20000);
    wait_rises(6, 20000);
    for (int index = 0; index < 3; index++) len[index] = load_rise[index + 3] - load_rise[index + 2];
    pass_cancel = len[1] - len[0];
    pass_search = len[2] - len[0];
    figure = pass_cancel > pass_search ? pass_cancel : pass_search;
    $display("symbol periods %0d %0d %0d: cancellation pass %0d, search pass %0d cycles",
             len[0], len[1], len[2], pass_cancel, pass_search);
    $display("FIGURE pass_cycles %0d", figure);
    if (figure > 2064) fail($sformatf("stall-free pass takes %0d cycles, more than 2064", figure));
    if (pass_cancel < 2048 || pass_search < 2048) fail("a pass takes fewer than 2048 cycles");
    check_table(1, "workload table after the empty symbols");
    check_drops(drops_of(0, 5), "workload final");
    expect_tag(6, "workload final");
  endtask

  // STALLS IN THE LOAD PASS
  task automatic run_stall_load();
    int gaps [13] = '{0, 2, 3, 8, 2, 3, 8, 1, 1, 4, 9, 2, 3};
    int owed;
    owed = sym_field(0, 4);
    soft_mode = 0;
    dec_manual = 1;
    dec_release = 0;
    program_symbol(0);
    start_front_end(0, 4);
    enable_after_window(20000);
    wait_tag(1, 20000);
    program_symbol(1);
    // The first symbol ends with its soft symbols pushed, so the next load pass starts owing them.
    wait_soft(owed, 40000);
    for (int index = 0; index < owed; index++) begin
      repeat (gaps[index % 13]) @(posedge clk);
      dec_release++;
    end
    wait_dec_real(owed, 20000);
    dec_manual = 0;
    soft_mode = 1;
    soft_low_pct = 10;
    dec_delay_min = 0;
    dec_delay_max = 120;
    wait_tag(2, 20000);
    program_symbol(2);
    wait_tag(3, 60000);
    final_table(0, sym_field(3, 5), "stall_load symbol 3 final table");
    program_symbol(3);
    enable(1);
    wait_tag(4, 20000);
    wait_decoder_empty(20000);
    repeat (40) @(posedge clk);
    check_drops(drops_of(0, 3), "stall_load final");
  endtask

  // One stall: a soft symbol leaves the full FIFO, so the waiting hit is pushed with none in
  // flight and the throttle holds the pass until the terminating decision arrives. The push
  // reaches the throttle about four cycles after the take, and the terminator must come after
  // it, because a decision taken with none in flight does not count.
  task automatic stall_event(input int reference, input int position, input int length,
                             input bit real_decision, inout int accumulated, input int tag);
    int start;
    start = reference + position - 4 + accumulated;
    wait_until(start);
    $display("stall of %0d cycles near pass cycle %0d (cycle %0d)", length, position, cycle + 4);
    soft_take = 1;
    repeat (length) @(posedge clk);
    if (real_decision) begin
      dec_release++;
    end else begin
      stale_words.push_back(stale_decision(tag + 8));
    end
    accumulated += length;
  endtask

  // STALLS IN A CANCELLATION PASS
  task automatic run_stall_cancel();
    int reference;
    int accumulated;
    int stales;
    int tag;
    tag = 1;
    soft_mode = 2;
    soft_take = 4;
    dec_manual = 1;
    dec_release = 0;
    program_symbol(0);
    start_front_end(0, 2);
    enable_after_window(20000);
    wait_tag(1, 20000);
    program_symbol(1);

    // Turnaround: four soft symbols go out and eight fill the FIFO. Stale decisions for the eight
    // leave only the four real ones in flight, and those come once the turnaround waits for them,
    // so the first cancellation pass starts a fixed time after the second is taken.
    wait_soft(4, 60000);
    repeat (1200) @(posedge clk);
    for (int index = 0; index < 8; index++) stale_words.push_back(stale_decision(tag + 8));
    wait_stale(8, 2000);
    dec_release = 4;
    wait_dec_real(2, 2000);
    reference = dec_accept_cycle + START_DELAY;
    $display("first cancellation pass from cycle %0d", reference);
    wait_dec_real(4, 2000);

    // Second cancellation pass: the FIFO stays full, so each stall takes one soft symbol and the
    // waiting hit that follows it is pushed with nothing in flight. Positions count pass cycles
    // of read words, and the write-back of word w comes WRITE_LAG cycles after its read.
    reference = reference + PASS_NOMINAL;
    accumulated = 0;
    stall_event(reference, 511, 1, 1, accumulated, tag);
    stall_event(reference, 528, 2, 1, accumulated, tag);
    stall_event(reference, 1023, 7, 0, accumulated, tag);
    stall_event(reference, 1535 + WRITE_LAG, 2, 0, accumulated, tag);
    stall_event(reference, 2047 + WRITE_LAG, 2, 0, accumulated, tag);

    // Third cancellation pass: bank boundaries, write-back cycles, then the drain wait. The
    // previous pass ends with a drain wait while the peak unit finishes its last lanes.
    reference = reference + PASS_NOMINAL + accumulated + DRAIN_TAIL;
    accumulated = 0;
    stall_event(reference, 512, 7, 1, accumulated, tag);
    stall_event(reference, 511 + WRITE_LAG, 1, 0, accumulated, tag);
    stall_event(reference, 1024, 1, 1, accumulated, tag);
    stall_event(reference, 1535, 2, 0, accumulated, tag);
    stall_event(reference, 1560, 1, 0, accumulated, tag);
    stall_event(reference, PASS_NOMINAL - 7, 7, 0, accumulated, tag);
    wait_until(reference + PASS_NOMINAL + accumulated + 40);
    $display("drain wait released at cycle %0d", cycle);

    // Back to an ordinary decoder for the rest of the symbol.
    stales = dec_stale_sent + stale_words.size();
    soft_mode = 0;
    dec_delay_min = 0;
    dec_delay_max = 4;
    dec_manual = 0;
    final_table(0, sym_field(1, 5), "stall_cancel final table");
    wait_stale(stales, 2000);
    enable(1);
    wait_tag(2, 20000);
    wait_decoder_empty(20000);
    repeat (40) @(posedge clk);
    check_drops(drops_of(0, 1) + dec_stale_sent, "stall_cancel final");
  endtask

  // TURNAROUND AND CYCLE BUDGET
  task automatic run_budget();
    int period;
    int slots;
    soft_mode = 0;
    dec_delay_min = 1;
    dec_delay_max = 4;
    program_symbol(0);
    start_front_end(0, 2);
    enable_after_window(20000);
    wait_tag(1, 20000);
    program_symbol(1);
    wait_soft(sym_field(0, 4), 150000);
    wait_rises(1, 1000);
    // The seven users are rebuilt by the fourth cancellation pass, and the table keeps its final
    // state from then on.
    wait_until(load_rise[0] + (s_full + 13) * PASS_NOMINAL);
    check_table(0, "budget table after the last rebuild");
    wait_tag(2, 120000);
    wait_rises(2, 1000);
    period = load_rise[1] - load_rise[0];
    slots = s_full + 1 + 40;
    $display("FIGURE symbol_cycles %0d", period);
    if (period > slots * 2064) begin
      fail($sformatf("symbol period %0d cycles, more than %0d slots of 2064", period, slots));
    end
    if (period > 163840) fail($sformatf("symbol period %0d cycles, longer than a symbol", period));
    wait_decoder_empty(2000);
    repeat (40) @(posedge clk);
    check_drops(drops_of(0, 1), "budget final");
  endtask

  // RESET OF THE CLK DOMAIN WHILE THE DECODER HOLDS SOFT SYMBOLS
  task automatic held_then_reset(input int symbol, input bit honour, input string what);
    logic [31:0] words [4];
    int in_flight;
    int dec_count;
    int base;
    base = dec_real_sent;
    wait_soft(sym_field(symbol, 5) + sym_field(symbol, 4), 80000);
    wait_dec_real(base + 5, 20000);
    repeat (1200) @(posedge clk);
    read_flight(in_flight, dec_count);
    if (in_flight != 10 || dec_count != 1) begin
      fail($sformatf("%s: FLIGHT before the reset: in flight %0d, in FIFO %0d, expected 10 and 1",
                     what, in_flight, dec_count));
    end
    // Load the holding register, so that its reset shows after the reset.
    read_entry(8, words);
    if (!words[0][31] || words[2] == 0) fail($sformatf("%s: entry 8 not valid before the reset", what));
    honour_flush = honour;
    #3.7;
    pulse_rst(RST_MIN_NS);
  endtask

  task automatic run_reset_flight();
    int in_flight;
    int dec_count;
    int held;
    soft_mode = 0;
    dec_manual = 1;
    dec_release = 5;
    program_symbol(0);
    start_front_end(0, 1);
    enable_after_window(20000);
    wait_tag(1, 20000);
    held_then_reset(0, 1, "first reset");

    // After the first reset the decoder has dropped what it held.
    fe_plan.delete();
    restart_after_reset(sym_field(1, 5));
    repeat (12) @(posedge clk);
    check_reset_values("after rst_n with the decoder flushing");
    if (dec_pending() != 0) fail("decoder kept decisions through fec_flush");
    dec_manual = 0;
    dec_delay_min = 2;
    dec_delay_max = 30;
    program_symbol(1);
    start_front_end(1, 2);
    enable_after_window(20000);
    wait_tag(1, 20000);
    program_symbol(2);
    wait_tag(2, 80000);
    wait_decoder_empty(20000);
    dec_release = dec_real_sent + 5;
    dec_manual = 1;
    held_then_reset(2, 0, "second reset");

    // The decoder ignores fec_flush and sends its ten stale decisions after the reset.
    fe_plan.delete();
    restart_after_reset(sym_field(3, 5));
    held = dec_pending();
    if (held != 10) fail($sformatf("decoder holds %0d decisions after the second reset", held));
    repeat (12) @(posedge clk);
    dec_release = dec_real_sent + held;
    for (int poll = 0; poll < 12; poll++) begin
      read_flight(in_flight, dec_count);
      if (in_flight != 0) fail($sformatf("IN_FLIGHT %0d after the reset, expected 0", in_flight));
    end
    wait_decoder_empty(4000);
    repeat (8) @(posedge clk);
    check_drops(held, "stale decisions after the second reset");
    read_flight(in_flight, dec_count);
    if (in_flight != 0 || dec_count != 0) fail($sformatf("FLIGHT %0d %0d after the stale decisions", in_flight, dec_count));
    dec_manual = 0;
    program_symbol(3);
    start_front_end(3, 2);
    enable_after_window(20000);
    wait_tag(1, 20000);
    program_symbol(4);
    wait_soft(sym_field(3, 5) + sym_field(3, 4), 40000);
    read_flight(in_flight, dec_count);
    if (in_flight > sym_field(3, 4)) fail($sformatf("IN_FLIGHT %0d during the last symbol", in_flight));
    wait_tag(2, 40000);
    wait_decoder_empty(20000);
    repeat (40) @(posedge clk);
    check_drops(held + drops_of(3, 1), "reset_flight final");
  endtask

  // APB TRANSFERS MEETING RESETS
  logic [31:0] reg_value [4];

  function automatic logic [31:0] reset_value(input int index);
    case (index)
      0: return 32'h0;
      1: return s_full;
      2: return 40;
      default: return 32'h03000;
    endcase
  endfunction

  function automatic logic [11:0] reg_address(input int index);
    return 12'(4 * index);
  endfunction

  function automatic logic [31:0] reg_mask(input int index);
    case (index)
      0: return 32'h31;
      1: return 32'h3F;
      2: return 32'h3F;
      default: return 32'hFFFFF;
    endcase
  endfunction

  // Reads a register, retrying while the clk domain is still seen in reset.
  task automatic read_settled(input logic [11:0] address, output logic [31:0] data);
    int status;
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb_transfer(1'b0, address, 32'h0, data, status);
      if (status == 0) return;
      repeat (2) @(posedge apb_pclk);
    end
    fail($sformatf("register %h never readable after a reset", address));
  endtask

  task automatic baseline_registers();
    reg_value[0] = 32'h0;
    reg_value[1] = 5;
    reg_value[2] = 20;
    reg_value[3] = 32'h0F0F0;
    for (int index = 1; index < 4; index++) begin
      logic [31:0] ignored;
      int status;
      for (int attempt = 0; attempt < 20; attempt++) begin
        apb_transfer(1'b1, reg_address(index), reg_value[index], ignored, status);
        if (status == 0) break;
        repeat (2) @(posedge apb_pclk);
      end
      if (status != 0) fail("baseline write failed");
    end
  endtask

  // kind: 1 rst_n alone, 2 apb_presetn alone, 3 both.
  task automatic apb_reset_case(input int kind, input bit write, input real offset_ns, input int target);
    logic [31:0] read_data;
    logic [31:0] data;
    logic [31:0] new_value;
    int status;
    bit clk_reset;
    string what;
    clk_reset = (kind != 2);
    new_value = (target == 2) ? (clk_reset ? 12 : 40) : 32'hF0F0F;
    what = $sformatf("reset kind %0d, %s of register %0d, reset %0.1f ns after setup", kind,
                     write ? "write" : "read", target, offset_ns);
    baseline_registers();
    fork
      apb_transfer(write, reg_address(target), new_value, read_data, status, kind == 1);
      begin
        @(posedge apb_pclk);
        #2;
        if (offset_ns > 0) #(offset_ns);
        case (kind)
          1: pulse_rst(RST_MIN_NS);
          2: pulse_preset(PRESET_MIN_NS);
          default: fork
            pulse_rst(RST_MIN_NS);
            pulse_preset(PRESET_MIN_NS);
          join
        endcase
      end
    join
    if (status == 3) fail({what, ": transfer hung"});

    // A read that completed normally was answered before any reset of the clk domain.
    if (!write && status == 0) begin
      if ((read_data & reg_mask(target)) != (reg_value[target] & reg_mask(target))) begin
        fail($sformatf("%s: read returned %h", what, read_data));
      end
    end

    // After rst_n every register holds its reset value, since a write either met the reset and
    // had no effect or was taken before it. After apb_presetn alone the written register holds
    // its old or its new value and the others their old values.
    repeat (6) @(posedge apb_pclk);
    for (int index = 0; index < 4; index++) begin
      logic [31:0] old_value;
      bit ok;
      read_settled(reg_address(index), data);
      data = data & reg_mask(index);
      old_value = (clk_reset ? reset_value(index) : reg_value[index]) & reg_mask(index);
      ok = (data == old_value);
      if (write && index == target && !clk_reset && data == (new_value & reg_mask(index))) ok = 1;
      if (!ok) fail($sformatf("%s: register %0d holds %h (status %0d)", what, index, data, status));
    end

    // The next access completes normally.
    apb_transfer(1'b1, A_SEARCH, 9, data, status);
    if (status != 0) fail({what, ": next write did not complete normally"});
    apb_transfer(1'b0, A_SEARCH, 0, data, status);
    if (status != 0 || data[5:0] != 9) fail($sformatf("%s: next read %h status %0d", what, data, status));
  endtask

  // An access starts in the first APB cycle after the reset ends, and must complete.
  task automatic first_cycle_access(input int kind);
    logic [31:0] data;
    int status;
    case (kind)
      1: pulse_rst(RST_MIN_NS);
      2: pulse_preset(PRESET_MIN_NS);
      default: fork
        pulse_rst(RST_MIN_NS);
        pulse_preset(PRESET_MIN_NS);
      join
    endcase
    apb_transfer(1'b0, A_CANCEL, 0, data, status);
    if (status == 3) fail($sformatf("access in the first cycle after reset kind %0d hung", kind));
    if (status == 0 && data[5:0] != (kind == 2 ? reg_value[2][5:0] : 6'd40)) begin
      fail($sformatf("access in the first cycle after reset kind %0d read %h", kind, data));
    end
    apb_transfer(1'b1, A_CANCEL, 21, data, status);
    for (int attempt = 0; attempt < 20 && status != 0; attempt++) begin
      repeat (2) @(posedge apb_pclk);
      apb_transfer(1'b1, A_CANCEL, 21, data, status);
    end
    read_settled(A_CANCEL, data);
    if (data[5:0] != 21) fail($sformatf("CANCEL_PASSES %0d after reset kind %0d", data[5:0], kind));
  endtask

  task automatic run_apb_reset();
    int in_flight;
    int dec_count;
    fail_on_soft = 0;
    for (int kind = 1; kind <= 3; kind++) begin
      for (int op = 0; op < 2; op++) begin
        for (int step = 0; step < 20; step++) begin
          apb_reset_case(kind, op == 0, -18.0 + 11.3 * step, (step % 2 == 0) ? 3 : 2);
        end
      end
    end
    for (int kind = 1; kind <= 3; kind++) begin
      baseline_registers();
      first_cycle_access(kind);
    end

    // Minimum-length resets from a busy state.
    baseline_registers();
    program_symbol(0);
    soft_mode = 1;
    soft_low_pct = 30;
    dec_delay_min = 0;
    dec_delay_max = 200;
    start_front_end(0, 1);
    enable_after_window(20000);
    wait_tag(1, 20000);
    repeat (9000) @(posedge clk);
    begin
      logic [31:0] words [4];
      read_entry(0, words);
    end
    #2.9;
    pulse_rst(RST_MIN_NS);
    fe_plan.delete();
    restart_after_reset(0);
    repeat (12) @(posedge clk);
    check_reset_values("after a minimum rst_n from a busy state");
    reg_write(A_THRESH, 32'h0ABCD);
    reg_write(A_CANCEL, 7);
    fork
      begin
        for (int poll = 0; poll < 6; poll++) begin
          logic [31:0] data;
          int status;
          apb_transfer(1'b0, A_STATUS, 0, data, status);
        end
      end
      begin
        repeat (17) @(posedge apb_pclk);
        #5.1;
        pulse_preset(PRESET_MIN_NS);
      end
    join
    repeat (3) @(posedge apb_pclk);
    expect_reg(A_THRESH, 32'hFFFFF, 32'h0ABCD, "after a minimum apb_presetn");
    expect_reg(A_CANCEL, 32'h3F, 7, "after a minimum apb_presetn");
    #1.3;
    fork
      pulse_rst(RST_MIN_NS);
      pulse_preset(PRESET_MIN_NS);
    join
    repeat (12) @(posedge clk);
    check_reset_values("after both resets at minimum length");
    read_flight(in_flight, dec_count);
  endtask

  // REGISTERS
  task automatic run_registers();
    int len [2];
    int entry;
    int reads;
    int valid_reads;
    logic [15:0] updates_start;
    logic [15:0] updates_end;
    logic [3:0] tag_now;
    logic busy;
    logic [31:0] words [4];
    logic [31:0] data;

    // Field limits and read-only fields.
    reg_write(A_CANCEL, 63);
    expect_reg(A_CANCEL, 32'h3F, 40, "CANCEL_PASSES 63");
    reg_write(A_CANCEL, 41);
    expect_reg(A_CANCEL, 32'h3F, 40, "CANCEL_PASSES 41");
    reg_write(A_CANCEL, 0);
    expect_reg(A_CANCEL, 32'h3F, 0, "CANCEL_PASSES 0");
    reg_write(A_CANCEL, 17);
    expect_reg(A_CANCEL, 32'h3F, 17, "CANCEL_PASSES 17");
    reg_write(A_SEARCH, 0);
    expect_reg(A_SEARCH, 32'h3F, 1, "SEARCH_PASSES 0");
    reg_write(A_SEARCH, 63);
    expect_reg(A_SEARCH, 32'h3F, s_full, "SEARCH_PASSES 63");
    reg_write(A_SEARCH, s_full + 1);
    expect_reg(A_SEARCH, 32'h3F, s_full, "SEARCH_PASSES S+1");
    reg_write(A_SEARCH, 5);
    expect_reg(A_SEARCH, 32'h3F, 5, "SEARCH_PASSES 5");
    reg_write(A_THRESH, 32'hFFFFFFFF);
    expect_reg(A_THRESH, 32'hFFFFF, 32'hFFFFF, "THRESH all ones");
    reg_write(A_CTRL, 32'h30);
    if (revision_b) begin
      expect_reg(A_CTRL, 32'h31, 32'h30, "STALL_THR 3");
      reg_write(A_CTRL, 32'hFFFFFFEE);
      expect_reg(A_CTRL, 32'h31, 32'h20, "CTRL all ones but bits 4 and 0");
      reg_write(A_CTRL, 32'h11);
      expect_reg(A_CTRL, 32'h31, 32'h11, "CTRL 0x11");
    end else begin
      expect_reg(A_CTRL, 32'h31, 32'h00, "STALL_THR is reserved in revision A");
    end
    reg_write(A_CTRL, 32'h31);
    expect_reg(A_CTRL, 32'h31, revision_b ? 32'h31 : 32'h01, "CTRL 0x31");
    reg_write(A_CTRL, 32'h0);
    reg_write(A_STATUS, 32'hFFFFFFFF);
    reg_write(A_DROPS, 32'hFFFFFFFF);
    reg_write(A_FLIGHT, 32'hFFFFFFFF);
    reg_write(A_CONFIG, 32'h0);
    reg_write(12'h020, 32'hFFFFFFFF);
    reg_write(12'h0FC, 32'hFFFFFFFF);
    reg_write(12'h280, 32'hFFFFFFFF);
    reg_write(12'hFFC, 32'hFFFFFFFF);
    reg_write(A_ENTRY + 12'h4, 32'hFFFFFFFF);
    expect_reg(A_STATUS, 32'hFFFFFFFF, 32'h0, "STATUS ignores writes");
    expect_reg(A_DROPS, 32'hFFFFFFFF, 32'h0, "DEC_DROPS ignores writes");
    expect_reg(A_FLIGHT, 32'hFFFFFFFF, 32'h0, "FLIGHT ignores writes");
    expect_reg(A_CONFIG, 32'h3F1F, {18'h0, 6'(s_full), 3'h0, 5'(lanes)}, "CONFIG ignores writes");
    expect_reg(12'h020, 32'hFFFFFFFF, 32'h0, "unlisted 0x020");
    expect_reg(12'h0FC, 32'hFFFFFFFF, 32'h0, "unlisted 0x0FC");
    expect_reg(12'h280, 32'hFFFFFFFF, 32'h0, "unlisted 0x280");
    expect_reg(12'hFFC, 32'hFFFFFFFF, 32'h0, "unlisted 0xFFC");
    expect_reg(A_CTRL, 32'h31, 32'h0, "CTRL after unlisted writes");
    expect_reg(A_SEARCH, 32'h3F, 5, "SEARCH_PASSES after unlisted writes");
    expect_reg(A_CANCEL, 32'h3F, 17, "CANCEL_PASSES after unlisted writes");
    expect_reg(A_THRESH, 32'hFFFFF, 32'hFFFFF, "THRESH after unlisted writes");
    read_entry(5, words);
    if (words[0] != 0 || words[1] != 0 || words[2] != 0 || words[3] != 0) fail("entry 5 not zero after reset");

    // Symbols with settings written during the previous symbol.
    soft_mode = 0;
    dec_delay_min = 1;
    dec_delay_max = 3;
    program_symbol(0);
    start_front_end(0, 6);
    enable_after_window(20000);
    wait_tag(1, 20000);
    program_symbol(1);
    wait_tag(2, 40000);
    program_symbol(2);
    wait_tag(3, 40000);
    status_read(tag_now, busy, updates_start);

    // Table read word by word during the search passes of the third symbol.
    reads = 0;
    valid_reads = 0;
    entry = 0;
    while (cycle < load_rise[2] + 7 * PASS_NOMINAL) begin
      bit seen;
      read_entry(entry, words);
      reads++;
      if (words[0][31]) begin
        valid_reads++;
        seen = 0;
        for (int index = 0; index < hist_total; index++) begin
          int base;
          base = hist_base + 5 * index;
          if (vec[base] == entry && vec[base + 1] == words[0] && vec[base + 2] == words[1] &&
              vec[base + 3] == words[2] && vec[base + 4] == words[3]) seen = 1;
        end
        if (!seen) fail($sformatf("entry %0d read as %h %h %h %h, never in the table", entry,
                                  words[0], words[1], words[2], words[3]));
      end
      entry = (entry + 7) % TABLE_SIZE;
    end
    $display("read %0d entries during search passes, %0d valid", reads, valid_reads);
    program_symbol(3);
    stale_at = sym_field(3, 5) + 1;
    stale_value = stale_decision(3);
    wait_tag(4, 40000);
    status_read(tag_now, busy, updates_end);
    if (16'(updates_end - updates_start) < 16'(sym_field(2, 10) - 2) ||
        16'(updates_end - updates_start) > 16'(2 * sym_field(2, 10) + 4)) begin
      fail($sformatf("TABLE_UPDATES rose by %0d over a symbol of %0d table changes",
                     16'(updates_end - updates_start), sym_field(2, 10)));
    end

    // ENABLE cleared during a symbol lets it finish and starts no other.
    final_table(0, sym_field(4, 5), "registers symbol 4 final table");
    program_symbol(4);
    repeat (4000) @(posedge clk);
    status_read(tag_now, busy, updates_end);
    if (tag_now != 4 || busy) fail("a load pass started with ENABLE low");
    if (s_fe_ready) fail("fe_ready high with a full window and ENABLE low");

    // The fifth symbol ends at its turnaround. Its second decision comes late, while the next
    // load pass waits for it, and must be dropped at once.
    late_index.push_back(int'(param(0)));
    late_delay.push_back(1 << 30);
    enable(1);
    wait_tag(5, 20000);
    program_symbol(5);
    wait_tag(6, 20000);
    wait_soft(int'(param(0)) + 1, 20000);
    repeat (60) @(posedge clk);
    if (dec_words.size() == 0) fail("the late decision is not held");
    else dec_times[0] = cycle;
    repeat (30) @(posedge clk);
    begin
      int in_flight;
      int dec_count;
      read_flight(in_flight, dec_count);
      if (dec_count != 0 || in_flight != 0) begin
        fail($sformatf("late decision of the previous symbol: FLIGHT %0d in flight, %0d in the FIFO",
                       in_flight, dec_count));
      end
    end
    wait_decoder_empty(20000);
    repeat (40) @(posedge clk);
    check_drops(drops_of(0, 5) + 1, "registers final");

    // Settings written during a symbol take effect at the next load pass.
    wait_rises(3, 100);
    len[0] = load_rise[1] - load_rise[0];
    len[1] = load_rise[2] - load_rise[1];
    $display("symbol periods %0d and %0d", len[0], len[1]);
    if (len[0] > 3 * 2064 + 1500) fail($sformatf("first symbol took %0d cycles", len[0]));
    if (len[1] - len[0] < 2 * 2048 - 16 || len[1] - len[0] > 2 * 2064 + 80) begin
      fail($sformatf("second symbol %0d cycles longer than the first, expected two passes", len[1] - len[0]));
    end
  endtask

  // SIGN, QUEUE, NEIGHBOUR AND SWEEP CASES
  task automatic run_cases();
    soft_mode = 1;
    soft_low_pct = 15;
    dec_delay_min = 0;
    dec_delay_max = 150;
    // Late decisions for the second user seeded for the second cancellation pass and for the
    // first user found by a cancellation pass, which throttle the passes before them. At the
    // second symbol's turnaround the first user answers after the seeder's sweep, and the second
    // user, which the turnaround must still wait for, much later.
    late_index.push_back(int'(param(0)));
    late_delay.push_back(PASS_NOMINAL + 700);
    late_index.push_back(int'(param(1)));
    late_delay.push_back(2 * PASS_NOMINAL + 900);
    late_index.push_back(int'(param(2)) - 1);
    late_delay.push_back(600);
    late_index.push_back(int'(param(2)));
    late_delay.push_back(1200);
    program_symbol(0);
    start_front_end(0, 6);
    enable_after_window(20000);
    wait_tag(1, 20000);
    final_table(0, sym_field(1, 5), "cases symbol 1 final table");
    program_symbol(1);
    enable(1);
    wait_tag(2, 40000);

    // Four stale decisions follow the first user's decision at the second symbol's turnaround,
    // so the FIFO is not empty while the turnaround still waits for the second user, and the
    // later users keep decisions in flight.
    wait_dec_real(sym_field(1, 5) + 1, 40000);
    for (int index = 0; index < 4; index++) stale_words.push_back(stale_decision(1));
    final_table(1, sym_field(2, 5), "cases symbol 2 final table");

    // Strong users that shift through the table, then amplitudes beside a rounding step.
    program_symbol(2);
    enable(1);
    wait_tag(3, 40000);
    program_symbol(3);
    wait_tag(4, 40000);
    program_symbol(4);
    wait_tag(5, 40000);

    // A user found by a cancellation pass in entry 10, rebuilt through port B, and a later user
    // whose Q amplitude in the final table carries the low bit of that rebuild.
    final_table(2, sym_field(5, 5), "cases symbol 5 final table");
    program_symbol(5);
    enable(1);
    wait_tag(6, 40000);
    wait_decoder_empty(20000);
    repeat (40) @(posedge clk);
    check_drops(drops_of(0, 5) + dec_stale_sent, "cases final");
  endtask

  // NO DEADLOCK WITH A DECODER THAT WAITS FOR THE WHOLE TABLE
  task automatic run_deadlock();
    soft_mode = 1;
    soft_low_pct = 50;
    dec_hold_count = sym_field(0, 4);
    dec_delay_min = 0;
    dec_delay_max = 20;
    program_symbol(0);
    start_front_end(0, 3);
    enable_after_window(20000);
    wait_tag(1, 20000);
    final_table(0, sym_field(1, 5), "deadlock first final table");
    wait_decoder_empty(20000);

    // The second symbol's decoder also waits for its whole table.
    dec_hold_count = sym_field(1, 5) + sym_field(1, 4);
    program_symbol(1);
    enable(1);
    wait_tag(2, 40000);
    final_table(1, sym_field(2, 5), "deadlock second final table");
    program_symbol(2);
    enable(1);
    wait_tag(3, 40000);
    wait_decoder_empty(20000);
    repeat (40) @(posedge clk);
    check_drops(drops_of(0, 2), "deadlock final");
  endtask

  // TURNAROUND EXIT AND DECISIONS AT A PASS START
  task automatic run_turnaround();
    int symbols;
    int symbol;
    int base;
    int count;
    int accepted;
    int in_flight;
    int dec_count;
    int latency [2];
    symbols = int'(vec[H_SYMBOLS]);
    soft_mode = 0;
    dec_manual = 1;
    dec_release = 0;
    program_symbol(0);
    start_front_end(0, symbols);
    enable_after_window(20000);

    // The turnaround waits for the decisions of both seeded users, so with one cancellation
    // pass the next load pass starts a fixed time after the decision that completes them,
    // whichever user it belongs to. The first symbol seeds one user and the second two, and
    // the last decision of each comes long after the seeder's sweep.
    for (symbol = 0; symbol < 2; symbol++) begin
      wait_rises(symbol + 1, 20000);
      program_symbol(symbol + 1);
      base = sym_field(symbol, 5);
      count = sym_field(symbol, 4);
      wait_soft(base + count, 20000);
      dec_release = base + count - 1;
      repeat (1500) @(posedge clk);
      dec_release = base + count;
      wait_dec_real(base + count, 2000);
      accepted = dec_accept_cycle;
      wait_rises(symbol + 2, 20000);
      latency[symbol] = load_rise[symbol + 1] - accepted;
    end
    $display("last decision to the next load pass: %0d cycles for one seeded user, %0d for two",
             latency[0], latency[1]);
    if (latency[0] != latency[1]) begin
      fail($sformatf("the turnaround ends %0d cycles after the second user's decision, %0d after a single user's",
                     latency[1], latency[0]));
    end

    // A stale decision takes the second user's decision out of the in-flight count, so the
    // first cancellation pass may start without that user. Its decision then comes one to six
    // cycles after the stale one, around the pass start, and must be taken for the second
    // pass, never lost. Each symbol's table is read after it ends, with every entry freed.
    for (symbol = 2; symbol < symbols; symbol++) begin
      wait_rises(symbol + 1, 20000);
      enable(0);
      if (symbol + 1 < symbols) program_symbol(symbol + 1);
      base = sym_field(symbol, 5);
      wait_soft(base + 2, 20000);
      dec_release = base + 1;
      wait_dec_real(base + 1, 2000);
      repeat (1000) @(posedge clk);
      stale_gap = symbol - 1;
      dec_release = base + 2;
      stale_words.push_back(stale_decision(symbol + 9));
      wait_dec_real(base + 2, 2000);
      if (dec_accept_cycle - stale_accept_cycle != stale_gap) begin
        fail($sformatf("decision taken %0d cycles after the stale one, aimed at %0d",
                       dec_accept_cycle - stale_accept_cycle, stale_gap));
      end
      wait_idle(20000);
      check_table(symbol - 2, $sformatf("turnaround, decision %0d cycles after a stale one", stale_gap));
      if (symbol + 1 < symbols) enable(1);
    end
    stale_gap = 0;
    wait_decoder_empty(2000);
    repeat (40) @(posedge clk);
    check_drops(drops_of(0, symbols) + dec_stale_sent, "turnaround final");
    read_flight(in_flight, dec_count);
    if (in_flight != 0 || dec_count != 0) begin
      fail($sformatf("FLIGHT after the last symbol: in flight %0d, in FIFO %0d", in_flight, dec_count));
    end
  endtask

  // STALL MONITOR

  // The throttle term of the specification, evaluated in every cycle from the decisions seen at
  // the port. A decision accepted at one edge enters the FIFO at the next, where it leaves the
  // in-flight count. The stall flop takes the values after the edge, so the rule below gives
  // the stall of the cycle that follows.
  task automatic monitor_edge();
    bit stall;
    if (!mon_on) return;
    if (mon_drops && mon_count > 0) mon_count--;
    if (mon_entering) begin
      mon_count++;
      mon_flight--;
    end
    mon_entering = fec_dec_valid && s_dec_ready;
    stall = (mon_count <= mon_threshold) && (mon_flight > 0);
    if (stall) begin
      mon_stalls++;
    end else begin
      mon_moves.push_back(cycle);
    end
    // In a cancellation pass the count only grows, so the first free cycle ends the stall.
    if ((!mon_drops && !stall) || (mon_flight == 0 && !mon_entering)) mon_on = 0;
  endtask

  // Starts between two edges, with no decision accepted in the last two cycles.
  task automatic monitor_start(input bit drops, input int threshold, input int count, input int flight,
                               output bit stalled);
    @(posedge clk);
    #2;
    mon_drops = drops;
    mon_threshold = threshold;
    mon_count = count;
    mon_flight = flight;
    mon_entering = 0;
    mon_stalls = 0;
    mon_moves.delete();
    stalled = (count <= threshold) && (flight > 0);
    mon_on = stalled;
  endtask

  task automatic monitor_wait(input int limit_cycles);
    int start;
    start = cycle;
    while (mon_on) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail("the stall monitor did not see the throttle end");
        mon_on = 0;
      end
    end
  endtask

  // Bursts of back-to-back decisions with idle cycles between them.
  task automatic release_bursts(input int last, input int burst, input int gap);
    while (dec_release < last) begin
      dec_release = (dec_release + burst < last) ? dec_release + burst : last;
      wait_dec_real(dec_release, 400);
      repeat (gap) @(posedge clk);
    end
  endtask

  // The writer completes window word v once the load pass has read word v + 2, so while the
  // load pass is throttled each of its free cycles shows at fe_ready. Word v waits for free cycle
  // v + 2, then a fixed delay, and the front end's one sample a cycle. After the last free cycle
  // that the monitor saw, the pass runs without a stall. The delay is taken from the first word
  // of the first such load pass.
  function automatic int free_cycle(input int moves [$], input int index);
    if (index < moves.size()) return moves[index];
    return moves[moves.size() - 1] + index - (moves.size() - 1);
  endfunction

  task automatic check_load_words(input int moves [$], input int words [$], inout int delay,
                                  input int symbol);
    int expected;
    if (moves.size() == 0 || words.size() < WORDS_SEEN) begin
      fail($sformatf("load pass of symbol %0d: %0d free cycles seen, %0d window words written",
                     symbol, moves.size(), words.size()));
      return;
    end
    if (delay < 0) delay = words[0] - free_cycle(moves, 2);
    $display("load pass of symbol %0d: %0d free cycles while throttled, window words %0d cycles after them",
             symbol, moves.size(), delay);
    expected = 0;
    for (int word = 0; word < WORDS_SEEN; word++) begin
      if (word == 0 || free_cycle(moves, word + 2) + delay > expected + 2) begin
        expected = free_cycle(moves, word + 2) + delay;
      end else begin
        expected += 2;
      end
      if (words[word] != expected) begin
        fail($sformatf("load pass of symbol %0d: window word %0d written at cycle %0d, the stall rule gives %0d",
                       symbol, word, words[word], expected));
        break;
      end
    end
  endtask

  // REVISION B: STALL THRESHOLD
  // Each symbol finds eight users and rebuilds the first two in its only cancellation pass, or
  // has no cancellation pass and leaves all eight decisions in flight into the next load pass.
  // The decoder returns the first two decisions and the waiting ones at once and the rest in
  // bursts from RELEASE cycles after the last soft symbol, or, for a symbol without a
  // cancellation pass, LOAD_RELEASE cycles after the next load pass starts. The monitor counts
  // the stall cycles that the rule gives from the release on. A symbol is then longer than the
  // first, which never stalls, by those cycles plus the stall before the release, which is the
  // same for every symbol of its kind and is taken from the first one that stalls.
  task automatic run_stall_threshold();
    localparam int RELEASE = 1200;
    localparam int LOAD_RELEASE = 200;
    int cases;
    int symbol;
    int base;
    int count;
    int threshold [20];
    int cancel [20];
    int waiting [20];
    int burst [20];
    int gap [20];
    int period [20];
    bit cancel_stalled [20];
    int cancel_after [20];
    int load_after [20];
    int moves [$];
    int word_delay;
    int before_cancel;
    int before_load;
    int plain_period;
    int extra;
    int expected;
    bit stalled;
    cases = int'(param(63));
    if (cases < 2 || cases > 20) fail($sformatf("stall_threshold vectors hold %0d cases", cases));
    if (!revision_b) fail("stall_threshold needs the revision B RTL and +revision=b");
    for (int index = 0; index < cases; index++) begin
      threshold[index] = int'(param(2 * index) & 32'hF);
      cancel[index] = int'((param(2 * index) >> 4) & 32'hF);
      waiting[index] = int'((param(2 * index) >> 8) & 32'hFF);
      burst[index] = int'(param(2 * index + 1) & 32'hFF);
      gap[index] = int'((param(2 * index + 1) >> 8) & 32'hFF);
      cancel_stalled[index] = 0;
      cancel_after[index] = 0;
      load_after[index] = -1;
    end
    word_delay = -1;
    soft_mode = 0;
    dec_manual = 1;
    dec_release = 0;
    program_symbol(0);
    stall_thr_field = threshold[0][1:0];
    start_front_end(0, cases + 1);
    enable_after_window(20000);

    for (symbol = 0; symbol < cases; symbol++) begin
      wait_rises(symbol + 1, 30000);
      // The sequencer has taken this symbol's threshold, so the next one can be written.
      if (symbol + 1 < cases) begin
        program_symbol(symbol + 1);
        stall_thr_field = threshold[symbol + 1][1:0];
      end else begin
        program_symbol(cases);
        stall_thr_field = 2'd0;
      end
      enable(1);
      expect_reg(A_CTRL, 32'h31, {26'h0, stall_thr_field, 4'h1}, "CTRL with the next STALL_THR");

      // Load pass throttled by the previous symbol's eight decisions, with the FIFO empty.
      if (symbol > 0 && cancel[symbol - 1] == 0) begin
        wait_until(load_rise[symbol] + LOAD_RELEASE);
        words_written.delete();
        words_on = 1;
        monitor_start(1, threshold[symbol], 0, 8, stalled);
        if (!stalled) fail("the load pass monitor starts unstalled");
        release_bursts(sym_field(symbol - 1, 5) + 8, burst[symbol - 1], gap[symbol - 1]);
        monitor_wait(2000);
        load_after[symbol] = mon_stalls;
        moves = mon_moves;
        repeat (WORDS_SEEN * 2 + 8) @(posedge clk);
        words_on = 0;
        check_load_words(moves, words_written, word_delay, symbol);
      end

      base = sym_field(symbol, 5);
      count = sym_field(symbol, 4);
      if (cancel[symbol] != 0) dec_release = base + 2 + waiting[symbol];
      wait_soft(base + count, 20000);
      if (cancel[symbol] != 0) begin
        repeat (RELEASE) @(posedge clk);
        monitor_start(0, threshold[symbol], waiting[symbol], count - 2 - waiting[symbol], stalled);
        release_bursts(base + count, burst[symbol], gap[symbol]);
        monitor_wait(2000);
        cancel_stalled[symbol] = stalled;
        cancel_after[symbol] = mon_stalls;
        wait_dec_real(base + count, 2000);
      end
    end
    wait_rises(cases + 1, 30000);

    // Stall before the release, from the first symbol of each kind that stalls there
    for (symbol = 0; symbol < cases; symbol++) period[symbol] = load_rise[symbol + 1] - load_rise[symbol];
    if (cancel_stalled[0] || cancel[0] == 0) fail("the first stall_threshold case must not stall");
    before_cancel = -1;
    before_load = -1;
    plain_period = -1;
    for (symbol = 1; symbol < cases; symbol++) begin
      if (cancel_stalled[symbol] && load_after[symbol] < 0 && before_cancel < 0) begin
        before_cancel = period[symbol] - period[0] - cancel_after[symbol];
      end
      if (load_after[symbol] >= 0 && !cancel_stalled[symbol] && before_load < 0) begin
        before_load = period[symbol] - period[0] - load_after[symbol];
      end
    end
    $display("symbol without a stall %0d cycles; stall before the release %0d cycles in a cancellation pass, %0d in a load pass",
             period[0], before_cancel, before_load);
    if (before_cancel < RELEASE / 2 || before_cancel > RELEASE) begin
      fail($sformatf("cancellation pass stalled %0d cycles before the release, expected %0d to %0d",
                     before_cancel, RELEASE / 2, RELEASE));
    end
    if (before_load < LOAD_RELEASE || before_load > LOAD_RELEASE + 8) begin
      fail($sformatf("load pass stalled %0d cycles before the release, expected %0d to %0d",
                     before_load, LOAD_RELEASE, LOAD_RELEASE + 8));
    end

    // Symbols without a cancellation pass never stall, so they all take the same time
    for (symbol = 0; symbol < cases; symbol++) begin
      if (cancel[symbol] == 0 && plain_period < 0) plain_period = period[symbol];
      if (cancel[symbol] == 0 && period[symbol] != plain_period) begin
        fail($sformatf("symbol %0d without a cancellation pass takes %0d cycles, the first %0d", symbol,
                       period[symbol], plain_period));
      end
    end

    for (symbol = 0; symbol < cases; symbol++) begin
      if (cancel[symbol] == 0) continue;
      extra = period[symbol] - period[0];
      expected = 0;
      if (cancel_stalled[symbol]) expected += before_cancel + cancel_after[symbol];
      if (load_after[symbol] >= 0) expected += before_load + load_after[symbol];
      if (load_after[symbol] >= 0) begin
        $display("STALL_THR %0d, load pass owed 8 decisions in bursts of %0d with %0d idle cycles: %0d stall cycles there",
                 threshold[symbol], burst[symbol - 1], gap[symbol - 1], before_load + load_after[symbol]);
      end
      $display("STALL_THR %0d, %0d decisions waiting, bursts of %0d with %0d idle cycles: %0d stall cycles, expected %0d",
               threshold[symbol], waiting[symbol], burst[symbol], gap[symbol], extra, expected);
      if (extra != expected) begin
        fail($sformatf("STALL_THR %0d symbol %0d stalls %0d cycles, expected %0d", threshold[symbol], symbol,
                       extra, expected));
      end
    end
    wait_decoder_empty(2000);
    repeat (40) @(posedge clk);
    check_drops(drops_of(0, cases), "stall_threshold final");

    // A reset of the clk domain clears the field.
    stall_thr_field = 2'd3;
    enable(0);
    expect_reg(A_CTRL, 32'h31, 32'h30, "CTRL before rst_n");
    pulse_rst(RST_MIN_NS);
    repeat (16) @(posedge clk);
    stall_thr_field = 2'd0;
    expect_reg(A_CTRL, 32'h31, 32'h00, "CTRL after rst_n");
  endtask

endmodule
