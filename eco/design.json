{
  "top": "busselton_vbs",
  "files": [
    "build/eco/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gpu_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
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
    "top": "busselton_vbs_tb",
    "files": [
      "build/eco/src/tb/busselton_vbs_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=conflicts +cases=build/eco/src/tests/cases",
      "+test=back_to_back +cases=build/eco/src/tests/cases",
      "+test=one_bank +cases=build/eco/src/tests/cases",
      "+test=table +cases=build/eco/src/tests/cases",
      "+test=ready_random +cases=build/eco/src/tests/cases",
      "+test=coarse +cases=build/eco/src/tests/cases",
      "+test=reset +cases=build/eco/src/tests/cases",
      "+test=tile_length +cases=build/eco/src/tests/cases",
      "+test=window +cases=build/eco/src/tests/cases",
      "+test=random +seed=1 +cases=build/eco/src/tests/cases",
      "+test=random +seed=2 +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/vbs_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
