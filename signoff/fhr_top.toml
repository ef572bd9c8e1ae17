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

# Give each partition copy its sign-off power at TT (41.6 mW in run pass4), because its views carry none
[power]
macro_mw.fhr_port = 41.6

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

# Resets, asserted asynchronously and released through each domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "asynchronous assertion, release retimed by the top's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["mac*_rst_n"]
to = ["u_ingress*.u_reset_sync.stage1", "u_ingress*.u_reset_sync.stage2"]
modes = ["func"]
reason = "asynchronous assertion, release retimed by each ingress slice's two-flop reset synchronizer on its MAC clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "mac*_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.mac_rst_n"]
modes = ["func"]
reason = "raw resets into each partition, which releases them through a two-flop synchronizer of its own clock; the partition's sign-off checks that structure"
