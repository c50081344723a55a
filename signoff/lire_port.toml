include = "signoff/lire_port.limits.toml"
design = "designs/lire_port.json"

[files]
synth = "build/lire_port/synth.v"
odb = "build/lire_port/final.odb"
gds = "build/lire_port/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lire_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lire_port.shift.sdc"]

# MEMORIES OF THE BENCH
# The partition holds no memory, but its bench is the top's.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# PORT BUDGETS
[[timing.port]]
name = ["rx_data", "rx_parity", "rx_start", "rx_end", "rx_empty", "rx_error"]
modes = ["func"]
input_ns = [0.110, 0.470]
against = "pin"

[[timing.port]]
name = ["tx_data", "tx_parity", "tx_start", "tx_end", "tx_empty", "tx_error"]
modes = ["func"]
output_ns = [-0.300, 0.300]
against = "pin"

# The top registers every north pin once, so each side of the boundary gets half a core period.
# core_reset_n comes from the output flop of the top's core reset synchronizer.
[[timing.port]]
name = ["reg_*", "credit_return", "insert_*", "partner_*", "store_*", "event_*", "scan_out", "core_reset_n"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_fifo.write_gray", "u_elastic_fifo.write_binary", "u_elastic_fifo.read_gray", "u_elastic_fifo.read_binary"]
to = ["u_elastic_fifo.u_write_pointer_sync.stage", "u_elastic_fifo.u_read_pointer_sync.stage"]
reason = "Gray-coded FIFO pointers, whose top bit synthesis takes from the binary count that holds the same value"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_fifo.write_flag", "u_elastic_fifo.read_flag"]
reason = "level flags of the FIFO's reset handshake"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_fifo.entry"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "asynchronous receive reset pin into its own reset synchronizer; the core reset arrives synchronized on core_clk from the top"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and functional mode holds both scan controls low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next, transparent while the launching clock is low"
