// Front-end sample writer that packs sample pairs into the window memory behind the load pass.
module ulrx_sample_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  fe_i,
  input  logic [7:0]  fe_q,
  input  logic        fe_first,
  input  logic        fe_valid,
  output logic        fe_ready,
  output logic        window_full,
  input  logic        load_start,
  input  logic        load_busy,
  input  logic [10:0] load_word,
  output logic [3:0]  win_csb0,
  output logic        win_web0,
  output logic [8:0]  win_addr0,
  output logic [31:0] win_din0
);

  logic        ready_q;
  logic        aligned_q;      // a sample with fe_first was taken since reset
  logic        odd_q;          // the even sample of word_q is in pack_q
  logic [10:0] word_q;         // next word of the window
  logic [15:0] pack_q;         // even sample, no reset
  logic        full_q;
  logic        last_write_q;   // word 2047 is in the write registers
  logic        load_busy_q;
  logic [10:0] load_word_q;
  logic [3:0]  csb_q;
  logic        web_q;
  logic [8:0]  addr_q;         // no reset
  logic [31:0] din_q;          // no reset

  // LOAD PASS POSITION

  // The load pass comes from the far side of the macros, so it is registered
  // here. Its word only grows within a pass, so an old copy errs on the safe
  // side. The start pulse also counts as busy, so the writer stays behind from
  // the first cycle of the pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_busy_q <= 1'b0;
      load_word_q <= '0;
    end else begin
      load_busy_q <= load_busy | load_start;
      load_word_q <= load_word;
    end
  end

  // Write permission for the word in pack_q
  logic word_writable;
  logic zero_writable;

  assign word_writable = ~load_busy_q | ({1'b0, word_q} + 12'd2 <= {1'b0, load_word_q});
  assign zero_writable = ~load_busy_q | (load_word_q >= 11'd2);

  // SAMPLE ACCEPT

  logic accept;
  logic take_first;
  logic take_even;
  logic take_odd;
  logic last_word;

  assign accept = fe_valid & ready_q;
  assign take_first = accept & fe_first;
  assign take_even = accept & ~fe_first & aligned_q & ~odd_q;
  assign take_odd = accept & ~fe_first & aligned_q & odd_q;
  assign last_word = (word_q == 11'd2047);

  // Next state
  logic aligned_next;
  logic odd_next;
  logic full_next;
  logic last_write_next;
  logic ready_next;

  assign aligned_next = aligned_q | take_first;
  assign odd_next = take_first | take_even | (odd_q & ~take_odd);
  assign full_next = last_write_q | (full_q & ~load_start);
  assign last_write_next = take_odd & last_word;

  // The even sample needs no write, so only an odd sample waits for the load pass
  always_comb begin
    if (full_next | last_write_next) begin
      ready_next = 1'b0;
    end else if (~aligned_next | ~odd_next) begin
      ready_next = 1'b1;
    end else if (take_first) begin
      ready_next = zero_writable;
    end else begin
      ready_next = word_writable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      aligned_q <= 1'b0;
      odd_q <= 1'b0;
      word_q <= '0;
      full_q <= 1'b0;
      last_write_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      aligned_q <= aligned_next;
      odd_q <= odd_next;
      full_q <= full_next;
      last_write_q <= last_write_next;
      if (take_first) begin
        word_q <= '0;
      end else if (take_odd) begin
        word_q <= word_q + 11'd1;
      end
    end
  end

  // Pack register
  always_ff @(posedge clk) begin
    if (take_first | take_even) begin
      pack_q <= {fe_q, fe_i};
    end
  end

  // WRITE PORT

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb_q <= 4'b1111;
      web_q <= 1'b1;
    end else if (take_odd) begin
      csb_q <= ~(4'b0001 << word_q[10:9]);
      web_q <= 1'b0;
    end else begin
      csb_q <= 4'b1111;
      web_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_odd) begin
      addr_q <= word_q[8:0];
      din_q <= {fe_q, fe_i, pack_q};
    end
  end

  assign fe_ready = ready_q;
  assign window_full = full_q;
  assign win_csb0 = csb_q;
  assign win_web0 = web_q;
  assign win_addr0 = addr_q;
  assign win_din0 = din_q;

endmodule
