# Constance-QB, flat block: implementation side of the sign-off configuration
include = "signoff/constance_qb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/constance_qb.v"
def = "build/flow/results/asap7/constance_qb/base/6_final.def"
gds = "build/flow/results/asap7/constance_qb/base/6_final.gds"

# The interface is release 1.2's: ports, pin shapes, pin order, die and core. The start is
# generated from release 1.2's finished DEF by scripts/interface_def.py, since the layout
# itself is new.
[frozen]
start = "signoff/interface_1_2.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 is a new layout of the RTL with the query port's stop rule mended, inside release 1.2's interface"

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

# CONTROL holds bit 0 (inject_arm) and bits 5:4 (inject_bank); every other register is read-only
[[allow]]
what = "unread_input"
names = ["reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map writes only CONTROL bits 0, 4 and 5, so the other write-data bits are read by nothing"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset pin into the two-stage synchronizer, asserted asynchronously and released on clk"

[power]
workload = "test=workload"
