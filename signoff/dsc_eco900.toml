include = ["signoff/dsc_eco900.limits.toml", "signoff/dsc_power.toml"]
name = "dsc_eco900"
design = "design.json"
patience = 3

# The frozen 870 MHz build and the ECO's copy of it
[vars]
frozen = "build/dsc"
eco = "build/dsc_eco900"

[files]
synth = "$frozen/synth/dsc.v"
def = "$eco/results/6_final.def"
gds = "$eco/results/6_final.gds"

# Cells may be sized, swapped in threshold, moved or added as buffers. All else stays as frozen.
[frozen]
start = "$frozen/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
# Signals route on M2 to M7, so the grid above them stays as it is.
layers = ["M8", "V8", "M9"]

# Power comes from the workload run at the raised clock. The bench takes the first +period_ns it is given, and
# the sign-off command appends the design's own period after this one.
[power]
workload = "test=workload +period_ns=1.1111"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dsc_func.sdc"]
vars = { PERIOD = "1111.1" }

[[mode]]
name = "shift"
sdc = ["constraints/dsc_shift.sdc"]

# Scan ports in functional mode, and every port in shift mode, at half the period
[[timing.port]]
name = "scan*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between the fab_clk and core_clk parts of one scan chain"

# Coverage
[[coverage.exclude]]
module = "dsc_fill"
text = ["default: begin"]
reason = "the fill engine's three-bit state has five used codes and leaves them only for each other, so no port sequence reaches the recovery arm for the unused codes"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
to = ["u_core_rst_sync.meta", "u_fab_rst_sync.meta"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.q", "u_fab_rst_sync.q"]
modes = ["func"]
reason = "each domain's synchronized reset is synchronized again into the other domain to hold the register bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req_q", "u_regs.ack_q"]
reason = "request and acknowledge of the register bridge's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.write_q", "u_ahb_slave.addr_q", "u_ahb_slave.wdata_q"]
reason = "held stable while the request is high and taken only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q"]
reason = "held stable while the acknowledge is high and taken only after the synchronized acknowledge"

# Structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are handled alike, so only htrans[1] is read"
