# Top level (gc_top): symbol timer, phasor generator, write crossbar, 16 grid banks,
# read-out, register port, and four gc_lane partitions.
# Figures are those of the Akagera-GC statement of work; derivations are in the architecture.
kind = "block"
kit = "asap7"
cells = 70000                  # ceiling: twice the 35,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per-rail budget (partitions 1.0%)

[routing]
top_layer = "M7"               # the top routes on M1-M7
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 4.0 }   # 4 mW per grid bank, as the statement of work assumes

[timing]
max_delay_ns = 0.5             # Gray pointers, and every other crossing or asynchronous input

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.678              # 1,474.56 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.2798             # 781.25 MHz at +100 ppm
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.200]

# Scan shift mode
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "rx_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.200]

# Lane data from the PHYs, each on its own rx_clk
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.0, 0.510]

# Symbol strobe and index from the timing unit, on core_clk
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.370]

# Register port, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# IFFT stream, on core_clk
[[timing.port]]
name = "ifft_*"
modes = ["func"]
output_ns = [0.0, 0.270]

# Throughput: REs offered per core cycle to each lane in the workload's line-rate bursts at 6-bit mantissas (lowest lane)
[[goal]]
figure = "bench_burst_re_per_cycle"
min = 2.2

# Release strobe to first output RE, worst run
[[goal]]
figure = "bench_max_release_cycles"
max = 6

# Outline fixed at RTL freeze: the strip of 986.688 x 196.560 um over the four lanes and their channels
[[goal]]
figure = "die_area_um2"
max = 193944
