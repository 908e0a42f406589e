include = "signoff/osd_slice.limits.toml"
design = "designs/osd_slice.json"

[files]
synth = "build/osd_slice/synth/osd_slice.v"
def = "build/osd_slice/orfs/results/asap7/osd_slice/base/6_final.def"
gds = "build/osd_slice/orfs/results/asap7/osd_slice/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/osd_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/osd_slice.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Port budgets of the slice, outside share of the period. Every slice port is
# registered on both sides, and the spine's wire gets 60%. The scan ports get
# 10% in func, where they stand still, and 30% in shift.
# The split follows from the top's floorplan, and the routed top meets it at
# all eight slices, R0 and MY (doc/spec.rst, Port drivers, loads and scan
# budgets).
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[allow]]
what = "unread_input"
names = ["seg_data[0]", "seg_data[1]", "seg_data[2]"]
reason = "bits 2 to 0 of a segment are reserved, and the lane ignores them"

# The slice's own testbench: labels checked word by word, labels that follow
# one another in the lane's last clock, and a label during the clear
[[extra_bench]]
top = "osd_slice_tb"
files = ["tb/unit/osd_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"
