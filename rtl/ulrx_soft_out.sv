// Soft-symbol FIFO of eight entries whose last stage drives the decoder port.
module ulrx_soft_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [29:0] push_data,
  output logic        full,
  input  logic        fec_soft_ready,
  output logic        fec_soft_valid,
  output logic [29:0] fec_soft_data
);

  // Seven stored entries behind the output register
  localparam int STORE = 7;

  logic [29:0] store_q [STORE];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [2:0]  store_count;
  logic        out_valid;
  logic [29:0] out_data;

  logic pop;
  logic out_load;
  logic from_store;
  logic bypass;
  logic store_write;

  assign pop = out_valid & fec_soft_ready;
  assign out_load = ~out_valid | pop;
  assign from_store = out_load & (store_count != 3'd0);
  assign bypass = out_load & (store_count == 3'd0) & push;
  assign store_write = push & ~bypass;

  function automatic logic [2:0] next_pointer(input logic [2:0] pointer);
    return (pointer == 3'(STORE - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // CONTROL

  logic [3:0] count_next;

  assign count_next = {1'b0, store_count} + {3'd0, out_valid} + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      store_count <= '0;
      out_valid <= 1'b0;
      full <= 1'b0;
    end else begin
      if (from_store) begin
        read_pointer <= next_pointer(read_pointer);
      end
      if (store_write) begin
        write_pointer <= next_pointer(write_pointer);
      end
      store_count <= store_count + {2'd0, store_write} - {2'd0, from_store};
      if (out_load) begin
        out_valid <= from_store | bypass;
      end
      full <= (count_next == 4'(STORE + 1));
    end
  end

  // DATA

  always_ff @(posedge clk) begin
    if (store_write) begin
      store_q[write_pointer] <= push_data;
    end
    if (from_store) begin
      out_data <= store_q[read_pointer];
    end else if (bypass) begin
      out_data <= push_data;
    end
  end

  assign fec_soft_valid = out_valid;
  assign fec_soft_data = out_data;

endmodule
