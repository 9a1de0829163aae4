{
 "top": "chapala_mdp",
 "files": [
  "rtl/mdp_pkg.sv",
  "rtl/chapala_mdp.sv",
  "rtl/mdp_aligner.sv",
  "rtl/mdp_aligner_shifter.sv",
  "rtl/mdp_assembler.sv",
  "rtl/mdp_clock_gate.sv",
  "rtl/mdp_clock_mux.sv",
  "rtl/mdp_clocking.sv",
  "rtl/mdp_dispatcher.sv",
  "rtl/mdp_egress.sv",
  "rtl/mdp_egress_fifo.sv",
  "rtl/mdp_host.sv",
  "rtl/mdp_host_registers.sv",
  "rtl/mdp_ingress.sv",
  "rtl/mdp_load_engine.sv",
  "rtl/mdp_multiplier.sv",
  "rtl/mdp_ram_128x64.sv",
  "rtl/mdp_ram_256x128.sv",
  "rtl/mdp_ram_256x32.sv",
  "rtl/mdp_ram_256x64.sv",
  "rtl/mdp_regfile_64x64.sv",
  "rtl/mdp_remap.sv",
  "rtl/mdp_sequencer.sv",
  "rtl/mdp_slot.sv",
  "rtl/mdp_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.1111,
   "target_ns": 1.1111
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_mac_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_fab_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "chapala_mdp_tb",
  "files": [
   "tb/chapala_mdp_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=straddle",
   "+test=long",
   "+test=remap",
   "+test=venues",
   "+test=loads",
   "+test=framing",
   "+test=host_errors",
   "+test=backpressure",
   "+test=reset_windows",
   "+test=divsync",
   "+test=scan"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/mdp_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x32",
  "fakeram7_128x64",
  "fakeram_256x128",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_throughput_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
