# Top level of the source-prefix reputation engine, with eight pre_bank partitions.
kind = "block"
kit = "asap7"
# Planned own cells, corrected to the synthesis count of the frozen RTL: the first
# estimate of 17,000 left out the level controllers' stash and relocation registers.
cells = 54000

# Main clock in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.119
uncertainty_ns = [0.008, 0.034]

# Fabric clock in functional mode
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

# Parser link
[[timing.port]]
name = ["pkt_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Policer link
[[timing.port]]
name = ["score_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# AHB-Lite slave; hresetn is released on an hclk edge and timed as a synchronous input
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Scan shift, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Other ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Drivers and loads, every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The top's share of the 3% drop for each rail
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained rate, from the workload run's FIGURE mpps line
[[goal]]
figure = "bench_mpps"
min = 297.6

# Acceptance to score, from the FIGURE score_latency_cycles line
[[goal]]
figure = "bench_score_latency_cycles"
max = 10

# Outline at RTL freeze: 1,088.42 x 178.74 um, about 6:1, channels of at most 10 um
[[goal]]
figure = "die_area_um2"
max = 194545
