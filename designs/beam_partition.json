{
  "top": "beam_partition",
  "files": [
    "rtl/partition/beam_partition_pkg.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sram_128x64.sv",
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
    "rtl/partition/beam_partition.sv"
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
  "bench": {
    "top": "beam_partition_tb",
    "files": [
      "tb/beam_partition_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/partition"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall +seed=2",
      "+test=long_stall +seed=8",
      "+test=full_half +seed=9",
      "+test=framing +seed=3",
      "+test=tables +seed=4",
      "+test=config +seed=5",
      "+test=reset +seed=6 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=crossbar +seed=7",
      "+test=midsymbol_alias +seed=10",
      "+test=bank_switch +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/partition.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/beam_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_section_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
