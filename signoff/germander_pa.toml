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
