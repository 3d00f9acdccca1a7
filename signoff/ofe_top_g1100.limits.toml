# Umpqua-OFE, flat block in ASAP7, fast speed grade: the specification's limits with clk_core at 1100 MHz.
kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 instances, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3.0              # static drop per rail

[power.macro_mw]
fakeram_256x64 = 1.553         # template bank, estimate, scaled to 1100 MHz
fakeregfile_64x64 = 0.621      # session bank, estimate, scaled to 1100 MHz

[routing]
top_layer = "M7"               # signal routing on M1 to M7

# clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909091           # 1100 MHz
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.818182           # on-block divide-by-2 of clk_core
uncertainty_ns = [0.008, 0.0546]

[[timing.clock]]
name = ["clk_tx"]
modes = ["func"]
period_ns = 2.56               # 390.625 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0               # 100 MHz, shift only
uncertainty_ns = [0.008, 0.3]

# port budgets, against the mean clock arrival at the registers
[[timing.port]]
name = ["trig_*"]              # north: trigger from the decision block
modes = ["func"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["vd_*"]                # north: verdict from the risk gate
modes = ["func"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = ["st_*"]                # north: in-flight status to the risk gate
modes = ["func"]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["eg_*"]                # south: eight egress ports on clk_tx
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["axil_*", "cfg_phase"] # west: AXI4-Lite on clk_cfg, and its phase on clk_core
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*"]              # west: scan ports in functional mode, as the west edge
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]                   # scan shift: every port against scan_clk, as the west edge
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]                   # drive and load at every port, every mode
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_max_trigger_latency_cycles"
max = 5

[[goal]]
figure = "bench_frame_tx_cycles"
max = 16

# outline at RTL freeze: 54% starting utilization of the depth-4 netlist on a 2:1 rectangle
[[goal]]
figure = "die_area_um2"
max = 36887
