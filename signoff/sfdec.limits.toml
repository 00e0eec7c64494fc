# sfdec: limits of the specification, at the sign-off level sfdec (placed flat)

kind = "block"
kit  = "ihp-sg13g2"
cells = 62000                        # ceiling: twice the planned 31,000 cells

[limits]
ir_drop_pct = 2.5                    # static drop per rail

[routing]
top_layer        = "Metal5"          # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"       # grid on Metal5 and TopMetal1; TopMetal2 is the SoC's

# Clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.70                # 115 MHz core clock
uncertainty_ns = [0.05, 0.26]        # hold, setup

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 40.0                # 25 MHz ring clock, asynchronous to clk
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0                # 25 MHz scan shift
uncertainty_ns = [0.05, 0.26]

# Port budgets: outside share of the period
[[timing.port]]
name      = ["vit_*"]
modes     = ["func"]
input_ns  = [0.0, 3.5]               # Viterbi link, west edge
output_ns = [0.0, 3.5]

[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 3.9]               # corrected stream, east edge
output_ns = [0.0, 3.9]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 20.0]              # register ring, south edge
output_ns = [0.0, 20.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]              # scan shift at 25 MHz
output_ns = [0.0, 20.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_2"
load_ff = 20

# Throughput: cycles from the last byte of a 24-codeword superframe to its first output beat
[[goal]]
figure = "bench_correction_cycles"
max    = 2000

[[goal]]
figure = "bench_full_load_correction_cycles"   # ten corrections in every codeword
max    = 2000

# Lane interval: cycles per codeword
[[goal]]
figure = "bench_codeword_cycles"
max    = 128

[[goal]]
figure = "bench_full_load_codeword_cycles"
max    = 128

# Outline fixed at RTL freeze: 1,942.08 x 1,387.26 um, 1.4:1, 53% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 2694160
max    = 2694180

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.39
max    = 1.41
