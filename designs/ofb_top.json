{
 "top": "ofb_top",
 "files": [
  "rtl/ofb_bank_hsiao_pkg.sv",
  "rtl/ofb_allocator.sv",
  "rtl/ofb_arrival.sv",
  "rtl/ofb_bank.sv",
  "rtl/ofb_bank_decode.sv",
  "rtl/ofb_bank_encode.sv",
  "rtl/ofb_bank_free_map.sv",
  "rtl/ofb_bank_read_path.sv",
  "rtl/ofb_bank_write_buffer.sv",
  "rtl/ofb_clock_gate.sv",
  "rtl/ofb_context_lanes.sv",
  "rtl/ofb_context_table.sv",
  "rtl/ofb_control.sv",
  "rtl/ofb_core_reset.sv",
  "rtl/ofb_drain_output.sv",
  "rtl/ofb_drain_sequencer.sv",
  "rtl/ofb_register_front.sv",
  "rtl/ofb_registers.sv",
  "rtl/ofb_reset_sync.sv",
  "rtl/ofb_return_merge.sv",
  "rtl/ofb_return_tap.sv",
  "rtl/ofb_sram_256x128.sv",
  "rtl/ofb_sram_256x32.sv",
  "rtl/ofb_sync.sv",
  "rtl/ofb_top.sv",
  "rtl/ofb_write_channel.sv",
  "rtl/ofb_write_register.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.914,
   "target_ns": 0.914
  },
  {
   "port": "clk_reg",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ofb_tb",
  "files": [
   "tb/ofb_tb_pkg.sv",
   "tb/ofb_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=ordering",
   "+test=bank_stress",
   "+test=errors_and_waits",
   "+test=refusals",
   "+test=wrap",
   "+test=resets",
   "+test=registers",
   "+test=bank_sweep",
   "+test=injection_sweep",
   "+test=meet_cases"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/ofb_model.svh",
 "macros": [
  "ofb_bank",
  "fakeram_256x128",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/ofb_top/config.mk",
  "sdc": [
   "constraints/ofb_top.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "A space-rated soft IP-core compatible with the PIC hardware architecture and instruction set (slides): Radiation effects on digital integrated circuits; MCU core radiation hardening"
  ]
 }
}
