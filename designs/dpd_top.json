{
 "top": "dpd_top",
 "files": [
  "rtl/tile/dpd_tile_pkg.sv",
  "rtl/common/dpd_clock_gate.sv",
  "rtl/common/dpd_regfile_128x64.sv",
  "rtl/common/dpd_reset_sync.sv",
  "rtl/common/dpd_sram_256x256.sv",
  "rtl/common/dpd_sram_256x64.sv",
  "rtl/common/dpd_sync.sv",
  "rtl/tile/dpd_tile.sv",
  "rtl/tile/dpd_tile_alignment.sv",
  "rtl/tile/dpd_tile_coefficients.sv",
  "rtl/tile/dpd_tile_feedthrough.sv",
  "rtl/tile/dpd_tile_multiply.sv",
  "rtl/tile/dpd_tile_products.sv",
  "rtl/tile/dpd_tile_round.sv",
  "rtl/top/dpd_ahb_slave.sv",
  "rtl/top/dpd_capture_engine.sv",
  "rtl/top/dpd_load_lock.sv",
  "rtl/top/dpd_loader.sv",
  "rtl/top/dpd_read_client.sv",
  "rtl/top/dpd_read_server.sv",
  "rtl/top/dpd_reset_hold.sv",
  "rtl/top/dpd_swap_control.sv",
  "rtl/top/dpd_toggle_receiver.sv",
  "rtl/top/dpd_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.83333,
   "target_ns": 0.83333
  },
  {
   "port": "hclk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "dpd_top_tb",
  "files": [
   "tb/ahb_slave_checker.sv",
   "tb/dpd_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=swap",
   "+test=extremes",
   "+test=capture",
   "+test=ahb",
   "+test=reset_compute",
   "+test=reset_fabric",
   "+test=reset_sweep",
   "+test=delay_register_write",
   "+test=delay_capture",
   "+test=delay_resets",
   "+test=capture_strobes"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/dpd_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeram7_256x256",
  "fakeram_256x64",
  "dpd_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/dpd_top_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}