include = "signoff/jwg.limits.toml"
design = "design.json"
patience = 6

[vars]
build = "build/jwg"

[files]
synth = "$build/synth/jwg.synth.v"
def = "$build/final/jwg.final.def"
gds = "$build/final/jwg.final.gds"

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
files = ["model/jwg_model_pkg.sv", "tb/jwg_tb_pkg.sv", "tb/jwg_tb_if.sv", "tb/jwg_bench_pkg.sv",
         "tests/cases/jwg_internal_tb.sv"]
plusargs = ["+test=bist_bridge", "+test=clock_gates"]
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
