include = "signoff/pme.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pme.v"
def = "build/layout/results/asap7/pme/base/6_final.def"
gds = "build/layout/results/asap7/pme/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pme_func.sdc"]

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

[power]
workload = "test=workload"
