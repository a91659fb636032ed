include = "signoff/pme.limits.toml"
# The 1.5 bench on the 1.4 RTL, a check of the bench: the runs that hold the
# checks of the repairs must fail here, and only those. No design is judged by
# this configuration (make r15-bench-on-1.4).
design = "build/r15/design_rtl_1.4.json"

[[mode]]
name = "func"
sdc = ["constraints/pme_g1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_shift.sdc"]

# memory models that return unknown data after an idle cycle
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "asynchronous resets from outside, each released through a two-stage synchronizer in its own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
modes = ["shift"]
reason = "test mode bypasses both reset synchronizers, so the tester drives the resets straight into the core and configuration domains"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last bit of the configuration clock's flops for half a cycle where a scan chain passes to the core clock"
