include = "signoff/jwg.limits.toml"
design = "designs/jwg_eco1.json"
patience = 6

[vars]
build = "build/jwg_eco1"

[files]
synth = "$build/synth/jwg.synth.v"
def = "$build/final/jwg_eco1.final.def"
gds = "$build/final/jwg_eco1.final.gds"

[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the specification ignores the APB protection bits, and registers and tables are addressed by word"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts a transfer on PSEL and answers through the clk domain and back, so PREADY cannot rise before the access phase"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# reaches inside the design, which the main bench may not
[[extra_bench]]
top = "jwg_internal_tb"
files = ["$build/src/model/jwg_model_pkg.sv", "$build/src/tb/jwg_tb_pkg.sv", "$build/src/tb/jwg_tb_if.sv", "$build/src/tb/jwg_bench_pkg.sv",
         "$build/src/tests/cases/jwg_internal_tb.sv"]
plusargs = ["+test=bist_bridge", "+test=clock_gates", "+test=sat_clip"]
defines = { JWG_TOP = "jwg", JWG_SOURCES = "3" }

[[mode]]
name = "func"
sdc = ["constraints/jwg.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jwg.sdc"]

# crossings between the asynchronous clocks and from the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is synchronized on both edges by three plain flip-flops, and the bridge takes its own two-flop view"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through a two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.*"]
to = ["u_apb_bridge.u_request_sync.*", "u_apb_bridge.u_acknowledge_sync.*"]
reason = "the four-phase request and acknowledge each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_*", "u_apb_bridge.response_*"]
reason = "held address, write data and response words are read only after the synchronized request or acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted and stitched by the layout flow"

# functional ECO 1 on the base level's final layout
[frozen]
start = "build/jwg/final/jwg.final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_summer.sat_clip_set$_DFF_PP0_", "u_global_regs.sat_clip$_DFFE_PP0P_", "clkbuf_leaf_eco1"]
reason = "the two registers of the patch are new clk sinks, and clkbuf_leaf_eco1 is the leaf buffer that clocks them, because no clk leaf with fewer than eight loads lies within 60 um of them"

# the patch's own bounds

# 25 cells of the patch (the clip detect, the flag with its clear, the STATUS and ID read path and the two
# registers) and at most one leaf buffer on each of the clock, reset and scan enable trees
[[goal]]
figure = "cells_added"
max = 28

# the patch only adds cells
[[goal]]
figure = "cells_removed"
max = 0

# every base cell keeps its place, and the new cells go into free sites
[[goal]]
figure = "cells_moved"
max = 0

# the nets whose pins the patch changes, 28 new and 39 of the base layout, which the ECO script lists; only
# these are routed, with every other net held
[[goal]]
figure = "nets_rerouted"
max = 67
