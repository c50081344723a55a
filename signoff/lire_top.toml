include = "signoff/lire_top.limits.toml"
design = "designs/lire_top.json"
patience = 4

# cfg_clk is core_clk divided by two at the source, with rising edges aligned.
related_clocks = [["core_clk", "cfg_clk"]]

# The partition's views by corner. An early run before the typical and fast views exist may name the slow one.
[vars]
port_typical_lib = "build/lire_port/lire_port_typical.lib"
port_fast_lib = "build/lire_port/lire_port_fast.lib"

[files]
synth = "build/lire_top/synth.v"
odb = "build/lire_top/final.odb"
gds = "build/lire_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lire_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lire_top.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "lire_port"
lef = "build/lire_port/lire_port.lef"
gds = "build/lire_port/final.gds"
lib = { slow = "build/lire_port/lire_port_slow.lib", typical = "$port_typical_lib", fast = "$port_fast_lib" }

# PORT BUDGETS
# Outside test the scan outputs are read by nothing, so they get the partitions' north budget.
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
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
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_core_reset_sync.stage", "u_cfg_reset_sync.stage"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.rx_rst_n"]
reason = "each partition synchronizes its own reset pins, which the partition's own run checks"

# NETLIST
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "accesses are 32 bits wide at word-aligned addresses, and the protection bits are ignored"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, whose codes share a low bit of 0"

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
