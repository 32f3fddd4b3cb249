{
  "top": "cgra_tile",
  "files": [
    "rtl/cgra_pkg.sv",
    "rtl/cgra_clock_gate.sv",
    "rtl/cgra_fp_classify.sv",
    "rtl/cgra_fp_normalize.sv",
    "rtl/cgra_fp_round.sv",
    "rtl/cgra_fma.sv",
    "rtl/cgra_fp_add.sv",
    "rtl/cgra_switchbox.sv",
    "rtl/cgra_context_store.sv",
    "rtl/cgra_pe.sv",
    "rtl/cgra_merge.sv",
    "rtl/cgra_chain_skid.sv",
    "rtl/cgra_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cgra_array_tb",
    "files": [
      "rtl/cgra_sync.sv",
      "rtl/cgra_reset_sync.sv",
      "rtl/cgra_delay.sv",
      "rtl/cgra_sram.sv",
      "rtl/cgra_addr_gen.sv",
      "rtl/cgra_spine.sv",
      "rtl/cgra_sequencer.sv",
      "rtl/cgra_load_port.sv",
      "rtl/cgra_result_buffer.sv",
      "rtl/cgra_registers.sv",
      "rtl/cgra_axi_slave.sv",
      "rtl/cgra_mbist.sv",
      "rtl/cgra_tap.sv",
      "rtl/cgra_array.sv",
      "tb/cgra_tb_fp.sv",
      "tb/cgra_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[7].u_tile",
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
      "+test=fpspecial"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cgra_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cgra_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "fmas_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
