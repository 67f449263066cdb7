include = "signoff/ulbp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ulbp/1_synth.v"
odb = "build/ulbp/6_final.odb"
gds = "build/ulbp/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ulbp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulbp_shift.sdc"]

# Memories and their behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into eight chains after placement, and functional mode holds scan_en low"

# Register port facts (interface, section Registers)
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (2'b00) or SLVERR (2'b10) only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "addresses are byte addresses of 32-bit words and the port ignores address bits 1:0"

# Activity for power
[power]
mode = "func"
workload = "test=workload"

# Throughput of direct-mode code blocks, measured by the direct run (specification, section Throughput)
[[goal]]
figure = "direct_throughput_per_lane"
value = "bench_direct_words_per_cycle * 64 / bench_lanes"
min = 1.0
