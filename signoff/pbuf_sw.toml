include = "signoff/pbuf_sw.limits.toml"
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
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Test mode reaches the partition for a test use that it does not have
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gate and clamps sit in the top, so nothing inside reads test_mode; the port stays for the pin plan"


# Power of release 1.2
# Estimated before the change from release 1.1's power table (28.46 mW) and the load enables' duty on the
# partition's bench: 0.96 mW of flop clock pins and 0.27 mW of leaf clock buffers behind the eight
# register gates, less 0.04 mW for the gates.
[[goal]]
figure = "power_mw"
max = 27.3

# Flip-flops, clock tree and gates together, 2.20 mW less 0.96 and 0.27, plus 0.04
[[goal]]
figure = "register_clock_power_mw"
value = "sequential_power_mw + clock_power_mw"
max = 1.02
