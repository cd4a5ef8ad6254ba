# Flow-inspection slice top level at the 1 GHz grade: the database of
# signoff/fis_slice.toml, judged at the faster grade's period and budgets,
# with the bank's run at the same grade

include = ["signoff/fis_slice_1ghz.limits.toml", "signoff/fis_slice.bumps.toml"]
design = "design.json"

[files]
synth = "build/fis_slice/1_synth.v"
def = "build/fis_slice/10_final.def"
gds = "build/fis_slice/10_final.gds"

# Workload for power and drop at the grade's period: the sign-off bench's
# workload run with its core clock at 1 ns
[power]
workload = "+test=workload +seed=1 +period_ns=1.0"

[[mode]]
name = "func"
sdc = ["constraints/grade_1ghz.sdc", "constraints/fis_slice.func.sdc"]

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
report = "build/signoff/fis_bank_1ghz/report.json"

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
