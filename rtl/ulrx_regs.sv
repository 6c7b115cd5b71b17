// Control, status and peak table registers behind the APB bridge.
module ulrx_regs #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_valid,
  input  logic        bus_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] bus_addr,   // bits 1:0 ignored
  input  logic [31:0] bus_wdata,  // bits above the widest field ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] bus_rdata,
  output logic        cfg_enable,
  output logic [1:0]  cfg_stall_thr,
  output logic [5:0]  cfg_search_passes,
  output logic [5:0]  cfg_cancel_passes,
  output logic [19:0] cfg_thresh,
  input  logic        st_table_update,
  input  logic        st_dec_drop,
  input  logic [3:0]  st_tag,
  input  logic        st_busy,
  input  logic [5:0]  st_in_flight,
  input  logic [5:0]  st_dec_count,
  output logic [4:0]  tbl_rd_entry,
  input  logic        tbl_rd_valid,
  input  logic [8:0]  tbl_rd_offset,
  input  logic [19:0] tbl_rd_mag,
  input  logic [20:0] tbl_rd_amp_i,
  input  logic [20:0] tbl_rd_amp_q
);

  localparam int SEARCH_MAX = (512 + LANES - 1) / LANES;
  localparam int CANCEL_MAX = 40;
  localparam int ENTRIES = 24;

  // Word addresses
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] SEARCH_PASSES = 10'h001;
  localparam logic [9:0] CANCEL_PASSES = 10'h002;
  localparam logic [9:0] THRESH = 10'h003;
  localparam logic [9:0] STATUS = 10'h004;
  localparam logic [9:0] DEC_DROPS = 10'h005;
  localparam logic [9:0] FLIGHT = 10'h006;
  localparam logic [9:0] CONFIG = 10'h007;

  localparam logic [5:0] TABLE_FIRST = 6'd16;  // 0x100 in units of 16 bytes

  logic [9:0] word;
  logic       read;
  logic       write;

  assign word = bus_addr[11:2];
  assign read = bus_valid & ~bus_write;
  assign write = bus_valid & bus_write;

  // ADDRESS DECODE

  logic       in_table;
  logic [5:0] table_index;

  // Addresses below the table wrap to indices of 48 and above
  assign table_index = bus_addr[9:4] - TABLE_FIRST;
  assign in_table = (bus_addr[11:10] == 2'b00) & (table_index < 6'(ENTRIES));
  assign tbl_rd_entry = table_index[4:0];

  // CTRL

  logic       enable_q;
  logic [1:0] stall_thr_q;
  logic       ctrl_write;

  assign ctrl_write = write & (word == CTRL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else if (ctrl_write) begin
      enable_q <= bus_wdata[0];
    end
  end

  // STALL_THR is reserved and reads 0 in revision A, where it has no flops
  assign stall_thr_q = 2'd0;

  // PASS COUNTS AND THRESHOLD

  logic [5:0]  search_passes_q;
  logic [5:0]  cancel_passes_q;
  logic [19:0] thresh_q;
  logic [5:0]  search_clamped;
  logic [5:0]  cancel_clamped;

  always_comb begin
    if (bus_wdata[5:0] == 6'd0) begin
      search_clamped = 6'd1;
    end else if (bus_wdata[5:0] > 6'(SEARCH_MAX)) begin
      search_clamped = 6'(SEARCH_MAX);
    end else begin
      search_clamped = bus_wdata[5:0];
    end
  end

  assign cancel_clamped = (bus_wdata[5:0] > 6'(CANCEL_MAX)) ? 6'(CANCEL_MAX) : bus_wdata[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_passes_q <= 6'(SEARCH_MAX);
      cancel_passes_q <= 6'(CANCEL_MAX);
      thresh_q <= 20'h03000;
    end else begin
      if (write & (word == SEARCH_PASSES)) begin
        search_passes_q <= search_clamped;
      end
      if (write & (word == CANCEL_PASSES)) begin
        cancel_passes_q <= cancel_clamped;
      end
      if (write & (word == THRESH)) begin
        thresh_q <= bus_wdata[19:0];
      end
    end
  end

  // COUNTERS

  logic [15:0] table_updates_q;
  logic [15:0] dec_drops_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_updates_q <= '0;
      dec_drops_q <= '0;
    end else begin
      if (st_table_update) begin
        table_updates_q <= table_updates_q + 16'd1;
      end
      if (st_dec_drop & (dec_drops_q != 16'hFFFF)) begin
        dec_drops_q <= dec_drops_q + 16'd1;
      end
    end
  end

  // TABLE HOLDING REGISTER

  // Word 0 is returned as it is copied, so only words 1 to 3 are held
  logic [19:0] held_mag;
  logic [20:0] held_amp_i;
  logic [20:0] held_amp_q;
  logic        hold_load;

  assign hold_load = read & in_table & (bus_addr[3:2] == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_mag <= '0;
      held_amp_i <= '0;
      held_amp_q <= '0;
    end else if (hold_load) begin
      held_mag <= tbl_rd_mag;
      held_amp_i <= tbl_rd_amp_i;
      held_amp_q <= tbl_rd_amp_q;
    end
  end

  // READ MUX

  always_comb begin
    bus_rdata = '0;
    if (in_table) begin
      case (bus_addr[3:2])
        2'd0: bus_rdata = {tbl_rd_valid, 22'd0, tbl_rd_offset};
        2'd1: bus_rdata = {12'd0, held_mag};
        2'd2: bus_rdata = {{11{held_amp_i[20]}}, held_amp_i};
        default: bus_rdata = {{11{held_amp_q[20]}}, held_amp_q};
      endcase
    end else begin
      case (word)
        CTRL: bus_rdata = {26'd0, stall_thr_q, 3'd0, enable_q};
        SEARCH_PASSES: bus_rdata = {26'd0, search_passes_q};
        CANCEL_PASSES: bus_rdata = {26'd0, cancel_passes_q};
        THRESH: bus_rdata = {12'd0, thresh_q};
        STATUS: bus_rdata = {11'd0, st_busy, st_tag, table_updates_q};
        DEC_DROPS: bus_rdata = {16'd0, dec_drops_q};
        FLIGHT: bus_rdata = {18'd0, st_dec_count, 2'd0, st_in_flight};
        CONFIG: bus_rdata = {18'd0, 6'(SEARCH_MAX), 3'd0, 5'(LANES)};
        default: bus_rdata = '0;
      endcase
    end
  end

  // OUTPUTS

  assign cfg_enable = enable_q;
  assign cfg_stall_thr = stall_thr_q;
  assign cfg_search_passes = search_passes_q;
  assign cfg_cancel_passes = cancel_passes_q;
  assign cfg_thresh = thresh_q;

endmodule
