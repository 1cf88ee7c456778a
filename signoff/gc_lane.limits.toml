# Lane partition (gc_lane): one hardened block, placed four times in gc_top.
# Figures are those of the Akagera-GC statement of work; derivations are in the architecture.
kind = "block"
kit = "asap7"
cells = 114000                 # ceiling: twice the 57,000-cell estimate at W = 3

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% per-rail budget (top 2.0%)

[routing]
top_layer = "M5"               # partitions route on M1-M5
top_supply_layer = "M5"

[timing]
max_delay_ns = 0.5             # Gray pointer to its first synchroniser flop, both directions

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.678              # 1,474.56 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 1.2798             # 781.25 MHz at +100 ppm
uncertainty_ns = [0.008, 0.035]

# Scan shift mode
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "rx_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Lane data from the PHY, on rx_clk
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.0, 0.510]

# Outline fixed at RTL freeze: 236.736 x 63.720 um, sized for 68% start utilization
[[goal]]
figure = "die_area_um2"
max = 15085
