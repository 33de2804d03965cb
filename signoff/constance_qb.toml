# Constance-QB, flat block: implementation side of the sign-off configuration
include = "signoff/constance_qb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/constance_qb.v"
def = "build/flow/results/asap7/constance_qb/base/6_final.def"
gds = "build/flow/results/asap7/constance_qb/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/constance_qb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/constance_qb_shift.sdc"]

# row storage; our model replaces the word on a write, where the kit's ORs it in
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# timing wheel; the kit ships only an empty stub for it
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# the reset pin has no budget of its own in func; its driver is the same buffer as the other pins
[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the 16 chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset pin into the two-stage synchronizer, asserted asynchronously and released on clk"

[power]
workload = "test=workload"
