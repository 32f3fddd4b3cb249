{
  "top": "cgra_array",
  "files": [
    "build/eco/rtl/cgra_pkg.sv",
    "build/eco/rtl/cgra_clock_gate.sv",
    "build/eco/rtl/cgra_fp_classify.sv",
    "build/eco/rtl/cgra_fp_normalize.sv",
    "build/eco/rtl/cgra_fp_round.sv",
    "build/eco/rtl/cgra_fma.sv",
    "build/eco/rtl/cgra_fp_add.sv",
    "build/eco/rtl/cgra_switchbox.sv",
    "build/eco/rtl/cgra_context_store.sv",
    "build/eco/rtl/cgra_pe.sv",
    "build/eco/rtl/cgra_merge.sv",
    "build/eco/rtl/cgra_chain_skid.sv",
    "build/eco/rtl/cgra_tile.sv",
    "build/eco/rtl/cgra_sync.sv",
    "build/eco/rtl/cgra_reset_sync.sv",
    "build/eco/rtl/cgra_delay.sv",
    "build/eco/rtl/cgra_sram.sv",
    "build/eco/rtl/cgra_addr_gen.sv",
    "build/eco/rtl/cgra_spine.sv",
    "build/eco/rtl/cgra_sequencer.sv",
    "build/eco/rtl/cgra_load_port.sv",
    "build/eco/rtl/cgra_result_buffer.sv",
    "build/eco/rtl/cgra_registers.sv",
    "build/eco/rtl/cgra_axi_slave.sv",
    "build/eco/rtl/cgra_mbist.sv",
    "build/eco/rtl/cgra_tap.sv",
    "build/eco/rtl/cgra_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "jtag_tck",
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
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cgra_array_tb",
    "files": [
      "build/eco/tb/cgra_tb_fp.sv",
      "build/eco/tb/cgra_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=beamforming",
      "+test=stalls",
      "+test=short",
      "+test=ordering",
      "+test=contexts",
      "+test=resets",
      "+test=mbist",
      "+test=axi",
      "+test=fpspecial",
      "+test=mbist_cpu",
      "+test=mbist_meet"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cgra_model.py",
  "macros": [
    "fakeram_256x64",
    "cgra_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cgra_array/func.sdc"
    ]
  },
  "goal": {
    "figure": "fmas_per_cycle",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
