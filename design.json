{
  "top": "sorrel_bpe",
  "files": [
    "rtl/bpe_pkg.sv",
    "rtl/bpe_sync.sv",
    "rtl/bpe_clock_gate.sv",
    "rtl/bpe_reset_sync.sv",
    "rtl/bpe_sram.sv",
    "rtl/bpe_stream_pipe.sv",
    "rtl/bpe_csa_tree.sv",
    "rtl/bpe_beam_select.sv",
    "rtl/bpe_gold.sv",
    "rtl/bpe_ctrl.sv",
    "rtl/bpe_lane.sv",
    "rtl/bpe_store.sv",
    "rtl/bpe_power.sv",
    "rtl/bpe_accum.sv",
    "rtl/bpe_slot_end.sv",
    "rtl/bpe_rank.sv",
    "rtl/bpe_core.sv",
    "rtl/bpe_merge.sv",
    "rtl/bpe_cfg_cdc.sv",
    "rtl/bpe_ahb.sv",
    "rtl/sorrel_bpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sorrel_bpe_tb",
    "files": ["tb/bpe_tb_pkg.sv", "tb/sorrel_bpe_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=head", "+test=west", "+test=errors", "+test=ahb", "+test=resets",
                 "+test=band", "+test=config", "+test=counters"]
  },
  "spec": "doc/spec.rst",
  "model": "model/bpe_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": 50000
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.211, NR; Physical channels and modulation"
    ]
  }
}
