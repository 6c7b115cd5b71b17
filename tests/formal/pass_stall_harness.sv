// Proof harness that checks the registered pass stall against its condition on the present registers.
module ulrx_pass_stall_harness (
  input  logic              clk,
  input  logic              rst_n,
  // Free inputs stand for the registers and ports around the three units
  input  logic              cfg_enable,
  input  logic [1:0]        cfg_stall_thr,
  input  logic [5:0]        cfg_search_passes,
  input  logic [5:0]        cfg_cancel_passes,
  input  logic [19:0]       cfg_thresh,
  input  logic              window_full,
  input  logic              sweep_active,
  input  logic [24*21-1:0]  result_i,
  input  logic [24*21-1:0]  result_q,
  input  logic [23:0]       table_valid,
  input  logic [24*9-1:0]   table_offsets,
  input  logic [24*20-1:0]  table_mags,
  input  logic [20:0]       a_amp_i,
  input  logic              soft_full,
  input  logic              fec_dec_valid,
  input  logic [9:0]        fec_dec_data
);

  localparam int LANES = 24;
  localparam int ENTRIES = 24;

  // UNITS

  logic        pass_stall;
  logic [19:0] thresh;
  logic [3:0]  tag;
  logic [5:0]  dec_count;
  logic [5:0]  dec_count_next;
  logic        dec_written;
  logic        soft_push;
  logic        seed_wait;
  logic        seed_wait_next;
  logic        drain_busy;
  logic        drain_busy_next;
  logic        push_busy;
  logic        event_clear;
  logic        event_take;
  logic        event_drain;
  logic [9:0]  drain_base;
  logic        drain_search;
  logic        event_form;
  logic        event_seed;
  logic        dec_valid;
  logic [9:0]  dec_data;
  logic        dec_pop;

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
    .a_select          (),
    .b_select          (),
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

  // CONDITION ON THE PRESENT REGISTERS

  // The stall expression as it stood before the stall became a flop
  logic outstanding;
  logic throttle;
  logic start_wait;
  logic drain_wait;
  logic stall_condition;

  assign outstanding = (u_pass_seq.in_flight != 6'd0) | (dec_count != 6'd0);
  assign throttle = (dec_count <= {4'd0, u_pass_seq.stall_threshold}) & (u_pass_seq.in_flight != 6'd0);
  assign start_wait = u_pass_seq.first_cycle & u_pass_seq.cancel_pass & seed_wait & outstanding;
  assign drain_wait = u_pass_seq.last_cycle & drain_busy;
  assign stall_condition = u_pass_seq.run & (throttle | start_wait | drain_wait);

  // PROPERTY

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    assert (pass_stall == stall_condition);
  end

endmodule
