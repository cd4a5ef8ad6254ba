{
 "top": "fis_slice",
 "files": [
  "build/eco/src/rtl/fis_pkg.sv",
  "build/eco/src/rtl/fis_apb.sv",
  "build/eco/src/rtl/fis_bank.sv",
  "build/eco/src/rtl/fis_bank_clear.sv",
  "build/eco/src/rtl/fis_bank_compare.sv",
  "build/eco/src/rtl/fis_bank_update.sv",
  "build/eco/src/rtl/fis_cdc_receive.sv",
  "build/eco/src/rtl/fis_cdc_send.sv",
  "build/eco/src/rtl/fis_clock_gate.sv",
  "build/eco/src/rtl/fis_crc32.sv",
  "build/eco/src/rtl/fis_cusum.sv",
  "build/eco/src/rtl/fis_header_input.sv",
  "build/eco/src/rtl/fis_merge.sv",
  "build/eco/src/rtl/fis_passthrough.sv",
  "build/eco/src/rtl/fis_queue.sv",
  "build/eco/src/rtl/fis_reset.sv",
  "build/eco/src/rtl/fis_slice.sv",
  "build/eco/src/rtl/fis_sram_128x64.sv",
  "build/eco/src/rtl/fis_steer.sv",
  "build/eco/src/rtl/fis_sync.sv"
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
   "build/eco/src/tb/fis_tb_model.sv",
   "build/eco/src/tb/fis_tb_traffic.sv",
   "build/eco/src/tb/fis_slice_tb.sv"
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