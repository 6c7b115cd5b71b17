// Pass sequencer with the symbol schedule, the pass pipeline controls and the stall.
module ulrx_pass_seq #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  // CONFIGURATION
  input  logic        cfg_enable,
  input  logic [1:0]  cfg_stall_thr,
  input  logic [5:0]  cfg_search_passes,
  input  logic [5:0]  cfg_cancel_passes,
  input  logic [19:0] cfg_thresh,
  output logic [19:0] thresh,
  output logic [3:0]  tag,
  // SAMPLE WRITER
  input  logic        window_full,
  output logic        load_start,
  output logic        load_busy,
  output logic [10:0] load_word,
  // STALL TERMS
  input  logic [5:0]  dec_count,
  input  logic [5:0]  dec_count_next,
  input  logic        dec_written,
  input  logic        soft_push,
  input  logic        seed_wait,
  input  logic        seed_wait_next,
  input  logic        drain_busy,
  input  logic        drain_busy_next,
  input  logic        push_busy,
  output logic        pass_stall,
  // MEMORIES
  output logic [7:0]  read_csb,         // window banks 0 to 3, then residual banks 0 to 3
  output logic [8:0]  read_addr,
  output logic [7:0]  read_select,      // one-hot, aligned with the read registers
  output logic [3:0]  write_csb,        // residual banks
  output logic [8:0]  write_addr,
  output logic        rebuild_valid,
  // LANES AND REGENERATORS
  output logic        lane_clock_enable,
  output logic        regen_clock_enable,
  output logic        cancel_start,     // a cancellation pass starts at this edge
  output logic        take_cycle,
  output logic        rebuild_cycle,
  output logic        lane_cycle,
  output logic        accumulate_cycle,
  output logic        copy_cycle,
  // SEEDER
  output logic        sweep_start,
  output logic [9:0]  sweep_base,
  input  logic        sweep_active,
  // PEAK UNIT
  output logic        event_clear,
  output logic        event_take,
  output logic        event_drain,
  output logic [9:0]  drain_base,
  output logic        drain_search,
  output logic        event_form,
  output logic        event_seed,
  // STATUS
  output logic        st_busy,
  output logic [5:0]  st_in_flight
);

  // PASS TIMELINE

  // Cycle 0 takes the users, word w is read in cycle w + 1, selected in
  // w + 3, cleaned in w + 4, and written back and despread in w + 5.
  localparam int WORDS = 2048;
  localparam int OFFSETS = 512;
  localparam logic [11:0] READ_FIRST = 12'd1;
  localparam logic [11:0] READ_LAST = 12'd2048;
  localparam logic [11:0] LOAD_READ_LAST = 12'd2049;  // read register takes word 2047
  localparam logic [11:0] REBUILD_FIRST = 12'd2;
  localparam logic [11:0] REBUILD_LAST = 12'd2049;
  localparam logic [11:0] SUM_FIRST = 12'd3;
  localparam logic [11:0] SUM_LAST = 12'd2050;
  localparam logic [11:0] WRITE_FIRST = 12'd5;
  localparam logic [11:0] WRITE_LAST = 12'd2052;
  localparam logic [11:0] SWEEP_CYCLE = 12'd2;
  localparam logic [11:0] PASS_LAST = 12'd2054;

  localparam int SEARCH_MAX = (OFFSETS + LANES - 1) / LANES;

  typedef enum logic [3:0] {
    PHASE_BOOT,
    PHASE_BOOT_SWEEP,
    PHASE_IDLE,
    PHASE_PASS,
    PHASE_TURN_DRAIN,
    PHASE_TURN_FORM,
    PHASE_TURN_SEED,
    PHASE_TURN_WAIT,
    PHASE_TURN_PUSH
  } phase_t;

  phase_t      phase;
  logic        run;               // in a pass
  logic [11:0] cycle;             // cycle of the pass
  logic        load_pass;
  logic        search_pass;       // load pass included
  logic        cancel_pass;
  logic        last_pass;         // last pass of the search or of the cancellation
  logic [5:0]  passes_left;
  logic [5:0]  lane_slot;         // lane pass index modulo S
  logic [9:0]  base;              // offset of lane 0 in this pass

  // Shadow copies taken at each load pass, the search count lives in passes_left
  logic [5:0]  cancel_count;
  logic [1:0]  stall_threshold;

  logic [5:0]  in_flight;

  // Pipeline controls, registered for the cycle they act in
  logic        first_cycle;
  logic        sweep_cycle;
  logic        last_cycle;

  // SCHEDULE

  logic outstanding;
  logic pass_end;
  logic take_edge;
  logic symbol_last;
  logic load_go;
  logic next_go;
  logic turn_go;
  logic start_go;
  logic slot_wrap;
  logic [9:0] base_step;
  logic [5:0] slot_step;

  assign outstanding = (in_flight != 6'd0) | (dec_count != 6'd0);
  assign pass_end = run & last_cycle & ~pass_stall;
  assign take_edge = run & first_cycle & ~pass_stall;
  assign symbol_last = last_pass & (cancel_pass | (cancel_count == 6'd0));
  assign load_go = (phase == PHASE_IDLE) & window_full & cfg_enable;
  assign next_go = pass_end & ~last_pass;
  assign turn_go = (phase == PHASE_TURN_WAIT) & ~sweep_active & ~push_busy & ~(seed_wait & outstanding);
  assign start_go = load_go | next_go | turn_go;

  assign slot_wrap = (lane_slot == 6'(SEARCH_MAX - 1));
  assign base_step = slot_wrap ? 10'd0 : base + 10'(LANES);
  assign slot_step = slot_wrap ? 6'd0 : lane_slot + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_BOOT;
    end else begin
      case (phase)
        PHASE_BOOT: begin
          phase <= PHASE_BOOT_SWEEP;
        end
        PHASE_BOOT_SWEEP: begin
          if (!sweep_active) begin
            phase <= PHASE_IDLE;
          end
        end
        PHASE_IDLE: begin
          if (load_go) begin
            phase <= PHASE_PASS;
          end
        end
        PHASE_PASS: begin
          if (pass_end && last_pass && search_pass) begin
            phase <= PHASE_TURN_DRAIN;
          end else if (pass_end && last_pass) begin
            phase <= PHASE_IDLE;
          end
        end
        PHASE_TURN_DRAIN: begin
          if (!event_drain && !drain_busy) begin
            phase <= PHASE_TURN_FORM;
          end
        end
        PHASE_TURN_FORM: begin
          if (cancel_count == 6'd0) begin
            phase <= PHASE_TURN_PUSH;
          end else begin
            phase <= PHASE_TURN_SEED;
          end
        end
        PHASE_TURN_SEED: begin
          phase <= PHASE_TURN_WAIT;
        end
        PHASE_TURN_WAIT: begin
          if (turn_go) begin
            phase <= PHASE_PASS;
          end
        end
        PHASE_TURN_PUSH: begin
          if (!push_busy) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // SYMBOL STATE

  logic [1:0] stall_threshold_next;

  assign stall_threshold_next = load_go ? cfg_stall_thr : stall_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_count <= '0;
      stall_threshold <= '0;
      thresh <= '0;
      tag <= '0;
      st_busy <= 1'b0;
    end else begin
      stall_threshold <= stall_threshold_next;
      if (load_go) begin
        cancel_count <= cfg_cancel_passes;
        thresh <= cfg_thresh;
        tag <= tag + 4'd1;
      end
      if (load_go) begin
        st_busy <= 1'b1;
      end else if ((pass_end && symbol_last && cancel_pass) || (phase == PHASE_TURN_PUSH && !push_busy)) begin
        st_busy <= 1'b0;
      end
    end
  end

  // DECISIONS IN FLIGHT

  logic [6:0] in_flight_sum;
  logic [5:0] in_flight_next;

  assign in_flight_sum = {1'b0, in_flight} + {6'd0, soft_push} - {6'd0, dec_written};

  always_comb begin
    if (in_flight_sum[6]) begin
      in_flight_next = (soft_push) ? 6'd63 : 6'd0;
    end else begin
      in_flight_next = in_flight_sum[5:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight_next;
    end
  end

  assign st_in_flight = in_flight;

  // PASS PIPELINE

  logic        run_next;
  logic [11:0] cycle_next;
  logic        load_next;
  logic        search_next;
  logic        cancel_next;
  logic        first_cycle_next;
  logic        last_cycle_next;
  logic        writeback_next;
  logic [10:0] read_word_next;
  logic [10:0] write_word_next;
  logic        read_next;
  logic        write_next;

  function automatic logic in_span(input logic [11:0] value, input logic [11:0] first, input logic [11:0] last);
    return (value >= first) & (value <= last);
  endfunction

  always_comb begin
    run_next = run;
    cycle_next = cycle;
    load_next = load_pass;
    search_next = search_pass;
    cancel_next = cancel_pass;
    if (load_go) begin
      load_next = 1'b1;
      search_next = 1'b1;
      cancel_next = 1'b0;
    end else if (next_go) begin
      load_next = 1'b0;
    end else if (turn_go) begin
      load_next = 1'b0;
      search_next = 1'b0;
      cancel_next = 1'b1;
    end
    if (start_go) begin
      run_next = 1'b1;
      cycle_next = '0;
    end else if (pass_end) begin
      run_next = 1'b0;
      cycle_next = '0;
    end else if (run) begin
      cycle_next = cycle + 12'd1;
    end
    first_cycle_next = run_next & (cycle_next == 12'd0);
    last_cycle_next = run_next & (cycle_next == PASS_LAST);
    writeback_next = load_next | cancel_next;
    read_next = run_next & in_span(cycle_next, READ_FIRST, READ_LAST);
    write_next = run_next & writeback_next & in_span(cycle_next, WRITE_FIRST, WRITE_LAST);
    if (!run_next || cycle_next < READ_FIRST) begin
      read_word_next = '0;
    end else if (cycle_next > READ_LAST) begin
      read_word_next = 11'(WORDS - 1);
    end else begin
      read_word_next = 11'(cycle_next - READ_FIRST);
    end
    write_word_next = 11'(cycle_next - WRITE_FIRST);
  end

  // Every register here holds in a stall, so the pipeline moves in lockstep
  logic [7:0] select_early;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      cycle <= '0;
      load_pass <= 1'b0;
      search_pass <= 1'b0;
      cancel_pass <= 1'b0;
      last_pass <= 1'b0;
      passes_left <= '0;
      lane_slot <= '0;
      base <= '0;
      first_cycle <= 1'b0;
      sweep_cycle <= 1'b0;
      last_cycle <= 1'b0;
      read_csb <= 8'hFF;
      read_addr <= '0;
      load_word <= '0;
      load_busy <= 1'b0;
      select_early <= '0;
      read_select <= '0;
      write_csb <= 4'hF;
      write_addr <= '0;
      rebuild_valid <= 1'b0;
      rebuild_cycle <= 1'b0;
      lane_cycle <= 1'b0;
      accumulate_cycle <= 1'b0;
      copy_cycle <= 1'b0;
    end else if (!pass_stall) begin
      run <= run_next;
      cycle <= cycle_next;
      load_pass <= load_next;
      search_pass <= search_next;
      cancel_pass <= cancel_next;

      // Pass counters
      if (load_go) begin
        passes_left <= cfg_search_passes - 6'd1;
        last_pass <= (cfg_search_passes == 6'd1);
        lane_slot <= '0;
        base <= '0;
      end else if (next_go) begin
        passes_left <= passes_left - 6'd1;
        last_pass <= (passes_left == 6'd1);
        lane_slot <= slot_step;
        base <= base_step;
      end else if (turn_go) begin
        passes_left <= cancel_count - 6'd1;
        last_pass <= (cancel_count == 6'd1);
        lane_slot <= slot_step;
        base <= base_step;
      end

      // Cycle decode
      first_cycle <= first_cycle_next;
      sweep_cycle <= run_next & (cycle_next == SWEEP_CYCLE);
      last_cycle <= last_cycle_next;

      // Read port and select
      read_csb <= 8'hFF;
      if (read_next) begin
        read_csb[{~load_next, read_word_next[10:9]}] <= 1'b0;
      end
      read_addr <= read_word_next[8:0];
      load_word <= read_word_next;
      load_busy <= run_next & load_next & (cycle_next <= LOAD_READ_LAST);
      select_early <= ~read_csb;
      read_select <= select_early;

      // Write-back, lanes and regenerators
      write_csb <= 4'hF;
      if (write_next) begin
        write_csb[write_word_next[10:9]] <= 1'b0;
      end
      write_addr <= write_word_next[8:0];
      rebuild_valid <= run_next & cancel_next & in_span(cycle_next, SUM_FIRST, SUM_LAST);
      rebuild_cycle <= run_next & cancel_next & in_span(cycle_next, REBUILD_FIRST, REBUILD_LAST);
      lane_cycle <= run_next & in_span(cycle_next, WRITE_FIRST, WRITE_LAST);
      accumulate_cycle <= run_next & in_span(cycle_next, WRITE_FIRST + 12'd1, WRITE_LAST + 12'd1);
      copy_cycle <= run_next & (cycle_next == PASS_LAST);
    end
  end

  assign take_cycle = first_cycle;

  // STALL

  // The stall is a flop, so that the clock gates and replay muxes see it
  // early in the cycle. Its input is the stall condition on the values that
  // its terms' registers take at this edge, which makes it a delayed copy of
  // the stall condition (Temporal Logic Decomposition of Finite State
  // Machine, section 2). The pipeline registers hold in a stall, so their
  // values after the edge are then their present ones.
  logic run_after;
  logic first_cycle_after;
  logic last_cycle_after;
  logic cancel_pass_after;
  logic flight_after;
  logic outstanding_after;
  logic throttle_after;
  logic start_wait_after;
  logic drain_wait_after;
  logic stall_after;

  assign run_after = pass_stall ? run : run_next;
  assign first_cycle_after = pass_stall ? first_cycle : first_cycle_next;
  assign last_cycle_after = pass_stall ? last_cycle : last_cycle_next;
  assign cancel_pass_after = pass_stall ? cancel_pass : cancel_next;
  assign flight_after = (in_flight_next != 6'd0);
  assign outstanding_after = flight_after | (dec_count_next != 6'd0);

  // Revision B changes only the threshold operand of the throttle compare
  assign throttle_after = (dec_count_next <= {4'd0, stall_threshold_next}) & flight_after;
  assign start_wait_after = first_cycle_after & cancel_pass_after & seed_wait_next & outstanding_after;
  assign drain_wait_after = last_cycle_after & drain_busy_next;
  assign stall_after = run_after & (throttle_after | start_wait_after | drain_wait_after);

  // Reset value is the condition in reset, where run is low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_stall <= 1'b0;
    end else begin
      pass_stall <= stall_after;
    end
  end

  // Clock gates of the lanes and regenerators
  assign lane_clock_enable = ~pass_stall & (run | sweep_active);
  assign regen_clock_enable = ~pass_stall & ((run & cancel_pass) | sweep_active | turn_go);
  assign cancel_start = (next_go & cancel_pass) | turn_go;

  // SEEDER

  always_comb begin
    sweep_start = 1'b0;
    sweep_base = '0;
    if (phase == PHASE_BOOT) begin
      sweep_start = 1'b1;
    end else if (phase == PHASE_TURN_SEED) begin
      sweep_start = 1'b1;
      sweep_base = base_step;
    end else if (run && sweep_cycle) begin
      sweep_start = 1'b1;
      sweep_base = symbol_last ? 10'd0 : base_step;
    end
  end

  // PEAK UNIT EVENTS

  // Events are one-cycle pulses one edge after the pass edge that causes
  // them, so the peak unit never sees the stall.
  logic results_pending;
  logic take_event;
  logic seed_event;
  logic drain_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_pending <= 1'b0;
      drain_base <= '0;
      drain_search <= 1'b0;
      event_clear <= 1'b0;
      take_event <= 1'b0;
      seed_event <= 1'b0;
      drain_event <= 1'b0;
    end else begin
      event_clear <= load_go;
      take_event <= take_edge & cancel_pass;
      seed_event <= take_event & ~last_pass;
      drain_event <= (take_edge & results_pending & ~load_pass) | (pass_end & last_pass & search_pass);
      if (pass_end) begin
        results_pending <= ~(last_pass & search_pass);
        drain_base <= base;
        drain_search <= search_pass;
      end else if (take_edge) begin
        results_pending <= 1'b0;
      end
    end
  end

  assign load_start = event_clear;
  assign event_take = take_event;
  assign event_drain = drain_event;
  assign event_form = (phase == PHASE_TURN_FORM);
  assign event_seed = seed_event | (phase == PHASE_TURN_SEED);

endmodule
