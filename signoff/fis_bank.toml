# Flow-cache bank partition

include = "signoff/fis_bank.limits.toml"
design = "designs/fis_bank.json"

[files]
synth = "build/fis_bank/1_synth.v"
def = "build/fis_bank/10_final.def"
gds = "build/fis_bank/10_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_893mhz.sdc", "constraints/fis_bank.func.sdc"]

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

# Port budgets, derived from the top's floorplan: each side of a boundary
# path gets its estimated need at SS plus half of the 1,086 ps that one period
# less setup uncertainty leaves (request: top 668 ps, bank 418 ps; result: top
# 608 ps, bank 478 ps). The minimum delays come from flat timing of the
# routed top at FF: requests reach a bank 4.7 ps after its mean register
# clock at the earliest, and the bank counts on 2 ps before it, and the
# top's merge registers need each result 22.2 ps after it, of which the bank
# keeps 29.
[[timing.port]]
name = ["core_rst_n", "req_*", "cfg_*"]
modes = ["func"]
input_ns = [-0.002, 0.668]

[[timing.port]]
name = ["rsp_*", "init_done"]
modes = ["func"]
output_ns = [-0.029, 0.608]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
