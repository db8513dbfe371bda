# Sign-off configuration of release 1.3, the tape-out base: release 1.1's
# patched RTL and testbench, laid out again from synthesis at the release's
# outline with spare cells, drop-in compatible with release 1.0.1
include = "signoff/banting_disp.limits.toml"
design = "eco/serialize/design.json"
patience = 2

[vars]
stage = "6_final"

[files]
synth = "build/serialize/synth/banting_disp.v"
def = "build/pnr/results/asap7/banting_disp/spares/$stage.def"
gds = "build/pnr/results/asap7/banting_disp/spares/6_final.gds"

# The chip's abstract and its top-level routing stay as they are for
# release 1.0.1. Macro places and rows are outside these kinds, and the own
# floorplan check of the final layout compares them with the same DEF.
[frozen]
start = "build/pnr/results/asap7/banting_disp/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "drop-in for release 1.0.1: the chip's abstract of the block and its top-level routing do not change"
# The reduced stack: the kit's technology without M8, M9, V7 and V8, made by
# scripts/derive_tech.tcl
[platform]
lef = ["build/tech/asap7_tech_m7.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros: the kit's LEF and timing, with our own behavioural models, because the
# kit's register file model has other ports. The Liberty views are the kit's
# typical-only views without their power (scripts/macro_power_view.py, make
# views), because sign-off adds [power] macro_mw to what a view states, and the
# specification's 2 mW and 3 mW per macro are the whole macro power for IR.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
lib = { slow = "build/views/fakeregfile_64x64.lib", typical = "build/views/fakeregfile_64x64.lib", fast = "build/views/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]
lib = { slow = "build/views/fakeram_256x64.lib", typical = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through two-flop reset synchronizers in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan mode the reset pins reach the flops directly, and both clocks are held by the tester around a reset change"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_req", "u_ring.core_ack"]
reason = "four-phase request and acknowledge levels of the ring station, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cmd_write", "u_ring.cmd_space", "u_ring.cmd_addr", "u_ring.cmd_wdata", "u_ring.core_resp_data*"]
reason = "command and response words held stable from before the request or acknowledge rises until the other side has taken them"

[[crossing]]
scheme = "other"
from = ["u_ring.cmd_valid"]
to = ["u_ring.core_cmd_valid"]
reason = "the command's valid bit is not held with the request: the ring side clears it at any ring_clk edge at which it sees a core reset. The core side samples it raw once, at the clk edge after the request leaves its two-flop synchronizer, so at most three clk periods after the ring_clk edge that raised the request. With four or more clk periods in a ring_clk period (nine at 900 MHz, ten at 1 GHz) the sample comes before the next ring_clk edge and is stable. Near the three clk edges per period that the interface allows, the sample can meet that edge, and either value is safe: the access is answered with status 1, with the write done or not, and core_cmd_valid is a register that is read only at the next clk edge, so a metastable value has a full clk cycle to settle"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
