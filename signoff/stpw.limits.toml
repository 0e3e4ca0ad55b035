# stpw limits

kind = "block"
kit = "asap7"

# Twice the planned 82,000 cells
cells = 164000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power estimates
[power.macro_mw]
fakeram7_128x64 = 2.0
fakeregfile_32x46 = 1.0
fakeram7_64x256 = 3.0
fakeregfile_64x64 = 1.0

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

# Scan shift clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Host ports
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

# Network ports
[[timing.port]]
name = ["net_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Ring ports
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Sustained host requests per cycle
[[goal]]
figure = "bench_host_req_per_cycle"
min = 0.99

# Sustained host stores per cycle, each a whole line to a line of its own
[[goal]]
figure = "bench_store_req_per_cycle"
min = 0.99

# Sustained host stores per cycle in an update-mode window, each a whole line to a line of its own
[[goal]]
figure = "bench_update_store_req_per_cycle"
min = 0.99

# Sustained fills per cycle, against BANKS/4
[[goal]]
figure = "fill_rate_of_bank_share"
value = "bench_fill_per_cycle * 4 / bench_banks"
min = 0.99

# Load-hit latency
[[goal]]
figure = "bench_load_hit_cycles"
max = 7

# Outline at 62% starting utilization, 1.3:1, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 75500
