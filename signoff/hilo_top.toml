# Hilo-RMAP top level
include = "signoff/hilo_top.limits.toml"
design = "design.json"

[files]
synth = "build/hilo_top/synth.v"
odb = "build/hilo_top/final.odb"
gds = "build/hilo_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hilo_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hilo_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hilo_top_capture.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "hilo_slice"
lef = "build/hilo_slice/abstract/hilo_slice.lef"
gds = "build/hilo_slice/final.gds"
lib = { slow = "build/hilo_slice/abstract/hilo_slice_slow.lib", typical = "build/hilo_slice/abstract/hilo_slice_typical.lib", fast = "build/hilo_slice/abstract/hilo_slice_fast.lib" }

# Resets and static test inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a reset synchroniser in both clocks"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronisers pass the pin straight through, and the tester drives it against phase 0"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held by the tester for a whole session; it selects the clock muxes and clears the phase counter"

# Register access between apb_pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_toggle", "u_ctrl.acknowledge_toggle"]
reason = "request and acknowledge toggles of the register handshake, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_write", "u_apb_regs.request_word", "u_apb_regs.request_wdata"]
to = ["u_ctrl.access_write", "u_ctrl.access_word", "u_ctrl.access_wdata"]
reason = "access held by the APB side until acknowledged, taken by the core when the synchronised request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.response_error", "u_ctrl.response_rdata"]
to = ["u_apb_regs.apb_pslverr", "u_apb_regs.apb_prdata"]
reason = "response held by the core until the next request, taken by the APB side when the synchronised acknowledge toggles"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at floorplan and the chains are stitched after global placement"

# scan_frame is held clear in functional mode. The core outputs' budget keeps it constrained.
[[timing.port]]
name = ["scan_frame"]
modes = ["func"]
output_ns = [0.0, 0.55]
