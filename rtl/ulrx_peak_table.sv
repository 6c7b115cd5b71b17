// Peak table of 24 flop entries with its read ports.
module ulrx_peak_table #(
  parameter int ENTRIES = 24
) (
  input  logic                 clk,
  input  logic                 rst_n,
  // WRITE
  input  logic                 clear,
  input  logic [ENTRIES-1:0]   release_entry,
  input  logic [ENTRIES-1:0]   write_hit,
  input  logic [ENTRIES-1:0]   write_shift,   // entry takes the one above it
  input  logic [8:0]           hit_offset,
  input  logic [19:0]          hit_mag,
  input  logic [20:0]          hit_amp_i,
  input  logic [20:0]          hit_amp_q,
  // COMPARE VIEW
  output logic [ENTRIES-1:0]   valid,
  output logic [ENTRIES*9-1:0] offsets,
  output logic [ENTRIES*20-1:0] mags,
  // USER PORTS
  input  logic [ENTRIES-1:0]   a_select,      // one-hot
  output logic [20:0]          a_amp_i,
  output logic [20:0]          a_amp_q,
  input  logic [ENTRIES-1:0]   b_select,      // one-hot
  output logic [20:0]          b_amp_i,
  output logic [20:0]          b_amp_q,
  // REGISTER PORT
  input  logic [4:0]           rd_entry,
  output logic                 rd_valid,
  output logic [8:0]           rd_offset,
  output logic [19:0]          rd_mag,
  output logic [20:0]          rd_amp_i,
  output logic [20:0]          rd_amp_q
);

  logic [8:0]  offset_q [ENTRIES];
  logic [19:0] mag_q [ENTRIES];
  logic [20:0] amp_i_q [ENTRIES];
  logic [20:0] amp_q_q [ENTRIES];

  // ENTRIES

  // The fields are reset because a free entry reads back as last written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        offset_q[entry] <= '0;
        mag_q[entry] <= '0;
        amp_i_q[entry] <= '0;
        amp_q_q[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (clear) begin
          valid[entry] <= 1'b0;
        end else if (write_hit[entry]) begin
          valid[entry] <= 1'b1;
          offset_q[entry] <= hit_offset;
          mag_q[entry] <= hit_mag;
          amp_i_q[entry] <= hit_amp_i;
          amp_q_q[entry] <= hit_amp_q;
        end else if (write_shift[entry] && entry > 0) begin
          valid[entry] <= valid[entry-1];
          offset_q[entry] <= offset_q[entry-1];
          mag_q[entry] <= mag_q[entry-1];
          amp_i_q[entry] <= amp_i_q[entry-1];
          amp_q_q[entry] <= amp_q_q[entry-1];
        end else if (release_entry[entry]) begin
          valid[entry] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      offsets[9*entry +: 9] = offset_q[entry];
      mags[20*entry +: 20] = mag_q[entry];
    end
  end

  // READ PORTS

  always_comb begin
    a_amp_i = '0;
    a_amp_q = '0;
    b_amp_i = '0;
    b_amp_q = '0;
    rd_valid = 1'b0;
    rd_offset = '0;
    rd_mag = '0;
    rd_amp_i = '0;
    rd_amp_q = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      a_amp_i = a_amp_i | (amp_i_q[entry] & {21{a_select[entry]}});
      a_amp_q = a_amp_q | (amp_q_q[entry] & {21{a_select[entry]}});
      b_amp_i = b_amp_i | (amp_i_q[entry] & {21{b_select[entry]}});
      b_amp_q = b_amp_q | (amp_q_q[entry] & {21{b_select[entry]}});
      if (rd_entry == 5'(entry)) begin
        rd_valid = valid[entry];
        rd_offset = offset_q[entry];
        rd_mag = mag_q[entry];
        rd_amp_i = amp_i_q[entry];
        rd_amp_q = amp_q_q[entry];
      end
    end
  end

endmodule
