# Port partition sign-off
include = "signoff/fhr_port.limits.toml"
design = "designs/fhr_port.json"

[files]
synth = "build/fhr_port/synth.v"
odb = "build/fhr_port/final.odb"
gds = "build/fhr_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhr_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhr_port.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database"
