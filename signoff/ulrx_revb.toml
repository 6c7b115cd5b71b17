include = "signoff/ulrx.limits.toml"
design = "designs/ulrx_revb.json"
patience = 4

[vars]
layout = "7_revb"
start = "build/ulrx/6_final.odb"

[files]
synth = "build/revb/1_synth.v"
odb = "build/revb/$layout.odb"
gds = "build/revb/$layout.gds"

# DISTURBANCE
# The patch takes its flops and gates from the spare cells of revision A, so no
# cell of the start may move and the clock tree keeps its cells and sinks. The
# flops are renamed to the names that synthesis gives them, which counts each as
# a spare removed and a register added.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "spare_regs_sdfrtp_1_0",
  "spare_regs_sdfrtp_1_1",
  "u_regs/cfg_stall_thr*",
  "u_regs/_1641_",
]
reason = "The two spare flops of the regs group become the STALL_THR register under its synthesised names, and the tie cell that held the field at 0 is removed with its last load."

# At most 1% of revision A's 104,694 cells on route24g (taps, fill and decap left out) may be
# added, removed, moved or resized.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 1046

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ulrx_func.sdc", "constraints/ulrx_common.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/ulrx_scan.sdc", "constraints/ulrx_common.sdc"]

# PORT BUDGETS
# The specification's budgets hold in func. Scan shift keeps them, and the scan
# ports get 2 ns against their chain's clock in both modes.
[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["fe_*"]
modes = ["scan"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["fec_*"]
modes = ["scan"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["dl_*"]
modes = ["scan"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["apb_*"]
modes = ["scan"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/ulrx/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_model.sv"]

[[timing.macro_pin]]
name = ["u_*/u_macro/addr0*", "u_*/u_macro/addr1*", "u_*/u_macro/wmask0*"]
reason = "The SRAM's Liberty limits its address and write-mask pins to 0.04 ns, which no sky130hd cell meets at ss. Each pin has a buffer 6 um from it and is held to the SDC's limit."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge/req_q", "u_apb_bridge/ack_q"]
reason = "Four-phase request and acknowledge levels of the APB bridge, each taken by a two-flop ulrx_sync in the receiving domain."

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge/bus_write", "u_apb_bridge/bus_addr*", "u_apb_bridge/bus_wdata*", "u_apb_bridge/rdata_q*"]
reason = "Transfer registers (write_q, addr_q and wdata_q, named after the bridge outputs that they drive, and rdata_q), held from the request until the handshake is idle again. The clk half reads them after the synchronised request, the APB half after the synchronised acknowledge."

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync_clk/stage2"]
modes = ["func"]
reason = "The APB half sees the clk domain's synchronised reset through a two-flop ulrx_sync."

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "Each reset is asserted asynchronously and released through a two-flop ulrx_reset_sync in its own domain."

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["scan"]
reason = "test_mode bypasses the reset synchronisers, so the tester drives every reset straight from its pin and holds it inactive through shift."

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Mux-D scan is inserted and stitched by the flow after synthesis, and the RTL ties scan_out low."

# POWER
# Feed points are the met5 strap ends on the west and east edges, the block's
# supply pins (printed by flow/power_sources.py).
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
sources.VDD = [
  ["met5", 0.80, 38.08], ["met5", 2805.66, 38.08], ["met5", 0.80, 65.28], ["met5", 2805.66, 65.28],
  ["met5", 0.80, 92.48], ["met5", 2805.66, 92.48], ["met5", 0.80, 119.68], ["met5", 2805.66, 119.68],
  ["met5", 0.80, 146.88], ["met5", 2805.66, 146.88], ["met5", 0.80, 174.08], ["met5", 2805.66, 174.08],
  ["met5", 0.80, 201.28], ["met5", 2805.66, 201.28], ["met5", 0.80, 228.48], ["met5", 2805.66, 228.48],
  ["met5", 0.80, 255.68], ["met5", 2805.66, 255.68], ["met5", 0.80, 282.88], ["met5", 2805.66, 282.88],
  ["met5", 0.80, 310.08], ["met5", 2805.66, 310.08], ["met5", 0.80, 337.28], ["met5", 2805.66, 337.28],
  ["met5", 0.80, 364.48], ["met5", 2805.66, 364.48], ["met5", 0.80, 391.68], ["met5", 2805.66, 391.68],
  ["met5", 0.80, 418.88], ["met5", 2805.66, 418.88], ["met5", 0.80, 446.08], ["met5", 2805.66, 446.08],
  ["met5", 0.80, 473.28], ["met5", 2805.66, 473.28], ["met5", 0.80, 500.48], ["met5", 2805.66, 500.48],
  ["met5", 0.80, 527.68], ["met5", 2805.66, 527.68], ["met5", 0.80, 554.88], ["met5", 2805.66, 554.88],
  ["met5", 0.80, 582.08], ["met5", 2805.66, 582.08], ["met5", 0.80, 609.28], ["met5", 2805.66, 609.28],
  ["met5", 0.80, 636.48], ["met5", 2805.66, 636.48], ["met5", 0.80, 663.68], ["met5", 2805.66, 663.68],
  ["met5", 0.80, 690.88], ["met5", 2805.66, 690.88], ["met5", 0.80, 718.08], ["met5", 2805.66, 718.08],
  ["met5", 0.80, 745.28], ["met5", 2805.66, 745.28], ["met5", 0.80, 772.48], ["met5", 2805.66, 772.48],
  ["met5", 0.80, 799.68], ["met5", 2805.66, 799.68], ["met5", 0.80, 826.88], ["met5", 2805.66, 826.88],
  ["met5", 0.80, 854.08], ["met5", 2805.66, 854.08], ["met5", 0.80, 881.28], ["met5", 2805.66, 881.28],
  ["met5", 0.80, 908.48], ["met5", 2805.66, 908.48], ["met5", 0.80, 935.68], ["met5", 2805.66, 935.68],
  ["met5", 0.80, 962.88], ["met5", 2805.66, 962.88], ["met5", 0.80, 990.08], ["met5", 2805.66, 990.08],
  ["met5", 0.80, 1017.28], ["met5", 2805.66, 1017.28], ["met5", 0.80, 1044.48], ["met5", 2805.66, 1044.48],
  ["met5", 0.80, 1071.68], ["met5", 2805.66, 1071.68], ["met5", 0.80, 1098.88], ["met5", 2805.66, 1098.88],
  ["met5", 0.80, 1126.08], ["met5", 2805.66, 1126.08], ["met5", 0.80, 1153.28], ["met5", 2805.66, 1153.28],
  ["met5", 0.80, 1180.48], ["met5", 2805.66, 1180.48], ["met5", 0.80, 1207.68], ["met5", 2805.66, 1207.68],
  ["met5", 0.80, 1234.88], ["met5", 2805.66, 1234.88], ["met5", 0.80, 1262.08], ["met5", 2805.66, 1262.08],
  ["met5", 0.80, 1289.28], ["met5", 2805.66, 1289.28], ["met5", 0.80, 1316.48], ["met5", 2805.66, 1316.48],
  ["met5", 0.80, 1343.68], ["met5", 2805.66, 1343.68], ["met5", 0.80, 1370.88], ["met5", 2805.66, 1370.88],
  ["met5", 0.80, 1398.08], ["met5", 2805.66, 1398.08], ["met5", 0.80, 1425.28], ["met5", 2805.66, 1425.28],
  ["met5", 0.80, 1452.48], ["met5", 2805.66, 1452.48], ["met5", 0.80, 1479.68], ["met5", 2805.66, 1479.68],
  ["met5", 0.80, 1506.88], ["met5", 2805.66, 1506.88], ["met5", 0.80, 1534.08], ["met5", 2805.66, 1534.08],
  ["met5", 0.80, 1561.28], ["met5", 2805.66, 1561.28], ["met5", 0.80, 1588.48], ["met5", 2805.66, 1588.48],
  ["met5", 0.80, 1615.68], ["met5", 2805.66, 1615.68], ["met5", 0.80, 1642.88], ["met5", 2805.66, 1642.88],
  ["met5", 0.80, 1670.08], ["met5", 2805.66, 1670.08], ["met5", 0.80, 1697.28], ["met5", 2805.66, 1697.28],
  ["met5", 0.80, 1724.48], ["met5", 2805.66, 1724.48], ["met5", 0.80, 1751.68], ["met5", 2805.66, 1751.68],
  ["met5", 0.80, 1778.88], ["met5", 2805.66, 1778.88], ["met5", 0.80, 1806.08], ["met5", 2805.66, 1806.08],
  ["met5", 0.80, 1833.28], ["met5", 2805.66, 1833.28], ["met5", 0.80, 1860.48], ["met5", 2805.66, 1860.48],
  ["met5", 0.80, 1887.68], ["met5", 2805.66, 1887.68], ["met5", 0.80, 1914.88], ["met5", 2805.66, 1914.88],
  ["met5", 0.80, 1942.08], ["met5", 2805.66, 1942.08], ["met5", 0.80, 1969.28], ["met5", 2805.66, 1969.28],
  ["met5", 0.80, 1996.48], ["met5", 2805.66, 1996.48], ["met5", 0.80, 2023.68], ["met5", 2805.66, 2023.68],
  ["met5", 0.80, 2050.88], ["met5", 2805.66, 2050.88], ["met5", 0.80, 2078.08], ["met5", 2805.66, 2078.08],
  ["met5", 0.80, 2105.28], ["met5", 2805.66, 2105.28], ["met5", 0.80, 2132.48], ["met5", 2805.66, 2132.48],
  ["met5", 0.80, 2159.68], ["met5", 2805.66, 2159.68], ["met5", 0.80, 2186.88], ["met5", 2805.66, 2186.88],
  ["met5", 0.80, 2214.08], ["met5", 2805.66, 2214.08], ["met5", 0.80, 2241.28], ["met5", 2805.66, 2241.28],
  ["met5", 0.80, 2268.48], ["met5", 2805.66, 2268.48], ["met5", 0.80, 2295.68], ["met5", 2805.66, 2295.68],
  ["met5", 0.80, 2322.88], ["met5", 2805.66, 2322.88],
]
sources.VSS = [
  ["met5", 0.80, 24.48], ["met5", 2805.66, 24.48], ["met5", 0.80, 51.68], ["met5", 2805.66, 51.68],
  ["met5", 0.80, 78.88], ["met5", 2805.66, 78.88], ["met5", 0.80, 106.08], ["met5", 2805.66, 106.08],
  ["met5", 0.80, 133.28], ["met5", 2805.66, 133.28], ["met5", 0.80, 160.48], ["met5", 2805.66, 160.48],
  ["met5", 0.80, 187.68], ["met5", 2805.66, 187.68], ["met5", 0.80, 214.88], ["met5", 2805.66, 214.88],
  ["met5", 0.80, 242.08], ["met5", 2805.66, 242.08], ["met5", 0.80, 269.28], ["met5", 2805.66, 269.28],
  ["met5", 0.80, 296.48], ["met5", 2805.66, 296.48], ["met5", 0.80, 323.68], ["met5", 2805.66, 323.68],
  ["met5", 0.80, 350.88], ["met5", 2805.66, 350.88], ["met5", 0.80, 378.08], ["met5", 2805.66, 378.08],
  ["met5", 0.80, 405.28], ["met5", 2805.66, 405.28], ["met5", 0.80, 432.48], ["met5", 2805.66, 432.48],
  ["met5", 0.80, 459.68], ["met5", 2805.66, 459.68], ["met5", 0.80, 486.88], ["met5", 2805.66, 486.88],
  ["met5", 0.80, 514.08], ["met5", 2805.66, 514.08], ["met5", 0.80, 541.28], ["met5", 2805.66, 541.28],
  ["met5", 0.80, 568.48], ["met5", 2805.66, 568.48], ["met5", 0.80, 595.68], ["met5", 2805.66, 595.68],
  ["met5", 0.80, 622.88], ["met5", 2805.66, 622.88], ["met5", 0.80, 650.08], ["met5", 2805.66, 650.08],
  ["met5", 0.80, 677.28], ["met5", 2805.66, 677.28], ["met5", 0.80, 704.48], ["met5", 2805.66, 704.48],
  ["met5", 0.80, 731.68], ["met5", 2805.66, 731.68], ["met5", 0.80, 758.88], ["met5", 2805.66, 758.88],
  ["met5", 0.80, 786.08], ["met5", 2805.66, 786.08], ["met5", 0.80, 813.28], ["met5", 2805.66, 813.28],
  ["met5", 0.80, 840.48], ["met5", 2805.66, 840.48], ["met5", 0.80, 867.68], ["met5", 2805.66, 867.68],
  ["met5", 0.80, 894.88], ["met5", 2805.66, 894.88], ["met5", 0.80, 922.08], ["met5", 2805.66, 922.08],
  ["met5", 0.80, 949.28], ["met5", 2805.66, 949.28], ["met5", 0.80, 976.48], ["met5", 2805.66, 976.48],
  ["met5", 0.80, 1003.68], ["met5", 2805.66, 1003.68], ["met5", 0.80, 1030.88], ["met5", 2805.66, 1030.88],
  ["met5", 0.80, 1058.08], ["met5", 2805.66, 1058.08], ["met5", 0.80, 1085.28], ["met5", 2805.66, 1085.28],
  ["met5", 0.80, 1112.48], ["met5", 2805.66, 1112.48], ["met5", 0.80, 1139.68], ["met5", 2805.66, 1139.68],
  ["met5", 0.80, 1166.88], ["met5", 2805.66, 1166.88], ["met5", 0.80, 1194.08], ["met5", 2805.66, 1194.08],
  ["met5", 0.80, 1221.28], ["met5", 2805.66, 1221.28], ["met5", 0.80, 1248.48], ["met5", 2805.66, 1248.48],
  ["met5", 0.80, 1275.68], ["met5", 2805.66, 1275.68], ["met5", 0.80, 1302.88], ["met5", 2805.66, 1302.88],
  ["met5", 0.80, 1330.08], ["met5", 2805.66, 1330.08], ["met5", 0.80, 1357.28], ["met5", 2805.66, 1357.28],
  ["met5", 0.80, 1384.48], ["met5", 2805.66, 1384.48], ["met5", 0.80, 1411.68], ["met5", 2805.66, 1411.68],
  ["met5", 0.80, 1438.88], ["met5", 2805.66, 1438.88], ["met5", 0.80, 1466.08], ["met5", 2805.66, 1466.08],
  ["met5", 0.80, 1493.28], ["met5", 2805.66, 1493.28], ["met5", 0.80, 1520.48], ["met5", 2805.66, 1520.48],
  ["met5", 0.80, 1547.68], ["met5", 2805.66, 1547.68], ["met5", 0.80, 1574.88], ["met5", 2805.66, 1574.88],
  ["met5", 0.80, 1602.08], ["met5", 2805.66, 1602.08], ["met5", 0.80, 1629.28], ["met5", 2805.66, 1629.28],
  ["met5", 0.80, 1656.48], ["met5", 2805.66, 1656.48], ["met5", 0.80, 1683.68], ["met5", 2805.66, 1683.68],
  ["met5", 0.80, 1710.88], ["met5", 2805.66, 1710.88], ["met5", 0.80, 1738.08], ["met5", 2805.66, 1738.08],
  ["met5", 0.80, 1765.28], ["met5", 2805.66, 1765.28], ["met5", 0.80, 1792.48], ["met5", 2805.66, 1792.48],
  ["met5", 0.80, 1819.68], ["met5", 2805.66, 1819.68], ["met5", 0.80, 1846.88], ["met5", 2805.66, 1846.88],
  ["met5", 0.80, 1874.08], ["met5", 2805.66, 1874.08], ["met5", 0.80, 1901.28], ["met5", 2805.66, 1901.28],
  ["met5", 0.80, 1928.48], ["met5", 2805.66, 1928.48], ["met5", 0.80, 1955.68], ["met5", 2805.66, 1955.68],
  ["met5", 0.80, 1982.88], ["met5", 2805.66, 1982.88], ["met5", 0.80, 2010.08], ["met5", 2805.66, 2010.08],
  ["met5", 0.80, 2037.28], ["met5", 2805.66, 2037.28], ["met5", 0.80, 2064.48], ["met5", 2805.66, 2064.48],
  ["met5", 0.80, 2091.68], ["met5", 2805.66, 2091.68], ["met5", 0.80, 2118.88], ["met5", 2805.66, 2118.88],
  ["met5", 0.80, 2146.08], ["met5", 2805.66, 2146.08], ["met5", 0.80, 2173.28], ["met5", 2805.66, 2173.28],
  ["met5", 0.80, 2200.48], ["met5", 2805.66, 2200.48], ["met5", 0.80, 2227.68], ["met5", 2805.66, 2227.68],
  ["met5", 0.80, 2254.88], ["met5", 2805.66, 2254.88], ["met5", 0.80, 2282.08], ["met5", 2805.66, 2282.08],
  ["met5", 0.80, 2309.28], ["met5", 2805.66, 2309.28],
]
