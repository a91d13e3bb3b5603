include = "signoff/pa_slice.limits.toml"
design = "designs/pa_slice.json"

[files]
synth = "build/pa_slice/synth.v"
odb = "build/pa_slice/final.odb"
gds = "build/pa_slice/final.gds"

[[macro]]
name = "fakeram_256x128"

# the rest of the design, simulated around this partition by the top-level bench
[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/pa_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pa_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after synthesis and are stitched after placement"
