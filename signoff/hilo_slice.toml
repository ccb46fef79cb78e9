# Hilo-RMAP slice, the hardened partition
include = "signoff/hilo_slice.limits.toml"
design = "designs/hilo_slice.json"

[files]
synth = "build/hilo_slice/synth.v"
odb = "build/hilo_slice/final.odb"
gds = "build/hilo_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hilo_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hilo_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hilo_slice_capture.sdc"]

[[macro]]
name = "fakeram_256x64"

# Slice port budgets, derived from the top's spine and merge paths in the constraints document
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at floorplan and the chains are stitched after global placement"
