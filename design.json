{
  "top": "tical",
  "files": [
    "rtl/tical.sv",
    "rtl/tical_capture.sv",
    "rtl/tical_clock_gate.sv",
    "rtl/tical_copies.sv",
    "rtl/tical_cos_table.sv",
    "rtl/tical_fft.sv",
    "rtl/tical_fft_bf.sv",
    "rtl/tical_fft_booth.sv",
    "rtl/tical_fft_booth_rows.sv",
    "rtl/tical_fft_csa.sv",
    "rtl/tical_fft_delay.sv",
    "rtl/tical_fft_fold.sv",
    "rtl/tical_fft_input.sv",
    "rtl/tical_fft_lifo.sv",
    "rtl/tical_fft_ram_delay.sv",
    "rtl/tical_fft_sat.sv",
    "rtl/tical_fft_split.sv",
    "rtl/tical_fft_twiddle.sv",
    "rtl/tical_packet.sv",
    "rtl/tical_ram_acc.sv",
    "rtl/tical_ram_capture.sv",
    "rtl/tical_ram_delay.sv",
    "rtl/tical_ram_spectrum.sv",
    "rtl/tical_regress.sv",
    "rtl/tical_regress_booth.sv",
    "rtl/tical_reset_sync.sv",
    "rtl/tical_specbuf.sv",
    "rtl/tical_sync.sv",
    "rtl/tical_xspec.sv",
    "rtl/tical_xspec_booth.sv",
    "rtl/tical_xspec_product.sv"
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
      "tb/tical_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tones",
      "+test=singular",
      "+test=noise",
      "+test=long",
      "+test=saturation",
      "+test=config",
      "+test=window",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=both_reset",
      "+test=spacing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tical_model.py",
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
