{
  "top": "ide_tx",
  "files": [
    "rtl/ide_clock_gate.sv",
    "rtl/ide_counter_alloc.sv",
    "rtl/ide_csr_front.sv",
    "rtl/ide_csr_regs.sv",
    "rtl/ide_egress.sv",
    "rtl/ide_fifo.sv",
    "rtl/ide_finalize.sv",
    "rtl/ide_framer.sv",
    "rtl/ide_gf_mult.sv",
    "rtl/ide_ghash.sv",
    "rtl/ide_hold_line.sv",
    "rtl/ide_ing_skid.sv",
    "rtl/ide_mask_port.sv",
    "rtl/ide_ram_counter.sv",
    "rtl/ide_ram_ctrlog.sv",
    "rtl/ide_ram_state.sv",
    "rtl/ide_ram_taglog.sv",
    "rtl/ide_rekey_port.sv",
    "rtl/ide_replay_log.sv",
    "rtl/ide_reset_sync.sv",
    "rtl/ide_retry_ctrl.sv",
    "rtl/ide_sync.sv",
    "rtl/ide_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_csr",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ide_tx_tb",
    "files": [
      "tb/ide_tx_ref_pkg.sv",
      "tb/ide_tx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/aggregate_vectors.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=single_stream",
      "+test=gaps",
      "+test=replay",
      "+test=rekey",
      "+test=masks",
      "+test=resets",
      "+test=registers",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ide_tx_ref.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ide_tx.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_64_beats",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
