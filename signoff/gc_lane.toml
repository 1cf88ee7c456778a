# Lane partition, hardened once and placed four times in the top
include = "signoff/gc_lane.limits.toml"
design = "designs/gc_lane.json"

[files]
synth = "build/gc_lane/synth.v"
def = "build/gc_lane/final.def"
gds = "build/gc_lane/final.gds"

# Modes, from one constraint file that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/gc_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gc_lane.sdc"]

# Grid bank memory, simulated by the project's own model in the top's bench
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The lane's own bench, which times the map copies and the credits cycle by cycle
[[extra_bench]]
top = "gc_lane_tb"
files = ["tb/models/icg_cell.sv", "model/gc_model_pkg.sv", "tests/unit/gc_lane_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ps/1ps"

# Scan chains, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with outputs tied low, and layout swaps in scan flops and stitches the chains"

# Reserved bits of the register bus
[[allow]]
what = "unread_input"
names = ["reg_write_data[20]", "reg_write_data[21]", "reg_write_data[22]", "reg_write_data[23]", "reg_write_data[24]", "reg_write_data[25]", "reg_write_data[26]", "reg_write_data[27]", "reg_write_data[28]", "reg_write_data[29]", "reg_write_data[30]"]
reason = "the lane's only writable registers are the eAxC entries, which keep bit 31 and bits 19 to 0 of the 32-bit register bus; bits 30 to 20 are reserved, ignored on a write and read as zero"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
reason = "the PHY's reset, asserted at any time and released on rx_clk by a two-flop reset synchronizer"

# Elastic buffer crossings between rx_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.write_pointer_gray", "u_elastic_buffer.read_pointer_gray"]
reason = "Gray-coded buffer pointers, each into a two-flop synchronizer on the other side's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.core_ready", "u_elastic_buffer.rx_ready"]
reason = "each side's out-of-reset flag, held for many cycles, into a two-flop synchronizer on the other side's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.u_block_error_sync.source_count_gray", "u_elastic_buffer.u_overflow_sync.source_count_gray"]
reason = "Gray-coded event counts of block errors and overflows, into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.g_entry[*].entry_word"]
to = ["u_elastic_buffer.read_word", "u_elastic_buffer.popped_open"]
reason = "buffer words, read only once the synchronized write pointer shows them written and still until the read pointer passes them"

# Boundary budgets of the core ports: 35% of the period inside the lane, 35% in the top, 30% for skew, uncertainty and variation
[[timing.port]]
name = ["core_rst", "reg_*", "phs_*", "wr_*"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

# Scan ports, against the clock of their chain
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port in shift mode, where no functional port is captured
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads at the lane's pins, which face the top's registers
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
