kind = "block"
kit = "asap7"
cells = 24000                  # twice the top's own 12,000-cell estimate

[timing]
max_delay_ns = 0.943           # crossings between reg_clk and clk, one core period

# CORE CLOCK
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943              # 1.06 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

# REGISTER PORT CLOCK
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0                # 250 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.028]

# SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # 100 MHz on both clocks
uncertainty_ns = [0.008, 0.028]

# DETECTOR
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 0.425]

# BUFFER MANAGER
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.470]        # out_ready
output_ns = [0.0, 0.470]

# REGISTER PORT
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# POWER
[limits]
ir_drop_pct = 1.5              # top share of the 2.5% budget; each engine holds 1.0%

# ROUTING
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT
[[goal]]
figure = "bench_codeword_interval_cycles"
max = 4800

[[goal]]
figure = "bench_lost_codewords"
max = 0

# OUTLINE
# Fixed at RTL freeze: 881.280 x 440.640 um, a 2:1 rectangle around the eight
# engines at 53% utilization.
[[goal]]
figure = "die_area_um2"
max = 388328
