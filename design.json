{
  "top": "rangeley_eia",
  "files": [
    "rtl/rangeley_pkg.sv",
    "rtl/rx_port.sv",
    "rtl/trit_decoder.sv",
    "rtl/codeword_aligner.sv",
    "rtl/rx_gearbox.sv",
    "rtl/rs_syndrome.sv",
    "rtl/injector.sv",
    "rtl/rs_encoder.sv",
    "rtl/tx_gearbox.sv",
    "rtl/trit_encoder.sv",
    "rtl/trit_corrector.sv",
    "rtl/tx_port.sv",
    "rtl/lane_datapath.sv",
    "rtl/cell_sync.sv",
    "rtl/cell_reset_sync.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/cell_clock_mux.sv",
    "rtl/cell_test_mux.sv",
    "rtl/sram_pattern_table.sv",
    "rtl/sram_capture_bank.sv",
    "rtl/match_unit.sv",
    "rtl/capture_write.sv",
    "rtl/capture_read.sv",
    "rtl/lane_control.sv",
    "rtl/lane.sv",
    "rtl/access_request.sv",
    "rtl/access_response.sv",
    "rtl/ahb_slave.sv",
    "rtl/hclk_registers.sv",
    "rtl/datapath_registers.sv",
    "rtl/rate_control.sv",
    "rtl/trigger_sequencer.sv",
    "rtl/rangeley_eia.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_g4",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_g3",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dp_resetn",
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
    "top": "rangeley_eia_tb",
    "files": [
      "tb/rangeley_tb_pkg.sv",
      "tb/rangeley_eia_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=passthrough",
      "+test=injection",
      "+test=injection +seed=2",
      "+test=rate",
      "+test=capture",
      "+test=capture +seed=2",
      "+test=collisions",
      "+test=hreset",
      "+test=dpreset",
      "+test=bothreset",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rangeley_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gen4.sdc",
      "constraints/gen3.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
