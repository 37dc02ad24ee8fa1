{
  "top": "toe_slice",
  "files": [
    "rtl/toe_ack_queue.sv",
    "rtl/toe_buddy.sv",
    "rtl/toe_buddy_mask.sv",
    "rtl/toe_buddy_search.sv",
    "rtl/toe_buddy_split.sv",
    "rtl/toe_buddy_update.sv",
    "rtl/toe_buffer.sv",
    "rtl/toe_cmd_port.sv",
    "rtl/toe_cmd_sequencer.sv",
    "rtl/toe_desc.sv",
    "rtl/toe_group.sv",
    "rtl/toe_group_arbiter.sv",
    "rtl/toe_read_port.sv",
    "rtl/toe_regfile_64x64.sv",
    "rtl/toe_regs.sv",
    "rtl/toe_reset_sync.sv",
    "rtl/toe_response_fifo.sv",
    "rtl/toe_retx.sv",
    "rtl/toe_seq_compare.sv",
    "rtl/toe_slice.sv",
    "rtl/toe_sram_256x32.sv",
    "rtl/toe_sram_256x64.sv",
    "rtl/toe_walk_engine.sv",
    "rtl/toe_write_port.sv"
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
    "sync": false
  },
  "bench": {
    "top": "toe_slice_tb",
    "files": [
      "model/toe_model.sv",
      "tb/toe_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=reset",
      "+test=regs",
      "+test=data",
      "+test=alloc",
      "+test=desc",
      "+test=ack",
      "+test=race",
      "+test=model",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/toe_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_retire_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Modular VLSI Implementation Architecture for Communication Subsystems"
    ]
  }
}
