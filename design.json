{
  "top": "demod",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_reset.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/crg.sv",
    "rtl/ahb.sv",
    "rtl/regs.sv",
    "rtl/pbuf.sv",
    "rtl/seq.sv",
    "rtl/est_lane.sv",
    "rtl/est_divider.sv",
    "rtl/est_resolve.sv",
    "rtl/est.sv",
    "rtl/eq_adder_tree.sv",
    "rtl/eq.sv",
    "rtl/mf.sv",
    "rtl/bmp.sv",
    "rtl/trl_lookup.sv",
    "rtl/trl_multiplier.sv",
    "rtl/trl_acs.sv",
    "rtl/trl_flags.sv",
    "rtl/trl_frequency.sv",
    "rtl/trl.sv",
    "rtl/trb_reversal.sv",
    "rtl/trb.sv",
    "rtl/dout.sv",
    "rtl/demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "demod_tb",
    "files": [
      "tb/demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=silence +then=reenable",
      "+test=gap",
      "+test=framing +then=divisor",
      "+test=cut_stall",
      "+test=disable",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=both_resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/demod.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
