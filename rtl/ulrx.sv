// Uplink baseband receiver with successive interference cancellation.
module ulrx #(
  parameter int LANES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   fe_i,
  input  logic [7:0]   fe_q,
  input  logic         fe_first,
  input  logic         fe_valid,
  output logic         fe_ready,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         fec_soft_valid,
  output logic [29:0]  fec_soft_data,
  input  logic         fec_soft_ready,
  input  logic         fec_dec_valid,
  input  logic [9:0]   fec_dec_data,
  output logic         fec_dec_ready,
  output logic         fec_flush,
  input  logic [127:0] dl_in,
  output logic [127:0] dl_out,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int ENTRIES = 24;

  // The flow stitches the chains and rewires these ports
  assign scan_out = 8'd0;

  // RESETS

  logic rst_clk_n;
  logic rst_apb_n;

  ulrx_reset_sync u_rst_sync_clk (
    .clk       (clk),
    .rst_raw_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_clk_n)
  );

  ulrx_reset_sync u_rst_sync_apb (
    .clk       (apb_pclk),
    .rst_raw_n (apb_presetn),
    .test_mode (test_mode),
    .rst_n     (rst_apb_n)
  );

  // DOWNLINK PIPE

  ulrx_dl_pipe u_dl_pipe (
    .clk    (clk),
    .dl_in  (dl_in),
    .dl_out (dl_out)
  );

  // REGISTERS

  logic        bus_valid;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;
  logic        cfg_enable;
  logic [1:0]  cfg_stall_thr;
  logic [5:0]  cfg_search_passes;
  logic [5:0]  cfg_cancel_passes;
  logic [19:0] cfg_thresh;
  logic        st_table_update;
  logic        st_dec_drop;
  logic [3:0]  st_tag;
  logic        st_busy;
  logic [5:0]  st_in_flight;
  logic [5:0]  st_dec_count;
  logic [4:0]  tbl_rd_entry;
  logic        tbl_rd_valid;
  logic [8:0]  tbl_rd_offset;
  logic [19:0] tbl_rd_mag;
  logic [20:0] tbl_rd_amp_i;
  logic [20:0] tbl_rd_amp_q;

  ulrx_apb_bridge u_apb_bridge (
    .apb_pclk    (apb_pclk),
    .apb_rst_n   (rst_apb_n),
    .clk         (clk),
    .clk_rst_n   (rst_clk_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .bus_valid   (bus_valid),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_rdata   (bus_rdata)
  );

  ulrx_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (clk),
    .rst_n             (rst_clk_n),
    .bus_valid         (bus_valid),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_rdata         (bus_rdata),
    .cfg_enable        (cfg_enable),
    .cfg_stall_thr     (cfg_stall_thr),
    .cfg_search_passes (cfg_search_passes),
    .cfg_cancel_passes (cfg_cancel_passes),
    .cfg_thresh        (cfg_thresh),
    .st_table_update   (st_table_update),
    .st_dec_drop       (st_dec_drop),
    .st_tag            (st_tag),
    .st_busy           (st_busy),
    .st_in_flight      (st_in_flight),
    .st_dec_count      (st_dec_count),
    .tbl_rd_entry      (tbl_rd_entry),
    .tbl_rd_valid      (tbl_rd_valid),
    .tbl_rd_offset     (tbl_rd_offset),
    .tbl_rd_mag        (tbl_rd_mag),
    .tbl_rd_amp_i      (tbl_rd_amp_i),
    .tbl_rd_amp_q      (tbl_rd_amp_q)
  );

  // SAMPLE WRITER

  logic        window_full;
  logic        load_start;
  logic        load_busy;
  logic [10:0] load_word;
  logic [3:0]  win_csb0;
  logic        win_web0;
  logic [8:0]  win_addr0;
  logic [31:0] win_din0;

  ulrx_sample_writer u_sample_writer (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .fe_i        (fe_i),
    .fe_q        (fe_q),
    .fe_first    (fe_first),
    .fe_valid    (fe_valid),
    .fe_ready    (fe_ready),
    .window_full (window_full),
    .load_start  (load_start),
    .load_busy   (load_busy),
    .load_word   (load_word),
    .win_csb0    (win_csb0),
    .win_addr0   (win_addr0),
    .win_web0    (win_web0),
    .win_din0    (win_din0)
  );

  // PASS SEQUENCER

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
  logic [7:0]  read_csb;
  logic [8:0]  read_addr;
  logic [7:0]  read_select;
  logic [3:0]  write_csb;
  logic [8:0]  write_addr;
  logic        rebuild_valid;
  logic        lane_clock_enable;
  logic        regen_clock_enable;
  logic        cancel_start;
  logic        take_cycle;
  logic        rebuild_cycle;
  logic        lane_cycle;
  logic        accumulate_cycle;
  logic        copy_cycle;
  logic        sweep_start;
  logic [9:0]  sweep_base;
  logic        sweep_active;
  logic        event_clear;
  logic        event_take;
  logic        event_drain;
  logic [9:0]  drain_base;
  logic        drain_search;
  logic        event_form;
  logic        event_seed;

  ulrx_pass_seq #(
    .LANES (LANES)
  ) u_pass_seq (
    .clk                (clk),
    .rst_n              (rst_clk_n),
    .cfg_enable         (cfg_enable),
    .cfg_stall_thr      (cfg_stall_thr),
    .cfg_search_passes  (cfg_search_passes),
    .cfg_cancel_passes  (cfg_cancel_passes),
    .cfg_thresh         (cfg_thresh),
    .thresh             (thresh),
    .tag                (tag),
    .window_full        (window_full),
    .load_start         (load_start),
    .load_busy          (load_busy),
    .load_word          (load_word),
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
    .read_csb           (read_csb),
    .read_addr          (read_addr),
    .read_select        (read_select),
    .write_csb          (write_csb),
    .write_addr         (write_addr),
    .rebuild_valid      (rebuild_valid),
    .lane_clock_enable  (lane_clock_enable),
    .regen_clock_enable (regen_clock_enable),
    .cancel_start       (cancel_start),
    .take_cycle         (take_cycle),
    .rebuild_cycle      (rebuild_cycle),
    .lane_cycle         (lane_cycle),
    .accumulate_cycle   (accumulate_cycle),
    .copy_cycle         (copy_cycle),
    .sweep_start        (sweep_start),
    .sweep_base         (sweep_base),
    .sweep_active       (sweep_active),
    .event_clear        (event_clear),
    .event_take         (event_take),
    .event_drain        (event_drain),
    .drain_base         (drain_base),
    .drain_search       (drain_search),
    .event_form         (event_form),
    .event_seed         (event_seed),
    .st_busy            (st_busy),
    .st_in_flight       (st_in_flight)
  );

  assign st_tag = tag;
  assign st_dec_count = dec_count;

  // MEMORIES

  logic [255:0] read_data;
  logic [31:0]  clean_word;

  ulrx_sram u_win0 (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .test_mode  (test_mode),
    .pass_stall (pass_stall),
    .write_csb  (win_csb0[0]),
    .write_web  (win_web0),
    .write_mask (4'hF),
    .write_addr (win_addr0),
    .write_data (win_din0),
    .read_csb   (read_csb[0]),
    .read_addr  (read_addr),
    .read_data  (read_data[31:0])
  );

  ulrx_sram u_win1 (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .test_mode  (test_mode),
    .pass_stall (pass_stall),
    .write_csb  (win_csb0[1]),
    .write_web  (win_web0),
    .write_mask (4'hF),
    .write_addr (win_addr0),
    .write_data (win_din0),
    .read_csb   (read_csb[1]),
    .read_addr  (read_addr),
    .read_data  (read_data[63:32])
  );

  ulrx_sram u_win2 (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .test_mode  (test_mode),
    .pass_stall (pass_stall),
    .write_csb  (win_csb0[2]),
    .write_web  (win_web0),
    .write_mask (4'hF),
    .write_addr (win_addr0),
    .write_data (win_din0),
    .read_csb   (read_csb[2]),
    .read_addr  (read_addr),
    .read_data  (read_data[95:64])
  );

  ulrx_sram u_win3 (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .test_mode  (test_mode),
    .pass_stall (pass_stall),
    .write_csb  (win_csb0[3]),
    .write_web  (win_web0),
    .write_mask (4'hF),
    .write_addr (win_addr0),
    .write_data (win_din0),
    .read_csb   (read_csb[3]),
    .read_addr  (read_addr),
    .read_data  (read_data[127:96])
  );

  // The residual write port only writes, so its write enable is tied active
  ulrx_sram u_res0 (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .test_mode  (test_mode),
    .pass_stall (pass_stall),
    .write_csb  (write_csb[0]),
    .write_web  (1'b0),
    .write_mask (4'hF),
    .write_addr (write_addr),
    .write_data (clean_word),
    .read_csb   (read_csb[4]),
    .read_addr  (read_addr),
    .read_data  (read_data[159:128])
  );

  ulrx_sram u_res1 (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .test_mode  (test_mode),
    .pass_stall (pass_stall),
    .write_csb  (write_csb[1]),
    .write_web  (1'b0),
    .write_mask (4'hF),
    .write_addr (write_addr),
    .write_data (clean_word),
    .read_csb   (read_csb[5]),
    .read_addr  (read_addr),
    .read_data  (read_data[191:160])
  );

  ulrx_sram u_res2 (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .test_mode  (test_mode),
    .pass_stall (pass_stall),
    .write_csb  (write_csb[2]),
    .write_web  (1'b0),
    .write_mask (4'hF),
    .write_addr (write_addr),
    .write_data (clean_word),
    .read_csb   (read_csb[6]),
    .read_addr  (read_addr),
    .read_data  (read_data[223:192])
  );

  ulrx_sram u_res3 (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .test_mode  (test_mode),
    .pass_stall (pass_stall),
    .write_csb  (write_csb[3]),
    .write_web  (1'b0),
    .write_mask (4'hF),
    .write_addr (write_addr),
    .write_data (clean_word),
    .read_csb   (read_csb[7]),
    .read_addr  (read_addr),
    .read_data  (read_data[255:224])
  );

  // READ PATH AND CANCELLER

  logic [31:0] sample_word;
  logic [39:0] rebuild0;
  logic [39:0] rebuild1;

  ulrx_read_path u_read_path (
    .clk         (clk),
    .pass_stall  (pass_stall),
    .read_data   (read_data),
    .select      (read_select),
    .sample_word (sample_word)
  );

  ulrx_canceller u_canceller (
    .clk           (clk),
    .pass_stall    (pass_stall),
    .rebuild_valid (rebuild_valid),
    .sample_word   (sample_word),
    .rebuild0      (rebuild0),
    .rebuild1      (rebuild1),
    .clean_word    (clean_word)
  );

  // CODE SEEDER

  logic [7:0]  seed_step;
  logic [21:0] seed_state;
  logic [9:0]  seed_base;

  ulrx_code_seeder u_code_seeder (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .pass_stall (pass_stall),
    .start      (sweep_start),
    .start_base (sweep_base),
    .active     (sweep_active),
    .step       (seed_step),
    .state      (seed_state),
    .base       (seed_base)
  );

  // LANES

  logic [LANES*21-1:0] result_i;
  logic [LANES*21-1:0] result_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ulrx_lane #(
      .INDEX (lane)
    ) u_lane (
      .clk          (clk),
      .clock_enable (lane_clock_enable),
      .scan_en      (scan_en),
      .load         (take_cycle),
      .sample_valid (lane_cycle),
      .accumulate   (accumulate_cycle),
      .copy         (copy_cycle),
      .sample_word  (clean_word),
      .seed_active  (sweep_active),
      .seed_step    (seed_step),
      .seed_state   (seed_state),
      .seed_base    (seed_base),
      .result_i     (result_i[21*lane +: 21]),
      .result_q     (result_q[21*lane +: 21])
    );
  end

  // PEAK UNIT AND TABLE

  logic               table_clear;
  logic [ENTRIES-1:0] table_release;
  logic [ENTRIES-1:0] table_write_hit;
  logic [ENTRIES-1:0] table_write_shift;
  logic [8:0]         hit_offset;
  logic [19:0]        hit_mag;
  logic [20:0]        hit_amp_i;
  logic [20:0]        hit_amp_q;
  logic [ENTRIES-1:0] table_valid;
  logic [ENTRIES*9-1:0]  table_offsets;
  logic [ENTRIES*20-1:0] table_mags;
  logic [ENTRIES-1:0] a_select;
  logic [20:0]        a_amp_i;
  logic [20:0]        a_amp_q;
  logic [ENTRIES-1:0] b_select;
  logic [20:0]        b_amp_i;
  logic [20:0]        b_amp_q;
  logic               dec_valid;
  logic [9:0]         dec_data;
  logic               dec_pop;
  logic               soft_full;
  logic [29:0]        soft_data;
  logic [1:0]         slot_valid;
  logic [17:0]        slot_offset;
  logic [1:0]         slot_taken;
  logic [1:0]         slot_decision;

  ulrx_peak_unit #(
    .LANES   (LANES),
    .ENTRIES (ENTRIES)
  ) u_peak_unit (
    .clk               (clk),
    .rst_n             (rst_clk_n),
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
    .soft_data         (soft_data),
    .slot_valid        (slot_valid),
    .slot_offset       (slot_offset),
    .slot_taken        (slot_taken),
    .slot_decision     (slot_decision),
    .seed_wait         (seed_wait),
    .seed_wait_next    (seed_wait_next),
    .st_table_update   (st_table_update),
    .st_dec_drop       (st_dec_drop)
  );

  ulrx_peak_table #(
    .ENTRIES (ENTRIES)
  ) u_peak_table (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .clear         (table_clear),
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
    .a_amp_q       (a_amp_q),
    .b_select      (b_select),
    .b_amp_i       (b_amp_i),
    .b_amp_q       (b_amp_q),
    .rd_entry      (tbl_rd_entry),
    .rd_valid      (tbl_rd_valid),
    .rd_offset     (tbl_rd_offset),
    .rd_mag        (tbl_rd_mag),
    .rd_amp_i      (tbl_rd_amp_i),
    .rd_amp_q      (tbl_rd_amp_q)
  );

  // REGENERATORS

  ulrx_regen u_regen0 (
    .clk           (clk),
    .clock_enable  (regen_clock_enable),
    .scan_en       (scan_en),
    .start         (cancel_start),
    .load          (take_cycle),
    .sample_valid  (rebuild_cycle),
    .seed_active   (sweep_active),
    .seed_step     (seed_step),
    .seed_state    (seed_state),
    .next_valid    (slot_valid[0]),
    .next_offset   (slot_offset[8:0]),
    .take_active   (slot_valid[0] & slot_taken[0]),
    .take_decision (slot_decision[0]),
    .take_amp_i    (a_amp_i),
    .take_amp_q    (a_amp_q),
    .rebuild       (rebuild0)
  );

  ulrx_regen u_regen1 (
    .clk           (clk),
    .clock_enable  (regen_clock_enable),
    .scan_en       (scan_en),
    .start         (cancel_start),
    .load          (take_cycle),
    .sample_valid  (rebuild_cycle),
    .seed_active   (sweep_active),
    .seed_step     (seed_step),
    .seed_state    (seed_state),
    .next_valid    (slot_valid[1]),
    .next_offset   (slot_offset[17:9]),
    .take_active   (slot_valid[1] & slot_taken[1]),
    .take_decision (slot_decision[1]),
    .take_amp_i    (b_amp_i),
    .take_amp_q    (b_amp_q),
    .rebuild       (rebuild1)
  );

  // FEC INTERFACE

  ulrx_soft_out u_soft_out (
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .push           (soft_push),
    .push_data      (soft_data),
    .full           (soft_full),
    .fec_soft_ready (fec_soft_ready),
    .fec_soft_valid (fec_soft_valid),
    .fec_soft_data  (fec_soft_data)
  );

  ulrx_dec_fifo u_dec_fifo (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .fec_dec_valid (fec_dec_valid),
    .fec_dec_data  (fec_dec_data),
    .fec_dec_ready (fec_dec_ready),
    .fec_flush     (fec_flush),
    .pop           (dec_pop),
    .head_valid    (dec_valid),
    .head_data     (dec_data),
    .count         (dec_count),
    .count_next    (dec_count_next),
    .written       (dec_written)
  );

endmodule
