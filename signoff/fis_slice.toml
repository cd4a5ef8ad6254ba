# Flow-inspection slice top level

include = "signoff/fis_slice.limits.toml"
design = "design.json"

[files]
synth = "build/fis_slice/1_synth.v"
def = "build/fis_slice/10_final.def"
gds = "build/fis_slice/10_final.gds"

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
