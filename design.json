{
  "top": "brg",
  "files": [
    "rtl/brg_clock_gate.v",
    "rtl/brg_clock_mux.v",
    "rtl/brg_sync.v",
    "rtl/brg_reset_sync.v",
    "rtl/brg_band_ram.v",
    "rtl/brg_fifo_ram.v",
    "rtl/brg_ingress.v",
    "rtl/brg_pack.v",
    "rtl/brg_crc.v",
    "rtl/brg_sigstore.v",
    "rtl/brg_band_buffer.v",
    "rtl/brg_window.v",
    "rtl/brg_formatter.v",
    "rtl/brg_egress.v",
    "rtl/brg_status.v",
    "rtl/brg.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    },
    {
      "port": "pix_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "dsi_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dsi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brg_tb",
    "files": [
      "tb/brg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=static",
      "+test=windows",
      "+test=widths",
      "+test=config",
      "+test=drop",
      "+test=dsi_reset",
      "+test=resets",
      "+test=reset_random +seed=3",
      "+test=irq",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/brg_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/brg_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Barrel shifter listing, multiplexer architecture (bshift), Young W. Lim, 2013"
    ]
  }
}
