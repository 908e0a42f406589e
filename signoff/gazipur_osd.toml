include = "signoff/gazipur_osd.limits.toml"
design = "designs/gazipur_osd.json"
patience = 3

[files]
synth = "build/gazipur_osd/synth/gazipur_osd.v"
def = "build/gazipur_osd/placed.def"

[[macro]]
name = "osd_slice"
lef = "build/osd_slice/abstract/osd_slice.lef"
lib = { slow = "build/osd_slice/abstract/osd_slice_slow.lib", fast = "build/osd_slice/abstract/osd_slice_fast.lib" }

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
sdc = ["constraints/gazipur_osd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gazipur_osd.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
