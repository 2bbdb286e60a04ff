# Tellurite-DET 1.25 GHz grade in the SoC's 2:1 slot, sign-off configuration
include = "signoff/tellurite_det_wide16.limits.toml"
design = "build/tellurite_det_wide16/design.json"

# Release 1.3's patched copy, synthesized at 800 ps, and release 1.6's layout
[files]
synth = "build/tellurite_det_wide16/synth.v"
def = "build/tellurite_det_wide16/final.def"
gds = "build/tellurite_det_wide16/final.gds"

# Functional mode, main mode
[[mode]]
name = "func"
sdc = ["constraints/tellurite_det_1250.sdc"]

# Scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/tellurite_det_shift.sdc"]

# Port budgets that the specification leaves to the implementation
# hresetn is an AHB-Lite signal and takes the bus budget.
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.25]

# Scan outputs get half a period in the functional mode
# On the final layout every scan_out bit is its gate's constant low while
# scan_en is low, but the first placement, which the early check reads,
# has the chains' ends on the ports until the clock tree stage adds the
# gates, so the budget of the constraints stands.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4]

# Every timed port gets a fifth of the shift period
[[timing.port]]
name = ["in_*", "out_*", "ahb_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SRAM macros of the kit, with models of our own
[[macro]]
name = "fakeram7_128x64"
model = ["build/tellurite_det_1250lp/src/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/tellurite_det_1250lp/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/tellurite_det_1250lp/src/tb/models/fakeram7_256x32.sv"]

# Main reset, asynchronous, into each domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_clk.sync_q1*", "u_rst_clk_seen_hclk.sync_q1*"]
modes = ["func"]
reason = "rst_n is asynchronous and enters each domain through a det_reset_sync"

# Fabric reset into the clk domain
[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_rst_hclk_seen_clk.sync_q1*"]
reason = "hresetn is timed to hclk and enters clk through a det_reset_sync"

# Handshake of the register crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req$*"]
to = ["u_cdc.req_sync.sync_q1*"]
reason = "the request of the hclk side enters clk through a det_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.ack$*"]
to = ["u_cdc.ack_sync.sync_q1*"]
reason = "the acknowledge of the clk side enters hclk through a det_sync"

# Data held by the handshake
[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_*"]
reason = "request fields held from before the request until the acknowledge, captured in clk behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.response_*"]
reason = "response held from before the acknowledge until the next request, read in hclk behind the synchronized acknowledge"

# Inputs that the function leaves unread
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes a transfer on htrans[1] alone, so NONSEQ and SEQ are served alike"

# Scan, added by the flow
# Release 1.6 holds scan_out low while scan_en is low, as the RTL does, so
# the scan outputs are compared in the functional mode.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement, and scan_in feeds only them"

# Hand-off views of release 1.6 that are text
# views/release-1.6 holds the LEF, Liberty at SS and FF, the plain
# constraints of both modes at both corners and the pin order table, as make
# wide16-views writes them.
[[rebuilt]]
committed = "views/release-1.6/*"
built = "build/tellurite_det_wide16/views_text/*"

# Release 1.0's pin order
# Release 1.6 has a die of its own, so the pins keep only their edges and
# their order along each edge, and their places follow the new edges.
[frozen]
start = "build/tellurite_det/final.def"
keep = ["pin_order"]

# A macro clock gate that opens a cycle late must fail the bench
# The reorder banks then lose every access, so the workload run's LLRs
# differ from the model's.
[[fault]]
name = "macro_gate_one_cycle_late"
build = "sh tests/faults/macro_gate_one_cycle_late.sh"
fails = "bench:run/test=workload"

# One scan output left ungated must fail the equivalence
# The fault copy's layout has chain 0's port buffer on the chain's last
# register, past its output gate, so scan_out[0] follows the chain in the
# functional mode.
[[fault]]
name = "scan_out_ungated"
build = "python3 tests/faults/scan_out_ungated.py build/tellurite_det_wide16/final.def --chain 0 --gate scan_out_gate_"
fails = "equiv"
