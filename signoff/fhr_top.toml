# Router top sign-off
include = "signoff/fhr_top.limits.toml"
design = "designs/fhr_top.json"

[files]
synth = "build/fhr_top/synth.v"
odb = "build/fhr_top/final.odb"
gds = "build/fhr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhr_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fhr_port"
lef = "build/fhr_top/views/fhr_port.lef"
gds = "build/fhr_port/final.gds"
lib = { slow = "build/fhr_top/views/fhr_port_slow.lib", fast = "build/fhr_top/views/fhr_port_fast.lib", typical = "build/fhr_top/views/fhr_port_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database"
