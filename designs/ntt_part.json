{
  "top": "ntt_part",
  "files": [
    "rtl/ntt_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/rf_64x64.sv",
    "rtl/booth_recoder.sv",
    "rtl/csa_tree.sv",
    "rtl/gl_fold.sv",
    "rtl/gl_reduce.sv",
    "rtl/gl_mul.sv",
    "rtl/r8_stage.sv",
    "rtl/pow8_shift.sv",
    "rtl/part_ingress.sv",
    "rtl/tile_store.sv",
    "rtl/stage_one.sv",
    "rtl/mid_transpose.sv",
    "rtl/stage_two.sv",
    "rtl/twiddle_store.sv",
    "rtl/out_transpose.sv",
    "rtl/write_back.sv",
    "rtl/part_egress.sv",
    "rtl/part_ctrl.sv",
    "rtl/mbist.sv",
    "rtl/ntt_part.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.714, "target_ns": 0.714}
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ntt_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/spine_pkg.sv",
      "rtl/clock_mux.sv",
      "rtl/reset_sync.sv",
      "rtl/sync_2ff.sv",
      "rtl/clock_reset.sv",
      "rtl/apb_regs.sv",
      "rtl/column_walker.sv",
      "rtl/seq.sv",
      "rtl/link_rx.sv",
      "rtl/link_tx.sv",
      "rtl/twiddle_gen.sv",
      "rtl/ntt_top.sv",
      "tb/ntt_tb_pkg.sv",
      "tb/apb_driver.sv",
      "tb/link_source.sv",
      "tb/link_sink.sv",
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
  "spec": "doc/interface.rst",
  "model": "model/ntt_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ntt_part/setup.mk",
    "sdc": [
      "constraints/ntt_part.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
