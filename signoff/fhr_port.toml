# Port partition sign-off
include = "signoff/fhr_port.limits.toml"
design = "designs/fhr_port.json"

[files]
synth = "build/fhr_port/synth.v"
odb = "build/fhr_port/final.odb"
gds = "build/fhr_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhr_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhr_port.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# The partition alone, for its own rx_tready edges, which the top's ingress slices hide
[[extra_bench]]
top = "fhr_port_tb"
files = ["tb/fhr_port_tb.sv"]
plusargs = ["+phases=0", "+phases=1", "+phases=2"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database"

# Port budgets, the top's plus 450 ps of route to the die edge (300 ps for the lane ready)
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 1.55]
output_ns = [0.0, 1.55]

[[timing.port]]
name = ["lane_tready"]
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# Spine ports are registered at the pin, so the top's wires get 70% of the period
[[timing.port]]
name = ["xbi_*", "xbo_*", "qcr_*", "cfg_*"]
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Crossbar beat fields that the partition does not read
[[allow]]
what = "unread_input"
names = ["xbo_data[69]", "xbo_data[70]", "xbo_data[71]"]
reason = "the queue manager keeps only the beat's last flag beside each slot and rebuilds tkeep from the message's payload size, so the byte count is not read"

# Staging FIFO crossings between the MAC and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_staging_fifo.write_code", "u_staging_fifo.write_count[4]", "u_staging_fifo.read_code", "u_staging_fifo.read_count[4]"]
gated_by = ["u_staging_fifo.write_open", "u_staging_fifo.read_open"]
reason = "FIFO pointers in a code that changes one bit a step, each bit through two flops. Synthesis shares the code's top bit with the count's, which is the same bit. Each side clears its copies while it is closed."

[[crossing]]
scheme = "synchroniser"
from = ["u_staging_fifo.write_open", "u_staging_fifo.read_open"]
gated_by = ["u_staging_fifo.write_open", "u_staging_fifo.open_delay[1]"]
reason = "each side's open state, a level that stays for many cycles of either clock. The MAC side holds its copy of the core state closed for two cycles after it closes."

[[crossing]]
scheme = "qualified"
from = ["u_staging_fifo.g_entry[*].entry"]
to = ["u_staging_fifo.head_data", "u_staging_fifo.head_keep", "u_staging_fifo.head_last"]
reason = "FIFO words, read only from slots that the synchronized write pointer shows written"

# Resets, asserted asynchronously and released through each domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mac_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release retimed by the two-flop reset synchronizer of the domain"
