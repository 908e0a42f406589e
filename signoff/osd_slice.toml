include = "signoff/osd_slice.limits.toml"
design = "designs/osd_slice.json"

[files]
synth = "build/osd_slice/synth/osd_slice.v"
def = "build/osd_slice/placed.def"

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
