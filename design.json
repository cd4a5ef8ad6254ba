{
 "top": "fis_slice",
 "files": [
  "rtl/fis_pkg.sv",
  "rtl/fis_apb.sv",
  "rtl/fis_bank.sv",
  "rtl/fis_bank_clear.sv",
  "rtl/fis_bank_compare.sv",
  "rtl/fis_bank_update.sv",
  "rtl/fis_cdc_receive.sv",
  "rtl/fis_cdc_send.sv",
  "rtl/fis_clock_gate.sv",
  "rtl/fis_crc32.sv",
  "rtl/fis_cusum.sv",
  "rtl/fis_header_input.sv",
  "rtl/fis_merge.sv",
  "rtl/fis_passthrough.sv",
  "rtl/fis_queue.sv",
  "rtl/fis_reset.sv",
  "rtl/fis_slice.sv",
  "rtl/fis_sram_128x64.sv",
  "rtl/fis_steer.sv",
  "rtl/fis_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.12,
   "target_ns": 1.12
  },
  {
   "port": "apb_pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "fis_slice_tb",
  "files": [
   "tb/fis_tb_model.sv",
   "tb/fis_tb_traffic.sv",
   "tb/fis_slice_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=sameset +seed=1",
   "+test=backpressure +seed=1",
   "+test=cusum +seed=1",
   "+test=wrap +seed=1",
   "+test=overflow +seed=1",
   "+test=reset_core+reset_core_held +seed=1",
   "+test=reset_apb+reset_apb_phase +seed=1",
   "+test=reset_both +seed=1",
   "+test=apb +seed=1",
   "+test=vectors +seed=1",
   "+test=mixed +seed=1"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/fis_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fis_bank"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top.mk",
  "sdc": [
   "constraints/fis_slice.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_min_header_rate_permille",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
