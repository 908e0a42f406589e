include = ["signoff/gazipur_osd.limits.toml", "signoff/gazipur_osd.power.toml"]
design = "designs/gazipur_osd.json"
patience = 3

[files]
synth = "build/gazipur_osd/synth/gazipur_osd.v"
def = "build/gazipur_osd/orfs/results/asap7/gazipur_osd/base/6_final.def"
gds = "build/gazipur_osd/orfs/results/asap7/gazipur_osd/base/6_final.gds"

[[macro]]
name = "osd_slice"
lef = "build/osd_slice/abstract/osd_slice.lef"
gds = "build/osd_slice/orfs/results/asap7/osd_slice/base/6_final.gds"
lib = { slow = "build/osd_slice/abstract/osd_slice_slow.lib", typical = "build/osd_slice/abstract/osd_slice_typical.lib", fast = "build/osd_slice/abstract/osd_slice_fast.lib" }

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

# Drivers and loads of the top ports, and the budgets that the specification
# gives beyond the locked ones: the scan ports, which get 10% of the period in
# func, where they stand still, and every data port in shift, where the
# tester's pins get half (scan) or 30% (the rest) of the period.
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["vin_ready"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = ["vout_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are 32-bit words, so the byte offset is ignored, and no register holds more than 30 bits"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where scan chain 15 changes from the core clock to the APB clock; it is on the scan path only"

# Crossings between core_clk and apb_clk (doc/spec.rst, Clocks and modes)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_regs.bridge_ack", "u_reset_ctrl.core_reset"]
reason = "request and acknowledge of the APB bridge's four-phase handshake, and the core reset level into the APB domain, each through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_core_reset_sync.stage1", "u_reset_ctrl.u_core_reset_sync.stage2"]
reason = "asynchronous assertion, release through the core clock's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_ctrl.u_apb_reset_sync.stage1", "u_reset_ctrl.u_apb_reset_sync.stage2"]
reason = "asynchronous assertion, release through the APB clock's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.write", "u_apb_bridge.word", "u_apb_bridge.wdata"]
to = ["u_regs.write_q", "u_regs.word_q", "u_regs.wdata_q"]
reason = "the bridge holds the access still from before it raises the request until the acknowledge returns; the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bridge_rdata"]
to = ["u_apb_bridge.apb_prdata"]
reason = "the core holds the read data still from before it raises the acknowledge until the request falls; the bridge loads it on the synchronized acknowledge"
