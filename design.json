{
  "top": "ntt_top",
  "files": [
    "rtl/ntt_pkg.sv",
    "rtl/spine_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/booth_recoder.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/column_walker.sv",
    "rtl/csa_tree.sv",
    "rtl/gl_fold.sv",
    "rtl/gl_mul.sv",
    "rtl/gl_reduce.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/mbist.sv",
    "rtl/mid_transpose.sv",
    "rtl/ntt_part.sv",
    "rtl/ntt_top.sv",
    "rtl/out_transpose.sv",
    "rtl/part_ctrl.sv",
    "rtl/part_egress.sv",
    "rtl/part_ingress.sv",
    "rtl/pow8_shift.sv",
    "rtl/r8_stage.sv",
    "rtl/reset_sync.sv",
    "rtl/rf_64x64.sv",
    "rtl/seq.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/stage_one.sv",
    "rtl/stage_two.sv",
    "rtl/sync_2ff.sv",
    "rtl/tile_store.sv",
    "rtl/twiddle_gen.sv",
    "rtl/twiddle_store.sv",
    "rtl/write_back.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "tclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low"
    }
  ],
  "bench": {
    "top": "ntt_tb",
    "files": [
      "tb/ntt_tb_pkg.sv",
      "tb/apb_driver.sv",
      "tb/link_sink.sv",
      "tb/link_source.sv",
      "tb/ntt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=three +seed=2",
      "+test=idle +seed=3",
      "+test=bist +seed=4",
      "+test=stalls +seed=5",
      "+test=single +seed=6",
      "+test=reset_clk +seed=7",
      "+test=reset_apb +seed=8",
      "+test=reset_both +seed=9",
      "+test=small +seed=10",
      "+test=multipass +seed=11",
      "+test=apb +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ntt_model.py",
  "macros": [
    "ntt_part",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ntt_top/setup.mk",
    "sdc": [
      "constraints/ntt_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ntt24_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
