// Decision FIFO of 32 entries with the port register, a head register and the flush timer.
module ulrx_dec_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fec_dec_valid,
  input  logic [9:0] fec_dec_data,
  output logic       fec_dec_ready,
  output logic       fec_flush,
  input  logic       pop,
  output logic       head_valid,
  output logic [9:0] head_data,
  output logic [5:0] count,          // head and stored entries
  output logic [5:0] count_next,     // count after this edge
  output logic       written         // a decision enters the FIFO this cycle
);

  localparam int STORE = 31;
  localparam int DEPTH = STORE + 1;

  // PORT REGISTER

  logic       in_valid;
  logic [9:0] in_data;
  logic       accept;

  assign accept = fec_dec_valid & fec_dec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data <= fec_dec_data;
    end
  end

  // FLUSH

  // High in reset and for four cycles after its release
  logic [2:0] flush_count;
  logic       flush_next;

  assign flush_next = (flush_count > 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= 3'd4;
      fec_flush <= 1'b1;
    end else begin
      if (flush_count != 3'd0) begin
        flush_count <= flush_count - 3'd1;
      end
      fec_flush <= flush_next;
    end
  end

  // STORE AND HEAD

  logic [9:0] store_q [STORE];
  logic [4:0] read_pointer;
  logic [4:0] write_pointer;
  logic [5:0] store_count;

  logic head_load;
  logic from_store;
  logic bypass;
  logic store_write;

  assign head_load = ~head_valid | pop;
  assign from_store = head_load & (store_count != 6'd0);
  assign bypass = head_load & (store_count == 6'd0) & in_valid;
  assign store_write = in_valid & ~bypass;
  assign written = in_valid;

  function automatic logic [4:0] next_pointer(input logic [4:0] pointer);
    return (pointer == 5'(STORE - 1)) ? 5'd0 : pointer + 5'd1;
  endfunction

  logic       ready_next;

  // Room for one more after this edge, counting a decision taken now
  assign count_next = count + {5'd0, in_valid} - {5'd0, pop};
  assign ready_next = ~flush_next & (accept ? (count_next < 6'(DEPTH - 1)) : (count_next < 6'(DEPTH)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      store_count <= '0;
      head_valid <= 1'b0;
      count <= '0;
      fec_dec_ready <= 1'b0;
    end else begin
      if (from_store) begin
        read_pointer <= next_pointer(read_pointer);
      end
      if (store_write) begin
        write_pointer <= next_pointer(write_pointer);
      end
      store_count <= store_count + {5'd0, store_write} - {5'd0, from_store};
      if (head_load) begin
        head_valid <= from_store | bypass;
      end
      count <= count_next;
      fec_dec_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (store_write) begin
      store_q[write_pointer] <= in_data;
    end
    if (from_store) begin
      head_data <= store_q[read_pointer];
    end else if (bypass) begin
      head_data <= in_data;
    end
  end

endmodule
