{
  "top": "ncp_rx",
  "files": [
    "rtl/bank_select.sv",
    "rtl/bitload_tables.sv",
    "rtl/cell_clock_and2.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/cell_clock_or3.sv",
    "rtl/cell_sync_flop.sv",
    "rtl/clock_reset.sv",
    "rtl/clock_switch_side.sv",
    "rtl/codeword_extractor.sv",
    "rtl/config_unit.sv",
    "rtl/extract_boundary.sv",
    "rtl/extract_front.sv",
    "rtl/extract_lane.sv",
    "rtl/extract_pack.sv",
    "rtl/extract_queue.sv",
    "rtl/extract_select.sv",
    "rtl/ncp_control.sv",
    "rtl/ncp_decoder.sv",
    "rtl/ncp_demap.sv",
    "rtl/ncp_div5.sv",
    "rtl/ncp_engine.sv",
    "rtl/ncp_job_queue.sv",
    "rtl/ncp_parser.sv",
    "rtl/ncp_plc_gather.sv",
    "rtl/ncp_ptr_queue.sv",
    "rtl/ncp_reader.sv",
    "rtl/ncp_rotator.sv",
    "rtl/ncp_rx.sv",
    "rtl/output_merge.sv",
    "rtl/sram_256x128.sv",
    "rtl/symbol_writer.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_pll",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "clk_cnv",
      "period_ns": 2.4414,
      "target_ns": 2.4414
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ncp_rx_tb",
    "files": [
      "tb/ncp_rx_port_check.sv",
      "tb/ncp_rx_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=throughput",
      "+test=economy",
      "+test=fft4k",
      "+test=clock_switch",
      "+test=resets",
      "+test=backpressure +seed=3",
      "+test=config_collision",
      "+test=ncp_errors",
      "+test=cross_16qam",
      "+test=xstate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ncp_rx_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "DOCSIS 3.1 Physical Layer Specification"
    ]
  }
}
