# Bank partition, hardened and placed eight times in lancetfish_pre.
kind = "block"
kit = "asap7"
# Planned cells of one partition at five slots a bucket, the specification's count
# by unit; the first estimate of 21,000 was made for eight slots
cells = 16000

# Main clock in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.119
uncertainty_ns = [0.008, 0.034]

# Scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

# The partition's share of the 3% drop for each rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 5.0

# Outline at RTL freeze: 110.43 x 174.42 um, 53% start utilization
[[goal]]
figure = "die_area_um2"
max = 19262
