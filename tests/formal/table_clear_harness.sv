// Proof harness that checks the table clear never meets a table write, so offset writes need no clear gating.
module ulrx_table_clear_harness (
  input  logic              clk,
  input  logic              rst_n,
  // Free inputs stand for the registers and ports around the four units
  input  logic              cfg_enable,
  input  logic [1:0]        cfg_stall_thr,
  input  logic [5:0]        cfg_search_passes,
  input  logic [5:0]        cfg_cancel_passes,
  input  logic [19:0]       cfg_thresh,
  input  logic              window_full,
  input  logic              sweep_active,
  input  logic [24*21-1:0]  result_i,
  input  logic [24*21-1:0]  result_q,
  input  logic              soft_full,
  input  logic              fec_dec_valid,
  input  logic [9:0]        fec_dec_data,
  input  logic [4:0]        rd_entry,
  input  logic              clear_free
);

  localparam int LANES = 24;
  localparam int ENTRIES = 24;

  // Codes of the sequencer's phase_t and its last pass cycle, which the frontend cannot
  // reach by hierarchical name
  localparam logic [3:0]  PHASE_PASS = 4'd3;
  localparam logic [3:0]  PHASE_TURN_DRAIN = 4'd4;
  localparam logic [3:0]  PHASE_TURN_PUSH = 4'd8;
  localparam logic [11:0] PASS_LAST = 12'd2054;

  // UNITS

  logic                  pass_stall;
  logic [19:0]           thresh;
  logic [3:0]            tag;
  logic [5:0]            dec_count;
  logic [5:0]            dec_count_next;
  logic                  dec_written;
  logic                  soft_push;
  logic                  seed_wait;
  logic                  seed_wait_next;
  logic                  drain_busy;
  logic                  drain_busy_next;
  logic                  push_busy;
  logic                  event_clear;
  logic                  event_take;
  logic                  event_drain;
  logic [9:0]            drain_base;
  logic                  drain_search;
  logic                  event_form;
  logic                  event_seed;
  logic                  dec_valid;
  logic [9:0]            dec_data;
  logic                  dec_pop;
  logic                  table_clear;
  logic [ENTRIES-1:0]    table_release;
  logic [ENTRIES-1:0]    table_write_hit;
  logic [ENTRIES-1:0]    table_write_shift;
  logic [8:0]            hit_offset;
  logic [19:0]           hit_mag;
  logic [20:0]           hit_amp_i;
  logic [20:0]           hit_amp_q;
  logic [ENTRIES-1:0]    table_valid;
  logic [ENTRIES*9-1:0]  table_offsets;
  logic [ENTRIES*20-1:0] table_mags;
  logic [ENTRIES-1:0]    a_select;
  logic [ENTRIES-1:0]    b_select;
  logic [20:0]           a_amp_i;

  ulrx_pass_seq #(
    .LANES (LANES)
  ) u_pass_seq (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_enable         (cfg_enable),
    .cfg_stall_thr      (cfg_stall_thr),
    .cfg_search_passes  (cfg_search_passes),
    .cfg_cancel_passes  (cfg_cancel_passes),
    .cfg_thresh         (cfg_thresh),
    .thresh             (thresh),
    .tag                (tag),
    .window_full        (window_full),
    .load_start         (),
    .load_busy          (),
    .load_word          (),
    .dec_count          (dec_count),
    .dec_count_next     (dec_count_next),
    .dec_written        (dec_written),
    .soft_push          (soft_push),
    .seed_wait          (seed_wait),
    .seed_wait_next     (seed_wait_next),
    .drain_busy         (drain_busy),
    .drain_busy_next    (drain_busy_next),
    .push_busy          (push_busy),
    .pass_stall         (pass_stall),
    .read_csb           (),
    .read_addr          (),
    .read_select        (),
    .write_csb          (),
    .write_addr         (),
    .rebuild_valid      (),
    .lane_clock_enable  (),
    .regen_clock_enable (),
    .cancel_start       (),
    .take_cycle         (),
    .rebuild_cycle      (),
    .lane_cycle         (),
    .accumulate_cycle   (),
    .copy_cycle         (),
    .sweep_start        (),
    .sweep_base         (),
    .sweep_active       (sweep_active),
    .event_clear        (event_clear),
    .event_take         (event_take),
    .event_drain        (event_drain),
    .drain_base         (drain_base),
    .drain_search       (drain_search),
    .event_form         (event_form),
    .event_seed         (event_seed),
    .st_busy            (),
    .st_in_flight       ()
  );

  ulrx_peak_unit #(
    .LANES   (LANES),
    .ENTRIES (ENTRIES)
  ) u_peak_unit (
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
    .drain_busy        (drain_busy),
    .drain_busy_next   (drain_busy_next),
    .push_busy         (push_busy),
    .result_i          (result_i),
    .result_q          (result_q),
    .table_clear       (table_clear),
    .table_release     (table_release),
    .table_write_hit   (table_write_hit),
    .table_write_shift (table_write_shift),
    .hit_offset        (hit_offset),
    .hit_mag           (hit_mag),
    .hit_amp_i         (hit_amp_i),
    .hit_amp_q         (hit_amp_q),
    .table_valid       (table_valid),
    .table_offsets     (table_offsets),
    .table_mags        (table_mags),
    .a_select          (a_select),
    .b_select          (b_select),
    .a_amp_i           (a_amp_i),
    .dec_valid         (dec_valid),
    .dec_data          (dec_data),
    .dec_pop           (dec_pop),
    .soft_full         (soft_full),
    .soft_push         (soft_push),
    .soft_data         (),
    .slot_valid        (),
    .slot_offset       (),
    .slot_taken        (),
    .slot_decision     (),
    .seed_wait         (seed_wait),
    .seed_wait_next    (seed_wait_next),
    .st_table_update   (),
    .st_dec_drop       ()
  );

  ulrx_dec_fifo u_dec_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .fec_dec_valid (fec_dec_valid),
    .fec_dec_data  (fec_dec_data),
    .fec_dec_ready (),
    .fec_flush     (),
    .pop           (dec_pop),
    .head_valid    (dec_valid),
    .head_data     (dec_data),
    .count         (dec_count),
    .count_next    (dec_count_next),
    .written       (dec_written)
  );

  // TABLES

  // The negative check lets the clear come in any cycle, which the sequencer never does
  logic clear_in;

