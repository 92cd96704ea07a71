{
  "top": "payload_verifier",
  "files": [
    "rtl/pv_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/regfile_128x64.sv",
    "rtl/payload_ingress.sv",
    "rtl/beat_window.sv",
    "rtl/byte_rotator.sv",
    "rtl/stamp_checker.sv",
    "rtl/crc32c_engine.sv",
    "rtl/pattern_checker.sv",
    "rtl/chunk_datapath.sv",
    "rtl/connection_state.sv",
    "rtl/counter_bank.sv",
    "rtl/verdict_builder.sv",
    "rtl/event_queue.sv",
    "rtl/clear_controller.sv",
    "rtl/axil_slave.sv",
    "rtl/core_registers.sv",
    "rtl/axil_registers.sv",
    "rtl/payload_verifier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axil_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "payload_verifier_tb",
    "files": ["model/pv_ref_pkg.sv", "tb/pv_tb_pkg.sv", "tb/payload_verifier_tb.sv"],
    "inc": [],
    "data": ["tests/cases/model_init_race.txt", "tests/cases/model_init_overwrite.txt",
             "tests/cases/model_counter_overflow.txt"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=boundaries", "+test=long", "+test=ordering", "+test=corruption",
                 "+test=framing", "+test=backpressure", "+test=resets", "+test=registers", "+test=model_cases",
                 "+test=full_queues", "+test=clear_time"]
  },

  "spec": "doc/interface.rst",
  "model": "model/pv_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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