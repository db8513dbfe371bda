# Sign-off configuration of release 1.4.1, the 1 GHz grade with the
# completion table's early finish reports dropped, as an ECO on release 1.4's
# routed layout: the grade's RTL with the change, release 1.3.2's testbench,
# and the ECO layout with new cells
include = "signoff/banting_disp_1ghz.limits.toml"
design = "eco/early_report/design_1ghz.json"
patience = 2

[files]
synth = "build/grade_early_report/synth/banting_disp.v"
def = "build/pnr/results/asap7/banting_disp/grade_early_report/6_final.def"
gds = "build/pnr/results/asap7/banting_disp/grade_early_report/6_final.gds"

# The change adds cells beside the completion table and routes the nets
# that changed again. No cell of release 1.4 moves, changes or is removed,
# and the clock tree keeps its cells, places and sinks.
[frozen]
start = "build/pnr/results/asap7/banting_disp/grade/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO on release 1.4's routed layout: the chip's abstract, the clock tree and every placed cell stay as they are, and only the new cells are placed"

# Goals from the first layout of the change: the 79 new cells, no cell of
# release 1.4 removed, resized or moved, and at most the 160 nets that
# sign-off counted as routed again on it.
[[goal]]
figure = "cells_added"
max = 79

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 160

# The reduced stack: the kit's technology without M8, M9, V7 and V8, made by
# scripts/derive_tech.tcl
[platform]
lef = ["build/tech/asap7_tech_m7.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
# Macros: the kit's LEF and timing, with our own behavioural models, because the
# kit's register file model has other ports. The Liberty views are the kit's
# typical-only views without their power (scripts/macro_power_view.py, make
# views), because sign-off adds [power] macro_mw to what a view states, and the
# grade's 2.23 mW and 3.34 mW per macro are the whole macro power for IR.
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
