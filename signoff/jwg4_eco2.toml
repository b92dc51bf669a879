include = "signoff/jwg4.limits.toml"
design = "designs/jwg4_eco2.json"
patience = 6

[vars]
build = "build/jwg4_eco2"

[files]
synth = "$build/synth/jwg4.synth.v"
def = "$build/final/jwg4_eco2.final.def"
gds = "$build/final/jwg4_eco2.final.gds"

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
defines = { JWG_TOP = "jwg4", JWG_SOURCES = "4" }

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
from = ["u_jwg.u_apb_bridge.*"]
to = ["u_jwg.u_apb_bridge.u_request_sync.*", "u_jwg.u_apb_bridge.u_acknowledge_sync.*"]
reason = "the four-phase request and acknowledge each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_jwg.u_apb_bridge.held_*", "u_jwg.u_apb_bridge.response_*"]
reason = "held address, write data and response words are read only after the synchronized request or acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted and stitched by the layout flow"

# functional ECO 2 on the final layout of jwg4_eco1
[frozen]
start = "build/jwg4_eco1/final/jwg4_eco1.final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_jwg.gen_source[0].u_source.u_waypoint._1949_", "u_jwg.gen_source[1].u_source.u_waypoint._1465_", "u_jwg.gen_source[2].u_source.u_waypoint._1507_", "u_jwg.gen_source[3].u_source.u_waypoint._1663_"]
reason = "in each source the gate that made restart_pending's next state is replaced by the patch's and2, so it leaves its place"

# the patch's own bounds

# an or2 and an and2 in each source
[[goal]]
figure = "cells_added"
max = 8

# the replaced gate in each source
[[goal]]
figure = "cells_removed"
max = 4

# every other cell keeps its place, and the new cells go into free sites
[[goal]]
figure = "cells_moved"
max = 0

# the nets whose pins the patch changes, which the ECO script lists; only these are routed, with every other net
# held
[[goal]]
figure = "nets_rerouted"
max = 20
