# What the sign-off configurations of all three databases share: port shares, SRAM models, scan, allowed
# structures, coverage exclusions and clock crossings. The modes stay in each configuration, functional mode
# first, since the first mode is the main one for the crossing check.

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
