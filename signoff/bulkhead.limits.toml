kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[decks]
density = true

[timing]
max_delay_ns = 8.68

# SCAN SHIFT AT 20 MHZ
[[timing.clock]]
name = ["llr_clk"]
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist", "jtag"]
period_ns = 8.6806
uncertainty_ns = [0.05, 0.2604]

[[timing.clock]]
name = ["tag_clk"]
modes = ["func", "mbist", "jtag"]
period_ns = 10.4167
uncertainty_ns = [0.05, 0.3125]

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist", "jtag"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = ["llr_clk"]
modes = ["func", "mbist", "jtag"]
period_ns = 17.3611
uncertainty_ns = [0.05, 0.5208]

# SCAN SHIFT PORTS
[[timing.port]]
name = ["tdo"]
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 5000

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# TAG LINK
[[timing.port]]
name = ["tag_*"]
modes = ["func", "mbist", "jtag"]
input_ns = [0.8, 4.7]
driver = "sg13g2_buf_4"

# LLR LINK
[[timing.port]]
name = ["llr_*"]
modes = ["func", "mbist", "jtag"]
output_ns = [0.0, 7.0]
load_ff = 10000

# JTAG
[[timing.port]]
name = ["tms", "tdi"]
modes = ["func", "mbist", "jtag"]
input_ns = [0.0, 50.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["tdo"]
modes = ["func", "mbist", "jtag"]
output_ns = [0.0, 50.0]
load_ff = 5000

# EVERY OTHER PORT
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000

# THROUGHPUT
[[goal]]
figure = "bench_llr_slots_per_cycle"
min = 3.96

[[goal]]
figure = "bench_photons_lost"
max = 0

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
max = 8009040
