// Proof harness that checks the one-hot selects against the binary decodes that they replace.
module select_harness (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        tag,
  input  logic [19:0]       thresh,
  input  logic              event_clear,
  input  logic              event_take,
  input  logic              event_drain,
  input  logic [9:0]        drain_base,
  input  logic              drain_search,
  input  logic              event_form,
  input  logic              event_seed,
  input  logic [24*21-1:0]  result_i,
  input  logic [24*21-1:0]  result_q,
  input  logic [23:0]       table_valid,
  input  logic [24*9-1:0]   table_offsets,
  input  logic [24*20-1:0]  table_mags,
  input  logic              table_clear,
  input  logic [23:0]       table_release,
  input  logic [23:0]       table_write_hit,
  input  logic [23:0]       table_write_shift,
  input  logic [8:0]        hit_offset,
  input  logic [19:0]       hit_mag,
  input  logic [20:0]       hit_amp_i,
  input  logic [20:0]       hit_amp_q,
  input  logic              dec_valid,
  input  logic [9:0]        dec_data,
  input  logic              soft_full
);

  localparam int LANES = 24;
  localparam int ENTRIES = 24;

  logic [ENTRIES-1:0] a_select;
  logic [20:0]        a_amp_i;
  logic [20:0]        a_amp_q;
  logic [ENTRIES-1:0] b_select;
  logic [20:0]        b_amp_i;
  logic [20:0]        b_amp_q;

  ulrx_peak_table #(
    .ENTRIES (ENTRIES)
  ) u_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (table_clear),
    .release_entry (table_release),
    .write_hit     (table_write_hit),
    .write_shift   (table_write_shift),
    .hit_offset    (hit_offset),
    .hit_mag       (hit_mag),
    .hit_amp_i     (hit_amp_i),
    .hit_amp_q     (hit_amp_q),
    .valid         (),
    .offsets       (),
    .mags          (),
    .a_select      (a_select),
    .a_amp_i       (a_amp_i),
    .a_amp_q       (a_amp_q),
    .b_select      (b_select),
    .b_amp_i       (b_amp_i),
    .b_amp_q       (b_amp_q),
    .rd_entry      (5'd0),
    .rd_valid      (),
    .rd_offset     (),
    .rd_mag        (),
    .rd_amp_i      (),
    .rd_amp_q      ()
  );

  ulrx_peak_unit #(
    .LANES   (LANES),
    .ENTRIES (ENTRIES)
  ) u (
    .clk               (clk),
    .rst_n             (rst_n),
    .tag               (tag),
    .thresh            (thresh),
    .event_clear       (event_clear),
    .event_take        (event_take),
    .event_drain       (event_drain),
    .drain_base        (drain_base),
    .drain_search      (drain_search),
    .event_form        (event_form),
    .event_seed        (event_seed),
    .drain_busy        (),
    .drain_busy_next   (),
    .push_busy         (),
    .result_i          (result_i),
    .result_q          (result_q),
    .table_clear       (),
    .table_release     (),
    .table_write_hit   (),
    .table_write_shift (),
    .hit_offset        (),
    .hit_mag           (),
    .hit_amp_i         (),
    .hit_amp_q         (),
    .table_valid       (table_valid),
    .table_offsets     (table_offsets),
    .table_mags        (table_mags),
    .a_select          (a_select),
    .b_select          (b_select),
    .a_amp_i           (a_amp_i),
    .dec_valid         (dec_valid),
    .dec_data          (dec_data),
    .dec_pop           (),
    .soft_full         (soft_full),
    .soft_push         (),
    .soft_data         (),
    .slot_valid        (),
    .slot_offset       (),
    .slot_taken        (),
    .slot_decision     (),
    .seed_wait         (),
    .seed_wait_next    (),
    .st_table_update   (),
    .st_dec_drop       ()
  );

  // DECODES OF THE FIRST RTL

  logic [20:0]        old_fetch_i;
  logic [20:0]        old_fetch_q;
  logic [4:0]         old_a_entry;
  logic [ENTRIES-1:0] old_a_select;

  always_comb begin
    old_fetch_i = '0;
    old_fetch_q = '0;
    for (int index = 0; index < LANES; index++) begin
      if (u.lane == 5'(index)) begin
        old_fetch_i = result_i[21*index +: 21];
        old_fetch_q = result_q[21*index +: 21];
      end
    end
  end

  assign old_a_entry = u.push_busy ? u.push_entry : u.slot_entry[0];

  logic [20:0] old_a_amp_i;
  logic [20:0] old_a_amp_q;

  always_comb begin
    old_a_amp_i = '0;
    old_a_amp_q = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (old_a_entry == 5'(entry)) begin
        old_a_amp_i = u_table.amp_i_q[entry];
        old_a_amp_q = u_table.amp_q_q[entry];
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      old_a_select[entry] = (old_a_entry == 5'(entry));
    end
  end

  // Port B read the table through a binary decode of slot_entry[1]
  logic [20:0] old_b_amp_i;
  logic [20:0] old_b_amp_q;

  always_comb begin
    old_b_amp_i = '0;
    old_b_amp_q = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (u.slot_entry[1] == 5'(entry)) begin
        old_b_amp_i = u_table.amp_i_q[entry];
        old_b_amp_q = u_table.amp_q_q[entry];
      end
    end
  end

  // RESET FIRST

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // PROPERTIES

  logic [LANES-1:0]   lane_decode;
  logic [ENTRIES-1:0] push_decode;
  logic [ENTRIES-1:0] slot_decode;
  logic [ENTRIES-1:0] slot_b_decode;

  always_comb begin
    for (int index = 0; index < LANES; index++) begin
      lane_decode[index] = (u.lane == 5'(index));
      push_decode[index] = (u.push_entry == 5'(index));
      slot_decode[index] = (u.slot_entry[0] == 5'(index));
      slot_b_decode[index] = (u.slot_entry[1] == 5'(index));
    end
  end

  always_comb begin
    if (started) begin
      // Strengthening for 1-induction: indices never pass the end
      assert (u.lane <= 5'(LANES));
      assert ((3'(u.drain_state) == 3'd0) || (3'(u.drain_state) == 3'd1) || (u.lane < 5'(LANES)));
      assert (u.push_entry <= 5'(ENTRIES));
      assert (!u.push_busy || (u.push_entry < 5'(ENTRIES)));
      assert (u.lane_select == lane_decode);
      assert (u.push_select == push_decode);
      assert (u.slot_select == slot_decode);
      assert (u.slot_b_select == slot_b_decode);
      // The replaced selects
      assert (u.fetch_i == old_fetch_i);
      assert (u.fetch_q == old_fetch_q);
      assert (a_select == old_a_select);
      assert (a_amp_i == old_a_amp_i);
      assert (a_amp_q == old_a_amp_q);
      assert (b_amp_i == old_b_amp_i);
      assert (b_amp_q == old_b_amp_q);
    end
  end

endmodule
