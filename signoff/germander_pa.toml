include = "signoff/germander_pa.limits.toml"
design = "designs/germander_pa.json"

[files]
synth = "build/germander_pa/synth.v"
odb = "build/germander_pa/final.odb"
gds = "build/germander_pa/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "pa_slice"
lef = "build/pa_slice/views/pa_slice.lef"
gds = "build/pa_slice/final.gds"
lib = { slow = "build/pa_slice/views/pa_slice_slow.lib", typical = "build/pa_slice/views/pa_slice_typical.lib", fast = "build/pa_slice/views/pa_slice_fast.lib" }

[[macro]]
name = "pa_reorder"
lef = "build/pa_reorder/views/pa_reorder.lef"
gds = "build/pa_reorder/final.gds"
lib = { slow = "build/pa_reorder/views/pa_reorder_slow.lib", typical = "build/pa_reorder/views/pa_reorder_typical.lib", fast = "build/pa_reorder/views/pa_reorder_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/germander_pa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/germander_pa_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after synthesis and are stitched after placement"

# budgets that the specification leaves to the implementation
[[timing.port]]
name = "setup*_ready"
input_ns = [0.0, 0.400]

[[timing.port]]
name = "ret*_ready"
output_ns = [0.0, 0.450]

[[timing.port]]
name = "desc_ready"
output_ns = [0.0, 0.400]

[[timing.port]]
name = "apb_*"
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]

[[timing.port]]
name = "setup*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "ret*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
