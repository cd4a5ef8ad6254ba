# Flow-cache bank partition

include = "signoff/fis_bank.limits.toml"
design = "designs/fis_bank.json"

[files]
synth = "build/fis_bank/1_synth.v"
def = "build/fis_bank/10_final.def"
gds = "build/fis_bank/10_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fis_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fis_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
