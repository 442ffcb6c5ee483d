# Spurrite-CFA sign-off limits, the same for the saturation-report ECO

kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling, twice the 105,000-cell estimate
cells = 210000

# the macro's share of the 3% budget, the chip grid takes the rest
[limits]
ir_drop_pct = 2

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.25

# functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["s_axi_aclk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.19]

# scan shift clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.19]

# command bus, west in and east pass-through
[[timing.port]]
name = ["cmd_in_*"]
modes = ["func"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = ["cmd_out_*"]
modes = ["func"]
output_ns = [0.0, 2.2]

# current stream, south
[[timing.port]]
name = ["cur_*"]
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

# AXI4-Lite slave, north
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]

# scan and test ports in functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# loads on chip-level routes; abutted pins take the catch-all
[[timing.port]]
name = ["cur_*", "s_axi_*", "scan_*", "test_mode"]
load_ff = 25

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# allocation latency, 48 coils, at the two lanes that the sign-off capacity allows
[[goal]]
figure = "bench_alloc_cycles"
max = 440

# outline frozen with the RTL, 1909.44 x 2855.16 um, never to grow
[[goal]]
figure = "die_area_um2"
max = 5451757
