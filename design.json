{
  "top": "soapberry_acq",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/lib/acq_clock_divider.sv",
    "rtl/lib/acq_clock_gate.sv",
    "rtl/lib/acq_clock_mux.sv",
    "rtl/lib/acq_reset_sync.sv",
    "rtl/lib/acq_sram_256x48.sv",
    "rtl/lib/acq_sram_256x64.sv",
    "rtl/lib/acq_sram_512x64.sv",
    "rtl/lib/acq_sync.sv",
    "rtl/slice/acq_accumulator.sv",
    "rtl/slice/acq_butterfly.sv",
    "rtl/slice/acq_cand_list.sv",
    "rtl/slice/acq_rotator.sv",
    "rtl/slice/acq_slice.sv",
    "rtl/slice/acq_slice_control.sv",
    "rtl/slice/acq_squarer.sv",
    "rtl/slice/acq_work_buffer.sv",
    "rtl/top/acq_address_generator.sv",
    "rtl/top/acq_axi_slave.sv",
    "rtl/top/acq_broadcast.sv",
    "rtl/top/acq_candidate_merge.sv",
    "rtl/top/acq_chip_buffer.sv",
    "rtl/top/acq_chip_fifo.sv",
    "rtl/top/acq_phase_map.sv",
    "rtl/top/acq_record_builder.sv",
    "rtl/top/acq_record_queue.sv",
    "rtl/top/acq_register_file.sv",
    "rtl/top/acq_sequencer.sv",
    "rtl/top/soapberry_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "fe_clk",
      "period_ns": 12.219,
      "target_ns": 12.219
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "soapberry_acq_tb",
    "files": [
      "tb/acq_tb_pkg.sv",
      "tb/soapberry_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_slots",
      "+test=backpressure",
      "+test=axi",
      "+test=config",
      "+test=long_dwell",
      "+test=code_error +verilator+rand+reset+1",
      "+test=test_mode",
      "+test=fifo_full"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "acq_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/soapberry_acq/level.mk",
    "sdc": [
      "constraints/soapberry_acq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
