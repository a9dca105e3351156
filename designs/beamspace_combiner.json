{
  "top": "beamspace_combiner",
  "files": [
    "rtl/partition/beam_partition_pkg.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sram_128x64.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/partition/sample_input.sv",
    "rtl/partition/spatial_dft.sv",
    "rtl/partition/beam_select.sv",
    "rtl/partition/beam_crossbar.sv",
    "rtl/partition/table_port.sv",
    "rtl/partition/beam_buffer.sv",
    "rtl/partition/bfp_compressor.sv",
    "rtl/partition/stream_slice.sv",
    "rtl/partition/stream_output.sv",
    "rtl/partition/sample_pass.sv",
    "rtl/partition/stream_relay.sv",
    "rtl/partition/beam_partition.sv",
    "rtl/top/clock_control.sv",
    "rtl/top/axi_lite_slave.sv",
    "rtl/top/table_transfer.sv",
    "rtl/top/status_capture.sv",
    "rtl/top/control_registers.sv",
    "rtl/top/symbol_timing.sv",
    "rtl/top/input_pipeline.sv",
    "rtl/top/join_register_slice.sv",
    "rtl/top/stream_join.sv",
    "rtl/top/beamspace_combiner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "beamspace_combiner_tb",
    "files": [
      "tb/beamspace_combiner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/combiner"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=realign",
      "+test=reset_drop",
      "+test=reset_skew",
      "+test=idle_carrier",
      "+test=core_reset +seed=1",
      "+test=control_reset +seed=2",
      "+test=reset_sweep +seed=1",
      "+test=reset_sweep +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=registers",
      "+test=phase_reset +seed=3",
      "+test=status_sample"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/combiner.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "beam_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/beamspace_combiner.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subcarrier_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
