{
  "top": "fep_engine",
  "files": [
    "rtl/fep_pkg.sv",
    "rtl/fep_bank.sv",
    "rtl/fep_clock_gate.sv",
    "rtl/fep_coulomb_scale.sv",
    "rtl/fep_ctrl.sv",
    "rtl/fep_dec_out.sv",
    "rtl/fep_dispatch.sv",
    "rtl/fep_drain.sv",
    "rtl/fep_engine.sv",
    "rtl/fep_fp_add.sv",
    "rtl/fep_fp_from_binary32.sv",
    "rtl/fep_fp_from_fixed.sv",
    "rtl/fep_fp_mul.sv",
    "rtl/fep_fp_sub.sv",
    "rtl/fep_fp_to_fixed.sv",
    "rtl/fep_frames.sv",
    "rtl/fep_leading_zeros.sv",
    "rtl/fep_lfsr.sv",
    "rtl/fep_link_rx.sv",
    "rtl/fep_metropolis.sv",
    "rtl/fep_mul_array.sv",
    "rtl/fep_newton_step.sv",
    "rtl/fep_pair_power.sv",
    "rtl/fep_prefix_adder.sv",
    "rtl/fep_queue.sv",
    "rtl/fep_ram_256x64.sv",
    "rtl/fep_ram_64x256.sv",
    "rtl/fep_recip.sv",
    "rtl/fep_recip_seed.sv",
    "rtl/fep_reduce.sv",
    "rtl/fep_regfile_64x64.sv",
    "rtl/fep_regport.sv",
    "rtl/fep_stream_out.sv",
    "rtl/fep_sweep.sv",
    "rtl/fep_sync.sv",
    "rtl/fep_tile.sv",
    "rtl/fep_tile_input.sv",
    "rtl/fep_tile_result.sv",
    "rtl/fep_tile_sweep.sv",
    "rtl/fep_tile_tables.sv",
    "rtl/fep_window_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fep_engine_tb",
    "files": [
      "tb/fep_model.sv",
      "tb/fep_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=boundary",
      "+test=credits",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=tables",
      "+test=resets +start=together +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=resets +start=reg_first +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=resets +start=core_first +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=handshake +reset=all",
      "+test=drain"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/fep_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fep_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fep_engine/config.mk",
    "sdc": [
      "constraints/fep_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
