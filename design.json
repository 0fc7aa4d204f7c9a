{
  "top": "hau_top",
  "files": [
    "rtl/hau_pkg.sv",
    "rtl/memory/hau_regfile_model.sv",
    "rtl/memory/fakeregfile_128x64.sv",
    "rtl/memory/fakeregfile_64x64.sv",
    "rtl/memory/fakeregfile_32x46.sv",
    "rtl/hau_clock_gate.sv",
    "rtl/hau_regfile_clock_gates.sv",
    "rtl/hau_sram_128x64.sv",
    "rtl/hau_sram_64x64.sv",
    "rtl/hau_sram_32x46.sv",
    "rtl/hau_slice_queue.sv",
    "rtl/hau_slice_arbiter.sv",
    "rtl/hau_slice_block_store.sv",
    "rtl/hau_slice_scoreboard.sv",
    "rtl/hau_slice_retire.sv",
    "rtl/hau_slice_output_fifo.sv",
    "rtl/hau_slice.sv",
    "rtl/hau_reset_pipe.sv",
    "rtl/hau_clock_divider.sv",
    "rtl/hau_intake.sv",
    "rtl/hau_merger.sv",
    "rtl/hau_slice_link.sv",
    "rtl/hau_launcher.sv",
    "rtl/hau_coalescer.sv",
    "rtl/hau_result_arbiter.sv",
    "rtl/hau_registers.sv",
    "rtl/hau_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hau_tb",
    "files": [
      "tb/hau_ref_model.sv",
      "tb/hau_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=eight_shaders",
      "+test=burst",
      "+test=merger",
      "+test=slice",
      "+test=anyhit",
      "+test=axi",
      "+test=resets +seed=3",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=model"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hau_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "hau_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hau_top/config.mk",
    "sdc": [
      "constraints/hau_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}