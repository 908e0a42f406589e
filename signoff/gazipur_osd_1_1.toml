# Release 1.1 of the top: the ECO on the frozen release 1.0 (make final-top),
# with the limits of gazipur_osd.toml
include = ["signoff/gazipur_osd.limits.toml", "signoff/gazipur_osd.power.toml"]
name = "gazipur_osd"
design = "designs/gazipur_osd_1_1.json"
patience = 3

[files]
synth = "build/gazipur_osd/synth_1_1/gazipur_osd.v"
def = "build/gazipur_osd/orfs/results/asap7/gazipur_osd/release_1_1/6_final.def"
gds = "build/gazipur_osd/orfs/results/asap7/gazipur_osd/release_1_1/6_final.gds"

# Release 1.1 is an ECO on release 1.0's final top (make eco-release). Its
# added registers join the clock tree's sinks, and three inverters of the 1.0
# netlist are gone.
[frozen]
start = "build/gazipur_osd/orfs/results/asap7/gazipur_osd/base/6_final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_reset_ctrl.apb_reset_flag$_DFF_P_", "u_reset_ctrl.apb_reset_pend$_DFF_P_",
  "u_reset_ctrl.u_apb_reset_seen.stage1$_DFF_P_", "u_reset_ctrl.u_apb_reset_seen.stage2$_DFF_P_",
  "u_apb_bridge.cut$_DFF_P_", "u_reset_ctrl.apb_reset_echo$_DFF_P_", "_087862_", "_061663_", "_053226_"]
reason = "the release 1.1 fix of the core reset's crossing adds six registers on existing clock leaves and replaces the inverter before the level synchronizer's second stage; its closing of the input ports replaces the inverters before seg_tready and vin_ready with gates"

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
from = ["u_apb_bridge.req", "u_regs.bridge_ack", "u_reset_ctrl.apb_reset_flag", "u_reset_ctrl.apb_reset_echo"]
gated_by = ["u_reset_ctrl.apb_rst_n"]
reason = "request and acknowledge of the APB bridge's four-phase handshake, the core reset level into the APB domain, cleared by the APB reset, and its copy back into the core domain, each through two flops"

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
reason = "the bridge holds the access still from before it raises the request until the acknowledge returns; the core loads it on the synchronized request. They also hold still when presetn cuts a request, because with clk at least twice the pclk frequency the register file takes the request before the cut lets them reload"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bridge_rdata"]
to = ["u_apb_bridge.apb_prdata"]
reason = "the core holds the read data still from before it raises the acknowledge until the request falls; the bridge loads it on the synchronized acknowledge"
