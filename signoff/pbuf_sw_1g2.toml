include = "signoff/pbuf_sw_1g2.limits.toml"
design = "designs/pbuf_sw.json"

# Bench of the partition alone
# Its monitor checks the return data of write slots and the SRAM pins, which show nowhere at the top's ports.
# The top's configuration runs the top's bench with the partition inside.

[files]
synth = "build/synth/pbuf_sw.v"
def = "build/layout/pbuf_sw/final.def"
gds = "build/layout/pbuf_sw/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pbuf_sw.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pbuf_sw.scan_shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains 10 and 11 are stitched by location after the first global placement, so the RTL has the scan ports only"

# Boundary budgets of the partition, with the top's buffers as drivers and loads
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Test mode reaches the partition for a test use that it does not have
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gate and clamps sit in the top, so nothing inside reads test_mode; the port stays for the pin plan"

# The partition keeps its outline of 102.6 x 96.12 um in release 1.5
[[goal]]
figure = "die_area_um2"
min = 9861
max = 9863

# Gating the partition's four data SRAM clocks by ce_in takes power at TT on the sign-off workload from
# release 1.5's 31.79 mW to at most this
[[goal]]
figure = "power_mw"
max = 22.6
