{
  "top": "tical",
  "files": [
    "build/eco1/src/rtl/tical.sv",
    "build/eco1/src/rtl/tical_capture.sv",
    "build/eco1/src/rtl/tical_clock_gate.sv",
    "build/eco1/src/rtl/tical_copies.sv",
    "build/eco1/src/rtl/tical_cos_table.sv",
    "build/eco1/src/rtl/tical_fft.sv",
    "build/eco1/src/rtl/tical_fft_bf.sv",
    "build/eco1/src/rtl/tical_fft_booth.sv",
    "build/eco1/src/rtl/tical_fft_booth_rows.sv",
    "build/eco1/src/rtl/tical_fft_csa.sv",
    "build/eco1/src/rtl/tical_fft_delay.sv",
    "build/eco1/src/rtl/tical_fft_fold.sv",
    "build/eco1/src/rtl/tical_fft_input.sv",
    "build/eco1/src/rtl/tical_fft_lifo.sv",
    "build/eco1/src/rtl/tical_fft_ram_delay.sv",
    "build/eco1/src/rtl/tical_fft_sat.sv",
    "build/eco1/src/rtl/tical_fft_split.sv",
    "build/eco1/src/rtl/tical_fft_twiddle.sv",
    "build/eco1/src/rtl/tical_packet.sv",
    "build/eco1/src/rtl/tical_ram_acc.sv",
    "build/eco1/src/rtl/tical_ram_capture.sv",
    "build/eco1/src/rtl/tical_ram_delay.sv",
    "build/eco1/src/rtl/tical_ram_spectrum.sv",
    "build/eco1/src/rtl/tical_regress.sv",
    "build/eco1/src/rtl/tical_regress_booth.sv",
    "build/eco1/src/rtl/tical_reset_sync.sv",
    "build/eco1/src/rtl/tical_specbuf.sv",
    "build/eco1/src/rtl/tical_sync.sv",
    "build/eco1/src/rtl/tical_xspec.sv",
    "build/eco1/src/rtl/tical_xspec_booth.sv",
    "build/eco1/src/rtl/tical_xspec_product.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fab_clk",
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
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tical_tb",
    "files": [
      "build/eco1/src/tb/tical_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=tones +cases=build/eco1/src/tests/cases",
      "+test=singular +cases=build/eco1/src/tests/cases",
      "+test=noise +cases=build/eco1/src/tests/cases",
      "+test=long +cases=build/eco1/src/tests/cases",
      "+test=saturation +cases=build/eco1/src/tests/cases",
      "+test=config +cases=build/eco1/src/tests/cases",
      "+test=window +cases=build/eco1/src/tests/cases",
      "+test=core_reset +cases=build/eco1/src/tests/cases",
      "+test=fab_reset +cases=build/eco1/src/tests/cases",
      "+test=both_reset +cases=build/eco1/src/tests/cases",
      "+test=reset_fit +cases=build/eco1/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/tical_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tical_func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
