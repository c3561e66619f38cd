kind = "block"
kit = "asap7"
cells = 44000                  # twice the 22,000-cell estimate

# CORE CLOCK
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943              # 1.06 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

# SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # 100 MHz
uncertainty_ns = [0.008, 0.028]

# POWER
[limits]
ir_drop_pct = 1.0              # engine share of the 2.5% budget; the top holds 1.5%

[power.macro_mw]
fakeram_256x128 = 3.0          # at full activity
fakeregfile_64x64 = 1.2

# ROUTING
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# OUTLINE
# Fixed at RTL freeze: 210.384 x 198.720 um, 53% utilization.
[[goal]]
figure = "die_area_um2"
max = 41808
