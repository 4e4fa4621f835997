{
  "top": "starling_fie",
  "files": [
    "rtl/common/fie_pkg.sv",
    "rtl/common/fie_clock_gate.sv",
    "rtl/common/fie_fifo.sv",
    "rtl/common/fie_reset_sync.sv",
    "rtl/common/fie_sram_256x64.sv",
    "rtl/common/fie_sync.sv",
    "rtl/pipe/fie_force_out.sv",
    "rtl/pipe/fie_lane.sv",
    "rtl/pipe/fie_particle_buf.sv",
    "rtl/pipe/fie_pass_loader.sv",
    "rtl/pipe/fie_pipe.sv",
    "rtl/pipe/fie_plane_ring.sv",
    "rtl/pipe/fie_slots.sv",
    "rtl/pipe/fie_sweep.sv",
    "rtl/pipe/fie_weight_gen.sv",
    "rtl/top/fie_ahb_regs.sv",
    "rtl/top/fie_cdc_pull.sv",
    "rtl/top/fie_cfg_cdc.sv",
    "rtl/top/fie_dispatch.sv",
    "rtl/top/fie_error_counter.sv",
    "rtl/top/fie_force_merge.sv",
    "rtl/top/fie_grid_rx.sv",
    "rtl/top/fie_grid_store.sv",
    "rtl/top/fie_halo_xbar.sv",
    "rtl/top/fie_link_rx.sv",
    "rtl/top/fie_plane_packer.sv",
    "rtl/top/fie_plane_reader.sv",
    "rtl/top/fie_round_robin.sv",
    "rtl/top/starling_fie.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fie_tb",
    "files": [
      "tb/fie_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/meta.hex",
      "tests/cases/configs.hex",
      "tests/cases/grids.hex",
      "tests/cases/bricks.hex",
      "tests/cases/particles.hex",
      "tests/cases/forces.hex"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=core_reset +seed=2",
      "+test=fabric_reset +seed=3",
      "+test=commit +seed=4",
      "+test=bins +seed=5",
      "+test=malformed +seed=6",
      "+test=backpressure +seed=7",
      "+test=ahb +seed=8",
      "+test=test_mode +seed=9",
      "+test=commit_poll +seed=10 +fabric_period_ns=0.8"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fie_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "sim/fakeram_256x64.v"
    },
    {
      "name": "fie_pipe",
      "model": null
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/starling_fie/config.mk",
    "sdc": [
      "constraints/starling_fie.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
