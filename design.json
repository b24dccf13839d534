{
  "top": "pimc",
  "files": [
    "rtl/pimc_clock_gate.sv",
    "rtl/pimc_sram_sp256x32.sv",
    "rtl/pimc_sram_rf32x46.sv",
    "rtl/pimc_sram_rf128x64.sv",
    "rtl/pimc_booth_mult.sv",
    "rtl/pimc_csa42.sv",
    "rtl/pimc_stream_carrier.sv",
    "rtl/pimc_stream_in.sv",
    "rtl/pimc_align.sv",
    "rtl/pimc_basis_saturate.sv",
    "rtl/pimc_basis_cmul.sv",
    "rtl/pimc_basis_cordic.sv",
    "rtl/pimc_basis.sv",
    "rtl/pimc_lane.sv",
    "rtl/pimc_sweep.sv",
    "rtl/pimc_cancel.sv",
    "rtl/pimc_nlms.sv",
    "rtl/pimc_filter.sv",
    "rtl/pimc_dtd_divider.sv",
    "rtl/pimc_dtd_dot_product.sv",
    "rtl/pimc_dtd.sv",
    "rtl/pimc_regs.sv",
    "rtl/pimc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "aclk",
      "period_ns": 1.882352,
      "target_ns": 1.882352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pimc_tb",
    "files": [
      "tb/pimc_mem_pkg.sv",
      "tb/models/fakeram7_256x32.v",
      "tb/models/fakeregfile_32x46.v",
      "tb/models/fakeregfile_128x64.v",
      "tb/pimc_tb_axi_master.sv",
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=frozen",
      "+test=delay +case=delay2,delay255,refill",
      "+test=corner +case=corner,sum_wrap_positive,sum_wrap_negative",
      "+test=stalls +case=delay2 +seed=3",
      "+test=stalls +case=workload +seed=3",
      "+test=resets,tap_reset +case=workload,workload +seed=5",
      "+test=modes +case=bypass",
      "+test=modes,band_late +case=modes,band_late",
      "+test=regs,carrier_skew +case=regs,workload +seed=7",
      "+test=late_downlink,nco_loads +case=bypass,nco_loads"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pimc_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pimc.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
