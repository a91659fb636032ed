include = "signoff/pme.limits.toml"
# Release 1.5: the 1.4 sources with the repairs patch, synthesized at the
# grade's period and laid out afresh with the spare field of release 1.3,
# under the same limits
design = "build/r15/design.json"

[vars]
variant = "r15"

# The synthesis of the 1.5 sources is the synthesis result; the spares are
# added in the layout and are not in it
[files]
synth = "build/r15/synth/pme.v"
def = "build/layout/results/asap7/pme/$variant/6_final.def"
gds = "build/layout/results/asap7/pme/$variant/6_final.gds"

# Release 1.5 drops into the slot of release 1.1 as the grade does, so ports,
# pin shapes and order, and the outline stay as routed there. Cells, placement
# and the clock tree are its own.
[frozen]
start = "build/layout/results/asap7/pme/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# The locked limits give the longest period of clk (0.909 ns). Release 1.5 is
# built at the 1.2 GHz grade, so its own goal holds the period to 0.833 ns.
[[goal]]
figure = "period_ns"
max = 0.833

# Faults in the repaired logic of the 1.5 copy, which the 1.5 bench must catch
[[fault]]
name = "handshake_hold"
patch = "tests/faults/handshake_hold.patch"
fails = "bench"

[[fault]]
name = "enable_lag"
patch = "tests/faults/enable_lag.patch"
fails = "bench"

[[fault]]
name = "reserved_flags"
patch = "tests/faults/reserved_flags.patch"
fails = "bench"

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

