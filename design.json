{
  "top": "chandalar_rxe",
  "files": [
    "rtl/rxe_cia_adder.v",
    "rtl/rxe_clock_gate.v",
    "rtl/rxe_sram_1rw.v",
    "rtl/rxe_sram_1r1w.v",
    "rtl/rxe_reset.v",
    "rtl/rxe_event.v",
    "rtl/rxe_scoreboard.v",
    "rtl/rxe_signal.v",
    "rtl/rxe_completion.v",
    "rtl/rxe_ingress.v",
    "rtl/rxe_translate.v",
    "rtl/rxe_payload.v",
    "rtl/rxe_write_issue.v",
    "rtl/rxe_datapath.v",
    "rtl/chandalar_rxe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "chandalar_rxe_tb",
    "files": [
      "tb/rxe_ref_model.sv",
      "tb/rxe_stimulus.sv",
      "tb/chandalar_rxe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=completions",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=faults",
      "+test=config",
      "+test=signals",
      "+test=splits",
      "+test=reset",
      "+test=window_reorder"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rxe_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
