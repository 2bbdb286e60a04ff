# Tellurite-DET release 1.1 sign-off configuration
include = "signoff/tellurite_det.limits.toml"
design = "build/eco11/src/design.json"

# The patched copy's netlist and the ECO's layout
[files]
synth = "build/eco11/synth/synth.v"
def = "build/eco11/final.def"
gds = "build/eco11/final.gds"

# Functional mode, main mode
[[mode]]
name = "func"
sdc = ["constraints/tellurite_det.sdc"]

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
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# Every timed port gets a fifth of the shift period
[[timing.port]]
name = ["in_*", "out_*", "ahb_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SRAM macros of the kit, with models of our own
[[macro]]
name = "fakeram7_128x64"
model = ["build/eco11/src/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco11/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco11/src/tb/models/fakeram7_256x32.sv"]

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
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# Hand-off views of release 1.1 that are text
# views/release-1.1 holds the LEF, Liberty at SS and FF, the plain
# constraints of both modes at both corners and the pin order table, as make
# eco11-views writes them.
[[rebuilt]]
committed = "views/release-1.1/*"
built = "build/eco11/views_text/*"

# Release 1.0's layout, unchanged but for the ECO's cells
# The removed cells are the gates, hold cells and buffer that the new logic
# left without loads, as the ECO flow lists them in eco_removed.txt. The
# added flip-flops join the clock tree at leaves of the gates that their RTL
# names, and the two new gates (LLR_SCALE and its sector sample) at leaves
# of the ungated clk tree.
[frozen]
start = "build/tellurite_det/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ctrl.llr_scale*", "u_ctrl.sector_scale*", "u_reorder.g_entry*.entry_scale*",
  "u_ctrl.scale_gate.icg", "u_ctrl.sector_scale_gate.icg",
  "_46026_", "_46027_", "_46068_", "_46069_", "_46110_", "_46111_",
  "_46183_", "_46256_", "_46257_", "_46329_", "_46330_", "_46402_",
  "_46476_", "_46910_", "_46916_", "_46926_", "_47199_", "_47200_",
  "_47220_", "_47226_", "_47227_", "_47232_", "_47233_", "_47234_",
  "_47235_", "_47237_", "_47238_", "_47239_", "_47240_", "_47241_",
  "_47242_", "_47243_", "_47244_", "_47245_", "_47246_", "_47247_",
  "_47248_", "_47249_", "_47250_", "_47251_", "_47252_", "_47253_",
  "_47254_", "_47255_", "_47256_", "_47257_", "_47258_", "_47259_",
  "_47260_", "_47261_", "_47262_", "_47263_", "_47264_", "_47265_",
  "_47266_", "_47267_", "_47268_", "_47269_", "_47270_", "_47271_",
  "_47272_", "_47273_", "_47274_", "_47275_", "_47276_", "_47277_",
  "_47278_", "_47279_", "_47280_", "_47281_", "_47282_", "_47283_",
  "_74653_", "_74654_", "_74655_", "_74656_", "_74657_", "_74658_",
  "_74659_", "_74660_", "_74661_", "_74662_", "_74663_", "_74664_",
  "_74665_", "_74666_", "_74667_", "_74668_", "_74669_", "_74670_",
  "_74671_", "_74672_", "_74673_", "_74674_", "_74675_", "_74676_",
  "_74677_", "_74678_", "_74679_", "_74680_", "_74681_", "_74682_",
  "_74683_", "_74684_", "_74685_", "_74686_", "_74687_", "_74688_",
  "_74689_", "_74690_", "_74691_", "_74692_", "_74693_", "_74694_",
  "_74695_", "_74696_", "_74697_", "_74698_", "_74699_", "_74700_",
  "_74701_", "_74702_", "_74703_", "_74704_", "_74705_", "_74706_",
  "_74750_", "_74751_", "_74752_", "_74753_", "_74833_", "_74840_",
  "_74841_", "_74842_", "_74843_", "_74845_", "_74846_", "_74847_",
  "_75242_", "_75833_", "_75837_", "_75838_", "_75839_", "_75841_",
  "_75842_", "_75843_", "_75844_", "_75845_", "_75846_", "_75848_",
  "_75849_", "_76327_", "_76328_", "_76405_", "_76406_", "_76496_",
  "_76497_", "_76498_", "_76499_", "_76500_", "hold5900", "hold5901",
  "hold5902", "hold5903", "hold5904", "hold5905", "hold5922", "hold5923",
  "hold5967", "hold6069", "hold6071", "rebuffer1544"]
reason = "a functional ECO: dead gates go, 57 flip-flops and two clock gates are added"

# ECO targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

# Applying the scale one sector late must fail the bench
# The copy is patched by a script, because patch refuses paths through the
# build link.
[[fault]]
name = "scale_one_sector_late"
build = "sh eco/faults/scale_one_sector_late.sh"
fails = "bench"