`ifdef FREE_CLEAR
  assign clear_in = clear_free;
`else
  assign clear_in = table_clear;
`endif

  logic [8:0] rd_offset;
  logic [8:0] rd_offset_ungated;

  ulrx_peak_table #(
    .ENTRIES (ENTRIES)
  ) u_peak_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear_in),
    .release_entry (table_release),
    .write_hit     (table_write_hit),
    .write_shift   (table_write_shift),
    .hit_offset    (hit_offset),
    .hit_mag       (hit_mag),
    .hit_amp_i     (hit_amp_i),
    .hit_amp_q     (hit_amp_q),
    .valid         (table_valid),
    .offsets       (table_offsets),
    .mags          (table_mags),
    .a_select      (a_select),
    .a_amp_i       (a_amp_i),
    .a_amp_q       (),
    .b_select      (b_select),
    .b_amp_i       (),
    .b_amp_q       (),
    .rd_entry      (rd_entry),
    .rd_valid      (),
    .rd_offset     (rd_offset),
    .rd_mag        (),
    .rd_amp_i      (),
    .rd_amp_q      ()
  );

  // With its clear tied low, this copy's offsets are those of a table whose offset writes
  // ignore the clear. Its other fields are not used.
  logic [ENTRIES*9-1:0] offsets_ungated;

  ulrx_peak_table #(
    .ENTRIES (ENTRIES)
  ) u_offsets_ungated (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (1'b0),
    .release_entry (table_release),
    .write_hit     (table_write_hit),
    .write_shift   (table_write_shift),
    .hit_offset    (hit_offset),
    .hit_mag       (hit_mag),
    .hit_amp_i     (hit_amp_i),
    .hit_amp_q     (hit_amp_q),
    .valid         (),
    .offsets       (offsets_ungated),
    .mags          (),
    .a_select      (a_select),
    .a_amp_i       (),
    .a_amp_q       (),
    .b_select      (b_select),
    .b_amp_i       (),
    .b_amp_q       (),
    .rd_entry      (rd_entry),
    .rd_valid      (),
    .rd_offset     (rd_offset_ungated),
    .rd_mag        (),
    .rd_amp_i      (),
    .rd_amp_q      ()
  );

  // INVARIANTS

  // Induction needs these to rule out states that no reset reaches
  logic outstanding;
  logic throttle;
  logic start_wait;
  logic drain_wait;
  logic stall_condition;
  logic phase_legal;
  logic run_in_pass;
  logic cycle_decode;
  logic drain_placed;
  logic drain_event_placed;
  logic clear_placed;
  logic invariants;

  assign outstanding = (u_pass_seq.in_flight != 6'd0) | (dec_count != 6'd0);
  assign throttle = (dec_count <= {4'd0, u_pass_seq.stall_threshold}) & (u_pass_seq.in_flight != 6'd0);
  assign start_wait = u_pass_seq.first_cycle & u_pass_seq.cancel_pass & seed_wait & outstanding;
  assign drain_wait = u_pass_seq.last_cycle & drain_busy;
  assign stall_condition = u_pass_seq.run & (throttle | start_wait | drain_wait);

  assign phase_legal = (u_pass_seq.phase <= PHASE_TURN_PUSH);
  assign run_in_pass = (u_pass_seq.run == (u_pass_seq.phase == PHASE_PASS));
  assign cycle_decode = (u_pass_seq.first_cycle == (u_pass_seq.run & (u_pass_seq.cycle == 12'd0)))
                      & (u_pass_seq.last_cycle == (u_pass_seq.run & (u_pass_seq.cycle == PASS_LAST)));

  // The drain runs only in a pass and in the turnaround's drain phase
  assign drain_placed = (u_pass_seq.phase == PHASE_PASS)
                      | (u_pass_seq.phase == PHASE_TURN_DRAIN)
                      | (!drain_busy & !event_drain);

  // A drain starts in pass cycle 1 or when the last search pass has ended
  assign drain_event_placed = !event_drain
                            | ((u_pass_seq.phase == PHASE_PASS) & (u_pass_seq.cycle == 12'd1))
                            | (u_pass_seq.phase == PHASE_TURN_DRAIN);

  // The clear comes in the first cycle of a load pass, with the drain idle
  assign clear_placed = !event_clear
                      | ((u_pass_seq.phase == PHASE_PASS) & u_pass_seq.load_pass
                         & (u_pass_seq.cycle == 12'd0) & !drain_busy & !event_drain);

  assign invariants = (pass_stall == stall_condition) & phase_legal & run_in_pass & cycle_decode
                    & drain_placed & drain_event_placed & clear_placed;

  // PROPERTIES

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

`ifdef FREE_CLEAR
  // Any state that meets the invariants stands in for the deep states that a drain needs
  always_comb begin
    if (!started) begin
      assume (invariants & (offsets_ungated == table_offsets));
    end
  end
`else
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end
`endif

  always_comb begin
    assert (invariants);
    assert (!(table_clear & (|(table_write_hit | table_write_shift))));
    assert (offsets_ungated == table_offsets);
    assert (rd_offset_ungated == rd_offset);
  end

endmodule
