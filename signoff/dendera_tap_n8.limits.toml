# Dendera-TAP limits from the specification, derivative with the forward decoder at 8 symbols a cycle
kind = "block"
kit = "asap7"

# A ceiling on synthesis, not the planned size. The requirements plan about 50,000 cells; the forward decoder
# at FWD_RS_SYMBOLS = 8 adds about 2,700 cells to the 75,288 of the block at 4.
cells = 100000

# The chip's 2% static drop is shared, 1% for this block from its M7 pins
[limits]
ir_drop_pct = 1.0

# Functional clocks, all asynchronous to each other
[[timing.clock]]
name = "cclk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "fck0"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "fck1"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "rck"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# Scan shift replaces every clock by the test clock
[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# West edge, lane data timed to the lane clock at the pin
[[timing.port]]
name = "fwd0_data*"
modes = ["func"]
input_ns = [0.08, 0.90]
against = "pin"

[[timing.port]]
name = "fwd1_data*"
modes = ["func"]
input_ns = [0.08, 0.90]
against = "pin"

[[timing.port]]
name = "rev_data*"
modes = ["func"]
input_ns = [0.10, 1.80]
against = "pin"

# East edge, record stream on cclk
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# North edge, register port on pclk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.50]
output_ns = [0.0, 2.50]

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power for the static drop analysis
[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 0.8
macro_mw.fakeram7_64x28 = 0.8
macro_mw.fakeregfile_128x64 = 0.8
macro_mw.fakeregfile_64x64 = 0.8

# Sustained forward and reverse throughput at the lane rates
[[goal]]
figure = "bench_fwd_mbps"
min = 3960

[[goal]]
figure = "bench_rev_mbps"
min = 990

# Forward capacity at 8 symbols a cycle: the capacity run offers 8 GB/s on the two forward lanes
# with blocks that need correction, and the decoder takes one word a cycle whether or not a block has errors
[[goal]]
figure = "bench_fwd_peak_mbps"
min = 7920
