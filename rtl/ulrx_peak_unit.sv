// Peak unit that drains lane results into the table, keeps the rebuild queue and matches decisions.
module ulrx_peak_unit #(
  parameter int LANES = 16,
  parameter int ENTRIES = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            tag,
  input  logic [19:0]           thresh,
  // SEQUENCER EVENTS
  input  logic                  event_clear,     // load pass: clear table and queue
  input  logic                  event_take,      // cancellation pass: users leave the queue
  input  logic                  event_drain,
  input  logic [9:0]            drain_base,
  input  logic                  drain_search,    // search rules
  input  logic                  event_form,      // turnaround: queue and soft symbols
  input  logic                  event_seed,      // take the next users for the sweep
  output logic                  drain_busy,
  output logic                  drain_busy_next,
  output logic                  push_busy,
  // LANE RESULTS
  input  logic [LANES*21-1:0]   result_i,
  input  logic [LANES*21-1:0]   result_q,
  // TABLE
  output logic                  table_clear,
  output logic [ENTRIES-1:0]    table_release,
  output logic [ENTRIES-1:0]    table_write_hit,
  output logic [ENTRIES-1:0]    table_write_shift,
  output logic [8:0]            hit_offset,
  output logic [19:0]           hit_mag,
  output logic [20:0]           hit_amp_i,
  output logic [20:0]           hit_amp_q,
  input  logic [ENTRIES-1:0]    table_valid,
  input  logic [ENTRIES*9-1:0]  table_offsets,
  input  logic [ENTRIES*20-1:0] table_mags,
  output logic [ENTRIES-1:0]    a_select,        // one-hot
  output logic [ENTRIES-1:0]    b_select,        // one-hot
  input  logic [20:0]           a_amp_i,
  // DECISIONS
  input  logic                  dec_valid,
  input  logic [9:0]            dec_data,
  output logic                  dec_pop,
  // SOFT SYMBOLS
  input  logic                  soft_full,
  output logic                  soft_push,
  output logic [29:0]           soft_data,
  // SEEDED USERS
  output logic [1:0]            slot_valid,
  output logic [17:0]           slot_offset,
  output logic [1:0]            slot_taken,
  output logic [1:0]            slot_decision,
  output logic                  seed_wait,
  output logic                  seed_wait_next,
  // STATUS
  output logic                  st_table_update,
  output logic                  st_dec_drop
);

  // REBUILD QUEUE

  logic [4:0] queue [ENTRIES];
  logic [4:0] queue_count;
  logic       queue_push;
  logic [4:0] queue_push_entry;

  // SEEDED USERS

  logic [4:0] slot_entry [2];
  logic [1:0] taken_count;

  assign taken_count = (slot_valid[0] & slot_taken[0]) ? ((slot_valid[1] & slot_taken[1]) ? 2'd2 : 2'd1) : 2'd0;
  assign seed_wait = (slot_valid[0] & ~slot_taken[0]) | (slot_valid[1] & ~slot_taken[1]);

  // Users being rebuilt in the current pass
  logic [1:0] rebuild_valid;
  logic [8:0] rebuild_offset [2];

  // DRAIN STATE MACHINE

  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_FETCH,
    DRAIN_ABS,
    DRAIN_MAG,
    DRAIN_COMPARE,
    DRAIN_WRITE
  } drain_state_t;

  drain_state_t       drain_state;
  drain_state_t       drain_state_next;
  logic [4:0]         lane;
  logic [LANES-1:0]   lane_select;
  logic [9:0]         base;
  logic               search;
  logic [9:0]         lane_offset;
  logic signed [20:0] res_i;
  logic signed [20:0] res_q;
  logic [8:0]         res_offset;
  logic [19:0]        abs_i;
  logic [19:0]        abs_q;
  logic [19:0]        mag;
  logic               lanes_done;

  assign lane_offset = base + 10'(lane);
  assign lanes_done = (lane == 5'(LANES)) | lane_offset[9];
  assign drain_busy = (drain_state != DRAIN_IDLE);

  logic [20:0] fetch_i;
  logic [20:0] fetch_q;

  // lane_select is a one-hot copy of lane, all zero at lane == LANES, so the
  // result select is an AND-OR across the lane bank without a decoder.
  always_comb begin
    fetch_i = '0;
    fetch_q = '0;
    for (int index = 0; index < LANES; index++) begin
      fetch_i = fetch_i | (result_i[21*index +: 21] & {21{lane_select[index]}});
      fetch_q = fetch_q | (result_q[21*index +: 21] & {21{lane_select[index]}});
    end
  end

  // COMPARE

  logic [ENTRIES-1:0] greater_or_equal;
  logic [ENTRIES-1:0] near;
  logic [ENTRIES-1:0] exact;
  logic               rebuild_near;
  logic [ENTRIES-1:0] compare_ge;
  logic [ENTRIES-1:0] compare_near;
  logic [ENTRIES-1:0] compare_exact;
  logic               compare_rebuild;
  logic [ENTRIES-1:0] compare_free;
  logic [4:0]         compare_free_entry;
  logic [ENTRIES-1:0] first_free;
  logic [4:0]         first_free_entry;
  logic               hit;

  function automatic logic within_one(input logic [8:0] left, input logic [8:0] right);
    return (left == right) | ({1'b0, left} == {1'b0, right} + 10'd1) | ({1'b0, left} + 10'd1 == {1'b0, right});
  endfunction

  assign hit = (mag > thresh);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      compare_ge[entry] = table_valid[entry] & (table_mags[20*entry +: 20] >= mag);
      compare_near[entry] = table_valid[entry] & within_one(table_offsets[9*entry +: 9], res_offset);
      compare_exact[entry] = table_valid[entry] & (table_offsets[9*entry +: 9] == res_offset);
    end
    compare_free = ~table_valid & (table_valid + ENTRIES'(1));
    compare_free_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (compare_free[entry]) begin
        compare_free_entry = compare_free_entry | 5'(entry);
      end
    end
    compare_rebuild = (rebuild_valid[0] & within_one(rebuild_offset[0], res_offset))
                    | (rebuild_valid[1] & within_one(rebuild_offset[1], res_offset));
  end

  // WRITE RULES

  logic [ENTRIES-1:0] search_hit;
  logic [ENTRIES-1:0] search_shift;
  logic               search_drop;
  logic               new_user;
  logic               write_wait;
  logic [ENTRIES-1:0] cancel_hit;
  logic [ENTRIES-1:0] near_below;   // a near entry at or below this one

  always_comb begin
    // Search passes: insert after every entry of equal or greater magnitude,
    // shifting down to the removed near entry or off the end of the table.
    near_below[ENTRIES-1] = near[ENTRIES-1];
    for (int entry = ENTRIES - 2; entry >= 0; entry--) begin
      near_below[entry] = near[entry] | near_below[entry+1];
    end
    search_drop = (|(near & greater_or_equal)) | greater_or_equal[ENTRIES-1];
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry == 0) begin
        search_hit[entry] = ~greater_or_equal[entry];
        search_shift[entry] = 1'b0;
      end else begin
        search_hit[entry] = greater_or_equal[entry-1] & ~greater_or_equal[entry];
        search_shift[entry] = ~greater_or_equal[entry-1] & (~(|near) | near_below[entry]);
      end
    end
    if (search_drop) begin
      search_hit = '0;
      search_shift = '0;
    end

    // Cancellation passes: entries keep their places
    new_user = ~rebuild_near & ~(|exact) & ~(|near) & (|first_free);
    write_wait = new_user & soft_full;
    if (rebuild_near) begin
      cancel_hit = '0;
    end else if (|exact) begin
      cancel_hit = exact;
    end else if (new_user & ~soft_full) begin
      cancel_hit = first_free;
    end else begin
      cancel_hit = '0;
    end
  end

  logic drain_write;

  assign drain_write = (drain_state == DRAIN_WRITE) & ~(~search & write_wait);

  always_comb begin
    table_write_hit = '0;
    table_write_shift = '0;
    if (drain_write) begin
      if (search) begin
        table_write_hit = search_hit;
        table_write_shift = search_shift;
      end else begin
        table_write_hit = cancel_hit;
      end
    end
  end

  assign hit_offset = res_offset;
  assign hit_mag = mag;
  assign hit_amp_i = res_i;
  assign hit_amp_q = res_q;

  // The sequencer registers its stall from the next state
  always_comb begin
    drain_state_next = drain_state;
    case (drain_state)
      DRAIN_IDLE: begin
        if (event_drain) begin
          drain_state_next = DRAIN_FETCH;
        end
      end
      DRAIN_FETCH: begin
        if (lanes_done) begin
          drain_state_next = DRAIN_IDLE;
        end else begin
          drain_state_next = DRAIN_ABS;
        end
      end
      DRAIN_ABS: begin
        drain_state_next = DRAIN_MAG;
      end
      DRAIN_MAG: begin
        drain_state_next = DRAIN_COMPARE;
      end
      DRAIN_COMPARE: begin
        if (hit) begin
          drain_state_next = DRAIN_WRITE;
        end else begin
          drain_state_next = DRAIN_FETCH;
        end
      end
      DRAIN_WRITE: begin
        if (drain_write) begin
          drain_state_next = DRAIN_FETCH;
        end
      end
      default: begin
        drain_state_next = DRAIN_IDLE;
      end
    endcase
  end

  assign drain_busy_next = (drain_state_next != DRAIN_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_state <= DRAIN_IDLE;
      lane <= '0;
      lane_select <= LANES'(1);
      base <= '0;
      search <= 1'b0;
    end else begin
      drain_state <= drain_state_next;
      if (drain_state == DRAIN_IDLE && event_drain) begin
        lane <= '0;
        lane_select <= LANES'(1);
        base <= drain_base;
        search <= drain_search;
      end
      if ((drain_state == DRAIN_COMPARE && !hit) || drain_write) begin
        lane <= lane + 5'd1;
        lane_select <= lane_select << 1;
      end
    end
  end

  // Drain datapath, no reset
  always_ff @(posedge clk) begin
    if (drain_state == DRAIN_FETCH) begin
      res_i <= fetch_i;
      res_q <= fetch_q;
      res_offset <= lane_offset[8:0];
    end
    if (drain_state == DRAIN_ABS) begin
      abs_i <= res_i[20] ? 20'(-res_i) : res_i[19:0];
      abs_q <= res_q[20] ? 20'(-res_q) : res_q[19:0];
    end
    if (drain_state == DRAIN_MAG) begin
      mag <= (abs_i > abs_q) ? (abs_i + {1'b0, abs_q[19:1]}) : (abs_q + {1'b0, abs_i[19:1]});
    end
    if (drain_state == DRAIN_COMPARE) begin
      greater_or_equal <= compare_ge;
      near <= compare_near;
      exact <= compare_exact;
      rebuild_near <= compare_rebuild;
      first_free <= compare_free;
      first_free_entry <= compare_free_entry;
    end
  end

  // TURNAROUND PUSHES

  logic [4:0]         push_entry;
  logic [ENTRIES-1:0] push_select;       // one-hot copy of push_entry
  logic               form_count_done;
  logic [4:0]         form_count;

  // The search keeps the valid entries packed at the front of the table
  always_comb begin
    form_count = 5'(ENTRIES);
    form_count_done = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!table_valid[entry] && !form_count_done) begin
        form_count = 5'(entry);
        form_count_done = 1'b1;
      end
    end
  end

  logic turn_push;

  assign turn_push = push_busy & ~soft_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_busy <= 1'b0;
      push_entry <= '0;
      push_select <= ENTRIES'(1);
    end else if (event_form) begin
      push_busy <= table_valid[0];
      push_entry <= '0;
      push_select <= ENTRIES'(1);
    end else if (turn_push) begin
      push_busy <= (push_entry != 5'(ENTRIES - 1)) & table_valid[(push_entry + 5'd1) % 5'(ENTRIES)];
      push_entry <= push_entry + 5'd1;
      push_select <= push_select << 1;
    end
  end

  logic new_user_push;

  assign new_user_push = drain_write & ~search & new_user;

  assign soft_push = turn_push | new_user_push;
  assign soft_data = turn_push ? {tag, push_entry, a_amp_i} : {tag, first_free_entry, res_i};

  assign queue_push = new_user_push;
  assign queue_push_entry = first_free_entry;

  // Port A serves the pushes and the first regenerator, port B the second
  logic [ENTRIES-1:0] slot_select;   // one-hot copy of slot_entry[0]
  logic [ENTRIES-1:0] slot_b_select; // one-hot copy of slot_entry[1]

  assign a_select = push_busy ? push_select : slot_select;
  assign b_select = slot_b_select;

  // Offsets of the first two queued users
  logic [8:0]         head_offset [2];
  logic [ENTRIES-1:0] head_select;
  logic [ENTRIES-1:0] next_select;

  always_comb begin
    head_offset[0] = '0;
    head_offset[1] = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head_select[entry] = (queue[0] == 5'(entry));
      next_select[entry] = (queue[1] == 5'(entry));
      if (queue[0] == 5'(entry)) begin
        head_offset[0] = table_offsets[9*entry +: 9];
      end
      if (queue[1] == 5'(entry)) begin
        head_offset[1] = table_offsets[9*entry +: 9];
      end
    end
  end

  // QUEUE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (event_clear) begin
      queue_count <= '0;
    end else if (event_form) begin
      queue_count <= form_count;
    end else if (event_take) begin
      queue_count <= queue_count - 5'(taken_count);
    end else if (queue_push) begin
      queue_count <= queue_count + 5'd1;
    end
  end

  logic [4:0] queue_after_one [ENTRIES];
  logic [4:0] queue_after_two [ENTRIES];

  always_comb begin
    for (int position = 0; position < ENTRIES; position++) begin
      queue_after_one[position] = (position < ENTRIES - 1) ? queue[(position + 1) % ENTRIES] : 5'd0;
      queue_after_two[position] = (position < ENTRIES - 2) ? queue[(position + 2) % ENTRIES] : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < ENTRIES; position++) begin
      if (event_form) begin
        queue[position] <= 5'(position);
      end else if (event_take && taken_count == 2'd2) begin
        queue[position] <= queue_after_two[position];
      end else if (event_take && taken_count == 2'd1) begin
        queue[position] <= queue_after_one[position];
      end else if (queue_push && queue_count == 5'(position)) begin
        queue[position] <= queue_push_entry;
      end
    end
  end

  // DECISION MATCHING

  // The head is compared with the first queued user whose decision is not
  // taken. It is taken once that user is seeded, waits until then, and is
  // dropped when it does not match.
  logic [1:0] expect_position;
  logic       expect_valid;
  logic [4:0] expect_entry;
  logic       dec_match;
  logic       dec_take;
  logic       dec_drop;
  logic       dec_quiet;

  assign expect_position = taken_count;
  assign expect_valid = ({3'd0, expect_position} < queue_count);
  assign expect_entry = queue[{3'd0, expect_position}];
  assign dec_match = expect_valid & (dec_data[5:1] == expect_entry) & (dec_data[9:6] == tag);
  assign dec_quiet = event_clear | event_take | event_form | event_seed;
  assign dec_take = dec_valid & ~dec_quiet & dec_match & (expect_position != 2'd2) & slot_valid[expect_position[0]];
  assign dec_drop = dec_valid & ~dec_quiet & ~dec_match;
  assign dec_pop = dec_take | dec_drop;

  // SLOTS

  logic [1:0] slot_valid_next;
  logic [1:0] slot_taken_next;

  always_comb begin
    slot_valid_next = slot_valid;
    slot_taken_next = slot_taken;
    if (event_clear || event_take) begin
      slot_valid_next = '0;
      slot_taken_next = '0;
    end else if (event_seed) begin
      slot_valid_next[0] = (queue_count > 5'd0);
      slot_valid_next[1] = (queue_count > 5'd1);
      slot_taken_next = '0;
    end else if (dec_take) begin
      slot_taken_next[expect_position[0]] = 1'b1;
    end
  end

  // The sequencer registers its stall from the next state
  assign seed_wait_next = (slot_valid_next[0] & ~slot_taken_next[0]) | (slot_valid_next[1] & ~slot_taken_next[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_taken <= '0;
      slot_decision <= '0;
      slot_offset <= '0;
      slot_entry[0] <= '0;
      slot_entry[1] <= '0;
      slot_select <= ENTRIES'(1);
      slot_b_select <= ENTRIES'(1);
      rebuild_valid <= '0;
      rebuild_offset[0] <= '0;
      rebuild_offset[1] <= '0;
    end else begin
      slot_valid <= slot_valid_next;
      slot_taken <= slot_taken_next;
      if (event_clear) begin
        rebuild_valid <= '0;
      end else if (event_take) begin
        rebuild_valid <= slot_valid & slot_taken;
        rebuild_offset[0] <= slot_offset[8:0];
        rebuild_offset[1] <= slot_offset[17:9];
      end else if (event_seed) begin
        slot_entry[0] <= queue[0];
        slot_entry[1] <= queue[1];
        slot_select <= head_select;
        slot_b_select <= next_select;
        slot_offset <= {head_offset[1], head_offset[0]};
      end else if (dec_take) begin
        slot_decision[expect_position[0]] <= dec_data[0];
      end
    end
  end

  // TABLE CONTROL

  assign table_clear = event_clear;

  always_comb begin
    table_release = '0;
    if (event_take) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_valid[slot] && slot_taken[slot]) begin
          table_release[slot_entry[slot]] = 1'b1;
        end
      end
    end
  end

  // STATUS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_table_update <= 1'b0;
      st_dec_drop <= 1'b0;
    end else begin
      st_table_update <= (event_clear & (|table_valid)) | (|table_release) | (|table_write_hit);
      st_dec_drop <= dec_drop;
    end
  end

endmodule