[power]
workload = "test=workload"
# feed points on the M9 straps under each bump landing, as the grid script writes them
sources.VDD = [
  ["M9", 117.250, 119.000],
  ["M9", 117.250, 123.000],
  ["M9", 117.250, 127.000],
  ["M9", 117.250, 131.000],
  ["M9", 117.250, 19.000],
  ["M9", 117.250, 23.000],
  ["M9", 117.250, 27.000],
  ["M9", 117.250, 31.000],
  ["M9", 122.250, 119.000],
  ["M9", 122.250, 123.000],
  ["M9", 122.250, 127.000],
  ["M9", 122.250, 131.000],
  ["M9", 122.250, 19.000],
  ["M9", 122.250, 23.000],
  ["M9", 122.250, 27.000],
  ["M9", 122.250, 31.000],
  ["M9", 127.250, 119.000],
  ["M9", 127.250, 123.000],
  ["M9", 127.250, 127.000],
  ["M9", 127.250, 131.000],
  ["M9", 127.250, 19.000],
  ["M9", 127.250, 23.000],
  ["M9", 127.250, 27.000],
  ["M9", 127.250, 31.000],
  ["M9", 132.250, 119.000],
  ["M9", 132.250, 123.000],
  ["M9", 132.250, 127.000],
  ["M9", 132.250, 131.000],
  ["M9", 132.250, 19.000],
  ["M9", 132.250, 23.000],
  ["M9", 132.250, 27.000],
  ["M9", 132.250, 31.000],
  ["M9", 167.250, 169.000],
  ["M9", 167.250, 173.000],
  ["M9", 167.250, 177.000],
  ["M9", 167.250, 181.000],
  ["M9", 167.250, 69.000],
  ["M9", 167.250, 73.000],
  ["M9", 167.250, 77.000],
  ["M9", 167.250, 81.000],
  ["M9", 17.250, 119.000],
  ["M9", 17.250, 123.000],
  ["M9", 17.250, 127.000],
  ["M9", 17.250, 131.000],
  ["M9", 17.250, 19.000],
  ["M9", 17.250, 23.000],
  ["M9", 17.250, 27.000],
  ["M9", 17.250, 31.000],
  ["M9", 172.250, 169.000],
  ["M9", 172.250, 173.000],
  ["M9", 172.250, 177.000],
  ["M9", 172.250, 181.000],
  ["M9", 172.250, 69.000],
  ["M9", 172.250, 73.000],
  ["M9", 172.250, 77.000],
  ["M9", 172.250, 81.000],
  ["M9", 177.250, 169.000],
  ["M9", 177.250, 173.000],
  ["M9", 177.250, 177.000],
  ["M9", 177.250, 181.000],
  ["M9", 177.250, 69.000],
  ["M9", 177.250, 73.000],
  ["M9", 177.250, 77.000],
  ["M9", 177.250, 81.000],
  ["M9", 182.250, 169.000],
  ["M9", 182.250, 173.000],
  ["M9", 182.250, 177.000],
  ["M9", 182.250, 181.000],
  ["M9", 182.250, 69.000],
  ["M9", 182.250, 73.000],
  ["M9", 182.250, 77.000],
  ["M9", 182.250, 81.000],
  ["M9", 217.250, 119.000],
  ["M9", 217.250, 123.000],
  ["M9", 217.250, 127.000],
  ["M9", 217.250, 131.000],
  ["M9", 217.250, 19.000],
  ["M9", 217.250, 23.000],
  ["M9", 217.250, 27.000],
  ["M9", 217.250, 31.000],
  ["M9", 22.250, 119.000],
  ["M9", 22.250, 123.000],
  ["M9", 22.250, 127.000],
  ["M9", 22.250, 131.000],
  ["M9", 22.250, 19.000],
  ["M9", 22.250, 23.000],
  ["M9", 22.250, 27.000],
  ["M9", 22.250, 31.000],
  ["M9", 222.250, 119.000],
  ["M9", 222.250, 123.000],
  ["M9", 222.250, 127.000],
  ["M9", 222.250, 131.000],
  ["M9", 222.250, 19.000],
  ["M9", 222.250, 23.000],
  ["M9", 222.250, 27.000],
  ["M9", 222.250, 31.000],
  ["M9", 227.250, 119.000],
  ["M9", 227.250, 123.000],
  ["M9", 227.250, 127.000],
  ["M9", 227.250, 131.000],
  ["M9", 227.250, 19.000],
  ["M9", 227.250, 23.000],
  ["M9", 227.250, 27.000],
  ["M9", 227.250, 31.000],
  ["M9", 232.250, 119.000],
  ["M9", 232.250, 123.000],
  ["M9", 232.250, 127.000],
  ["M9", 232.250, 131.000],
  ["M9", 232.250, 19.000],
  ["M9", 232.250, 23.000],
  ["M9", 232.250, 27.000],
  ["M9", 232.250, 31.000],
  ["M9", 267.250, 69.000],
  ["M9", 267.250, 73.000],
  ["M9", 267.250, 77.000],
  ["M9", 267.250, 81.000],
  ["M9", 27.250, 119.000],
  ["M9", 27.250, 123.000],
  ["M9", 27.250, 127.000],
  ["M9", 27.250, 131.000],
  ["M9", 27.250, 19.000],
  ["M9", 27.250, 23.000],
  ["M9", 27.250, 27.000],
  ["M9", 27.250, 31.000],
  ["M9", 272.250, 69.000],
  ["M9", 272.250, 73.000],
  ["M9", 272.250, 77.000],
  ["M9", 272.250, 81.000],
  ["M9", 277.250, 69.000],
  ["M9", 277.250, 73.000],
  ["M9", 277.250, 77.000],
  ["M9", 277.250, 81.000],
  ["M9", 282.250, 69.000],
  ["M9", 282.250, 73.000],
  ["M9", 282.250, 77.000],
  ["M9", 282.250, 81.000],
  ["M9", 32.250, 119.000],
  ["M9", 32.250, 123.000],
  ["M9", 32.250, 127.000],
  ["M9", 32.250, 131.000],
  ["M9", 32.250, 19.000],
  ["M9", 32.250, 23.000],
  ["M9", 32.250, 27.000],
  ["M9", 32.250, 31.000],
  ["M9", 67.250, 169.000],
  ["M9", 67.250, 173.000],
  ["M9", 67.250, 177.000],
  ["M9", 67.250, 181.000],
  ["M9", 67.250, 69.000],
  ["M9", 67.250, 73.000],
  ["M9", 67.250, 77.000],
  ["M9", 67.250, 81.000],
  ["M9", 72.250, 169.000],
  ["M9", 72.250, 173.000],
  ["M9", 72.250, 177.000],
  ["M9", 72.250, 181.000],
  ["M9", 72.250, 69.000],
  ["M9", 72.250, 73.000],
  ["M9", 72.250, 77.000],
  ["M9", 72.250, 81.000],
  ["M9", 77.250, 169.000],
  ["M9", 77.250, 173.000],
  ["M9", 77.250, 177.000],
  ["M9", 77.250, 181.000],
  ["M9", 77.250, 69.000],
  ["M9", 77.250, 73.000],
  ["M9", 77.250, 77.000],
  ["M9", 77.250, 81.000],
  ["M9", 82.250, 169.000],
  ["M9", 82.250, 173.000],
  ["M9", 82.250, 177.000],
  ["M9", 82.250, 181.000],
  ["M9", 82.250, 69.000],
  ["M9", 82.250, 73.000],
  ["M9", 82.250, 77.000],
  ["M9", 82.250, 81.000]
]
sources.VSS = [
  ["M9", 119.750, 169.000],
  ["M9", 119.750, 173.000],
  ["M9", 119.750, 177.000],
  ["M9", 119.750, 181.000],
  ["M9", 119.750, 69.000],
  ["M9", 119.750, 73.000],
  ["M9", 119.750, 77.000],
  ["M9", 119.750, 81.000],
  ["M9", 124.750, 169.000],
  ["M9", 124.750, 173.000],
  ["M9", 124.750, 177.000],
  ["M9", 124.750, 181.000],
  ["M9", 124.750, 69.000],
  ["M9", 124.750, 73.000],
  ["M9", 124.750, 77.000],
  ["M9", 124.750, 81.000],
  ["M9", 129.750, 169.000],
  ["M9", 129.750, 173.000],
  ["M9", 129.750, 177.000],
  ["M9", 129.750, 181.000],
  ["M9", 129.750, 69.000],
  ["M9", 129.750, 73.000],
  ["M9", 129.750, 77.000],
  ["M9", 129.750, 81.000],
  ["M9", 169.750, 119.000],
  ["M9", 169.750, 123.000],
  ["M9", 169.750, 127.000],
  ["M9", 169.750, 131.000],
  ["M9", 169.750, 19.000],
  ["M9", 169.750, 23.000],
  ["M9", 169.750, 27.000],
  ["M9", 169.750, 31.000],
  ["M9", 174.750, 119.000],
  ["M9", 174.750, 123.000],
  ["M9", 174.750, 127.000],
  ["M9", 174.750, 131.000],
  ["M9", 174.750, 19.000],
  ["M9", 174.750, 23.000],
  ["M9", 174.750, 27.000],
  ["M9", 174.750, 31.000],
  ["M9", 179.750, 119.000],
  ["M9", 179.750, 123.000],
  ["M9", 179.750, 127.000],
  ["M9", 179.750, 131.000],
  ["M9", 179.750, 19.000],
  ["M9", 179.750, 23.000],
  ["M9", 179.750, 27.000],
  ["M9", 179.750, 31.000],
  ["M9", 19.750, 169.000],
  ["M9", 19.750, 173.000],
  ["M9", 19.750, 177.000],
  ["M9", 19.750, 181.000],
  ["M9", 19.750, 69.000],
  ["M9", 19.750, 73.000],
  ["M9", 19.750, 77.000],
  ["M9", 19.750, 81.000],
  ["M9", 219.750, 169.000],
  ["M9", 219.750, 173.000],
  ["M9", 219.750, 177.000],
  ["M9", 219.750, 181.000],
  ["M9", 219.750, 69.000],
  ["M9", 219.750, 73.000],
  ["M9", 219.750, 77.000],
  ["M9", 219.750, 81.000],
  ["M9", 224.750, 169.000],
  ["M9", 224.750, 173.000],
  ["M9", 224.750, 177.000],
  ["M9", 224.750, 181.000],
  ["M9", 224.750, 69.000],
  ["M9", 224.750, 73.000],
  ["M9", 224.750, 77.000],
  ["M9", 224.750, 81.000],
  ["M9", 229.750, 169.000],
  ["M9", 229.750, 173.000],
  ["M9", 229.750, 177.000],
  ["M9", 229.750, 181.000],
  ["M9", 229.750, 69.000],
  ["M9", 229.750, 73.000],
  ["M9", 229.750, 77.000],
  ["M9", 229.750, 81.000],
  ["M9", 24.750, 169.000],
  ["M9", 24.750, 173.000],
  ["M9", 24.750, 177.000],
  ["M9", 24.750, 181.000],
  ["M9", 24.750, 69.000],
  ["M9", 24.750, 73.000],
  ["M9", 24.750, 77.000],
  ["M9", 24.750, 81.000],
  ["M9", 269.750, 119.000],
  ["M9", 269.750, 123.000],
  ["M9", 269.750, 127.000],
  ["M9", 269.750, 131.000],
  ["M9", 269.750, 19.000],
  ["M9", 269.750, 23.000],
  ["M9", 269.750, 27.000],
  ["M9", 269.750, 31.000],
  ["M9", 274.750, 119.000],
  ["M9", 274.750, 123.000],
  ["M9", 274.750, 127.000],
  ["M9", 274.750, 131.000],
  ["M9", 274.750, 19.000],
  ["M9", 274.750, 23.000],
  ["M9", 274.750, 27.000],
  ["M9", 274.750, 31.000],
  ["M9", 279.750, 119.000],
  ["M9", 279.750, 123.000],
  ["M9", 279.750, 127.000],
  ["M9", 279.750, 131.000],
  ["M9", 279.750, 19.000],
  ["M9", 279.750, 23.000],
  ["M9", 279.750, 27.000],
  ["M9", 279.750, 31.000],
  ["M9", 29.750, 169.000],
  ["M9", 29.750, 173.000],
  ["M9", 29.750, 177.000],
  ["M9", 29.750, 181.000],
  ["M9", 29.750, 69.000],
  ["M9", 29.750, 73.000],
  ["M9", 29.750, 77.000],
  ["M9", 29.750, 81.000],
  ["M9", 69.750, 119.000],
  ["M9", 69.750, 123.000],
  ["M9", 69.750, 127.000],
  ["M9", 69.750, 131.000],
  ["M9", 69.750, 19.000],
  ["M9", 69.750, 23.000],
  ["M9", 69.750, 27.000],
  ["M9", 69.750, 31.000],
  ["M9", 74.750, 119.000],
  ["M9", 74.750, 123.000],
  ["M9", 74.750, 127.000],
  ["M9", 74.750, 131.000],
  ["M9", 74.750, 19.000],
  ["M9", 74.750, 23.000],
  ["M9", 74.750, 27.000],
  ["M9", 74.750, 31.000],
  ["M9", 79.750, 119.000],
  ["M9", 79.750, 123.000],
  ["M9", 79.750, 127.000],
  ["M9", 79.750, 131.000],
  ["M9", 79.750, 19.000],
  ["M9", 79.750, 23.000],
  ["M9", 79.750, 27.000],
  ["M9", 79.750, 31.000]
]
