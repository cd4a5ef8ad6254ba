# Flow-inspection slice top level, release 1.1: the APB status-copy ECO on
# the released top's routed database

include = ["signoff/fis_slice.limits.toml", "signoff/fis_slice.bumps.toml"]
name = "fis_slice_eco"
design = "eco/design.json"

[files]
synth = "build/eco/fis_slice/1_synth.v"
def = "build/eco/fis_slice/10_final.def"
gds = "build/eco/fis_slice/10_final.gds"

# The released top is the start. The patch replaces the APB unit's gates and
# the layout cells that served only them, and adds its new registers to a
# scan chain and the APB clock tree; everything else stays where it was.
[frozen]
start = "build/fis_slice/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Besides the APB unit: the layout cells in front of and behind its gates
# that the patch removed with them (scripts/eco_patch.py sweeps what then
# drives nothing); the clock buffer that the stage adds at the core_clk pin
# and the root buffer that it now drives; and the neighbours that the routed
# repair shifted along their rows, by 0.3 um at most (the stage's list of
# moved cells, reports/9_eco.moved.txt)
except = [
    "u_apb.*",
    "rebuffer3423", "rebuffer3462", "rebuffer4342", "rebuffer4343", "remap10121", "remap10122",
    "remap10196", "remap10197", "remap10198", "remap10199", "remap10200", "remap10201",
    "remap9121", "remap9305", "remap9306", "remap9307", "remap9308", "remap9309", "remap9310",
    "remap9311", "remap9312", "remap9313", "remap9314", "remap9315", "remap9317", "remap9319",
    "remap9320", "remap9321", "remap9322", "remap9323", "remap9324", "remap9325", "remap9326",
    "remap9379", "remap9487",
    "clkbuf_pin_core_clk", "clkbuf_0_core_clk",
    "u_settings_receive._203_", "u_settings_receive._204_", "u_settings_send._273_",
    "u_settings_send.held*14*",
    "rebuffer2234", "rebuffer2254", "rebuffer2379",
    "hold11870", "hold12180", "hold12181", "hold12270", "hold12272", "hold12286", "hold12313",
    "hold12408", "hold14546",
    "long_split16662", "long_split16664",
]
reason = "the APB unit's gates are replaced and its new registers added by the functional ECO; the named layout cells served only the replaced gates; a clock buffer at the core_clk pin now drives the tree's root buffer, so that the top's Liberty view carries the pin's wire; the routed repair shifted the named neighbours along their rows"

[[mode]]
name = "func"
sdc = ["constraints/fis_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fis_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fis_bank"
lef = "build/fis_bank/views/fis_bank.lef"
gds = "build/fis_bank/10_final.gds"
lib = { slow = "build/fis_bank/views/fis_bank_SS.lib", typical = "build/fis_bank/views/fis_bank_TT.lib", fast = "build/fis_bank/views/fis_bank_FF.lib" }
report = "build/signoff/fis_bank/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
reason = "both resets are asynchronous pins, sampled by two-stage synchronizers on assertion and release"

# Register crossings: four-phase request and acknowledge, each sampled by a
# two-flop synchronizer, and a data word held by the sender while its request is up
[[crossing]]
scheme = "synchroniser"
from = ["u_settings_send.request", "u_settings_receive.acknowledge", "u_status_send.request", "u_status_receive.acknowledge"]
reason = "handshake request and acknowledge of the two register copies, each into fis_sync"

[[crossing]]
scheme = "qualified"
from = ["u_settings_send.held"]
to = ["u_settings_receive.data"]
reason = "the settings word is held in the APB domain while the request is up; the core captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_send.held"]
to = ["u_status_receive.data"]
reason = "the status word is held in the core domain while the request is up; the APB side captures it on the synchronized request"

# Constant outputs and unread inputs that the interface specification fixes
[[allow]]
what = "constant_output"
names = ["vrd_data[43]", "vrd_data[44]", "vrd_data[45]", "vrd_data[46]", "vrd_data[47]", "vrd_data[48]", "vrd_data[49]", "vrd_data[50]", "vrd_data[51]", "vrd_data[52]", "vrd_data[53]", "vrd_data[54]", "vrd_data[55]", "vrd_data[56]", "vrd_data[57]", "vrd_data[58]", "vrd_data[59]", "vrd_data[60]", "vrd_data[61]", "vrd_data[62]", "vrd_data[63]"]
reason = "bits 63 to 43 of the verdict word are zero by the interface specification"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB byte-address bits are ignored, and no register has a bit above 23"
