# Flow-cache bank partition at the 1 GHz grade: the database of
# signoff/fis_bank.toml, judged at the faster grade's period and budgets

include = "signoff/fis_bank_1ghz.limits.toml"
design = "designs/fis_bank.json"

[files]
synth = "build/fis_bank/1_synth.v"
def = "build/fis_bank/10_final.def"
gds = "build/fis_bank/10_final.gds"

# Workload for power and drop at the grade's period: the sign-off bench's
# workload run with its core clock at 1 ns
[power]
workload = "+test=workload +seed=1 +period_ns=1.0"

[[mode]]
name = "func"
sdc = ["constraints/grade_1ghz.sdc", "constraints/fis_bank.func.sdc"]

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

# Port budgets of the 1 GHz grade, derived as at 893 MHz (see
# signoff/fis_bank.toml and constraints/grade_1ghz.sdc): each side of a
# boundary path gets its estimated need at SS plus half of the 966 ps that
# one period less setup uncertainty leaves (request: top 608 ps, bank 358 ps;
# result: top 548 ps, bank 418 ps). The minimum delays are the 893 MHz
# grade's, since hold does not depend on the period.
[[timing.port]]
name = ["core_rst_n", "req_*", "cfg_*"]
modes = ["func"]
input_ns = [-0.002, 0.608]

[[timing.port]]
name = ["rsp_*", "init_done"]
modes = ["func"]
output_ns = [-0.029, 0.548]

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
