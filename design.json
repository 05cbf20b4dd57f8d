{
  "top": "peel_cfo",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "peel_cfo_tb",
    "files": [
      "tb/peel_tb_ring_master.sv",
      "tb/peel_tb_stream_source.sv",
      "tb/peel_tb_peak_source.sv",
      "tb/peel_tb_result_sink.sv",
      "tb/peel_cfo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tones +seed=2",
      "+test=zero_capture +seed=3",
      "+test=few_peaks +seed=4",
      "+test=overflow +seed=5",
      "+test=backpressure +seed=6",
      "+test=core_reset +seed=7",
      "+test=ring_reset +seed=8",
      "+test=both_resets +seed=9 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=ring_traffic +seed=10",
      "+test=idle_regression +seed=11",
      "+test=stream +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/peel_cfo_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_candidate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "VHDL - CORDIC Verfahren (slides: Iterationsformeln, Vektormodus, Verallgemeinerte Iterationsformeln)",
      "Diseño de un motor de rotación gráfico 3D basado en el algoritmo CORDIC (section 2, Introducción teórica)"
    ]
  }
}
