{
  "top": "peel_cfo",
  "files": [
    "build/eco/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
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
      "build/eco/src/tb/peel_tb_ring_master.sv",
      "build/eco/src/tb/peel_tb_stream_source.sv",
      "build/eco/src/tb/peel_tb_peak_source.sv",
      "build/eco/src/tb/peel_tb_result_sink.sv",
      "build/eco/src/tb/peel_cfo_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tones +seed=2",
      "+test=start_rules,zero_capture +seed=3",
      "+test=few_peaks,saturation +seed=4",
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
  "model": "build/eco/src/model/peel_cfo_model.py",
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
