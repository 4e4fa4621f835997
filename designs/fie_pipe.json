{
  "top": "fie_pipe",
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
    "rtl/pipe/fie_weight_gen.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "fie_tb",
    "files": [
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
      "rtl/top/starling_fie.sv",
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
    "instance": "dut.u_pipe0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=core_reset +seed=2",
      "+test=fabric_reset +seed=3",
      "+test=commit +seed=4",
      "+test=bins +seed=5",
      "+test=malformed +seed=6",
      "+test=backpressure +seed=7",
      "+test=ahb +seed=8"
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
    "config": "flow/fie_pipe/config.mk",
    "sdc": [
      "constraints/fie_pipe.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
