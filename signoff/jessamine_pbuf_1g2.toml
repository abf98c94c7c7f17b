include = "signoff/jessamine_pbuf_1g2.limits.toml"
design = "design.json"

[files]
synth = "build/synth/jessamine_pbuf.v"
def = "build/layout/jessamine_pbuf/final.def"
gds = "build/layout/jessamine_pbuf/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/jessamine_pbuf.func.sdc"]

[[mode]]
name = "func_swoff"
sdc = ["constraints/jessamine_pbuf.func_swoff.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/jessamine_pbuf.scan_shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

# The VDD_SW partition, hardened by its own configuration
[[macro]]
name = "pbuf_sw"
lef = "build/layout/pbuf_sw/pbuf_sw.lef"
gds = "build/layout/pbuf_sw/final.gds"
lib = { slow = "build/layout/pbuf_sw/views/pbuf_sw_SS.lib", typical = "build/layout/pbuf_sw/views/pbuf_sw_TT.lib", fast = "build/layout/pbuf_sw/views/pbuf_sw_FF.lib" }

# Bump feed points: every M9 strap under each 16 um pad, as the top floorplan writes them to
# build/layout/jessamine_pbuf/power_sources.toml. Copy them again when the die or the grid moves.
[power]
sources.VDD = [["M9", 81.992, 28.125], ["M9", 76.392, 28.125], ["M9", 70.792, 28.125], ["M9", 31.592, 78.125], ["M9", 25.992, 78.125], ["M9", 20.392, 78.125], ["M9", 132.392, 78.125], ["M9", 126.792, 78.125], ["M9", 121.192, 78.125], ["M9", 81.992, 128.125], ["M9", 76.392, 128.125], ["M9", 70.792, 128.125], ["M9", 182.792, 128.125], ["M9", 177.192, 128.125], ["M9", 171.592, 128.125]]
sources.VDD_SW = [["M9", 182.792, 28.125], ["M9", 177.192, 28.125], ["M9", 171.592, 28.125], ["M9", 233.192, 78.125], ["M9", 227.592, 78.125], ["M9", 221.992, 78.125], ["M9", 216.392, 78.125]]
sources.VSS = [["M9", 28.792, 28.125], ["M9", 23.192, 28.125], ["M9", 17.592, 28.125], ["M9", 129.592, 28.125], ["M9", 123.992, 28.125], ["M9", 118.392, 28.125], ["M9", 230.392, 28.125], ["M9", 224.792, 28.125], ["M9", 219.192, 28.125], ["M9", 79.192, 78.125], ["M9", 73.592, 78.125], ["M9", 67.992, 78.125], ["M9", 179.992, 78.125], ["M9", 174.392, 78.125], ["M9", 168.792, 78.125], ["M9", 28.792, 128.125], ["M9", 23.192, 128.125], ["M9", 17.592, 128.125], ["M9", 129.592, 128.125], ["M9", 123.992, 128.125], ["M9", 118.392, 128.125], ["M9", 230.392, 128.125], ["M9", 224.792, 128.125], ["M9", 219.192, 128.125]]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement, so the RTL has the scan ports only"

# Clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q*", "u_regs.ack_q*"]
reason = "four-phase APB request and acknowledge, each through a two-stage pbuf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.addr_q*", "u_apb.write_q*", "u_apb.wdata_q*", "u_apb.strb_q*", "u_regs.rdata_q*", "u_regs.error_q*"]
reason = "held data of the handshake, stable while the request or acknowledge is high and read only after its synchronized edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset.u_stage1"]
reason = "the APB reset as the pclk side's reset synchronizer sees it, followed by the register file through a two-stage pbuf_sync so that it serves no request while the APB side resets"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous assertion into pbuf_reset_sync, released through its two stages"

# Scan chain 9 runs on pclk, the others on clk
[[timing.port]]
name = ["scan_in[9]", "scan_out[9]"]
modes = ["func", "func_swoff"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "func_swoff"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 50.0]

# Shift keeps the functional budgets, and gives the tester 4 ns at the scan ports
[[timing.port]]
name = ["eng*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.417]

[[timing.port]]
name = ["sw_pwr_req", "sw_pwr_ack"]
modes = ["scan_shift"]
input_ns = [0.0, 0.334]
output_ns = [0.0, 0.334]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "pstrb", "pprot", "prdata", "pready", "pslverr", "scan_in*", "scan_out*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot"]
reason = "registers are word addressed and the protection type is ignored, as the register map states"

# Paths through the SRAMs rest on typical-only views, so setup keeps a margin
[[goal]]
figure = "setup_slack_ns"
min = 0.020

# The die of release 1.5, re-sized to 53% flat utilization at 1.6:1 (250.0 x 156.25 um). A chip that took an
# earlier slice needs this footprint.
[[goal]]
figure = "die_area_um2"
min = 39062
max = 39063

# Gating the partition's four data SRAM clocks by ce_in takes power at TT on the sign-off workload from
# release 1.5's 74.58 mW to at most this
[[goal]]
figure = "power_mw"
max = 65.4

# Faults in HOLD that the bench must catch, since the sampled mutants may miss its few lines
[[fault]]
name = "hold_without_reset"
build = "sed -i '/hold_q <= 1.b0;/d' rtl/pbuf_regs.sv"
fails = "bench"

[[fault]]
name = "pulses_not_held"
build = "sed -i 's/if (!rst_n || hold_q) begin/if (!rst_n) begin/' rtl/pbuf_regs.sv"
fails = "bench"
