{
  "top": "sfdec",
  "files": [
    "rtl/sfdec_pkg.sv",
    "rtl/sfdec.sv",
    "rtl/sfdec_bank.sv",
    "rtl/sfdec_clkgate.sv",
    "rtl/sfdec_clkmux.sv",
    "rtl/sfdec_clkrst.sv",
    "rtl/sfdec_fire.sv",
    "rtl/sfdec_gf_mul.sv",
    "rtl/sfdec_handshake_receiver.sv",
    "rtl/sfdec_handshake_sender.sv",
    "rtl/sfdec_hub.sv",
    "rtl/sfdec_hub_arbiter.sv",
    "rtl/sfdec_jobs.sv",
    "rtl/sfdec_lane.sv",
    "rtl/sfdec_lane_chien.sv",
    "rtl/sfdec_lane_inverse.sv",
    "rtl/sfdec_lane_keyeq.sv",
    "rtl/sfdec_lane_port.sv",
    "rtl/sfdec_lane_syndrome.sv",
    "rtl/sfdec_lane_writeback.sv",
    "rtl/sfdec_reader.sv",
    "rtl/sfdec_regs.sv",
    "rtl/sfdec_regs_check.sv",
    "rtl/sfdec_regs_core.sv",
    "rtl/sfdec_regs_ring.sv",
    "rtl/sfdec_revision.sv",
    "rtl/sfdec_ring.sv",
    "rtl/sfdec_rstsync.sv",
    "rtl/sfdec_sched.sv",
    "rtl/sfdec_search.sv",
    "rtl/sfdec_sram.sv",
    "rtl/sfdec_sync.sv",
    "rtl/sfdec_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sfdec_tb",
    "files": [
      "tb/sfdec_tb_pkg.sv",
      "tb/sfdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/mixed.cfg.hex",
      "tests/cases/mixed.in.hex",
      "tests/cases/mixed.out.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +id_revision=50",
      "+test=sizes +seed=2 +id_revision=50",
      "+test=full_load +seed=3 +id_revision=50",
      "+test=conflicts +seed=4 +id_revision=50",
      "+test=padding +seed=5 +id_revision=50",
      "+test=applies +seed=6 +id_revision=50",
      "+test=resets +seed=7 +id_revision=50",
      "+test=reset_sweep +seed=8 +id_revision=50",
      "+test=uncorrectable +seed=9 +id_revision=50",
      "+test=frames +seed=10 +id_revision=50",
      "+test=vectors +seed=11 +id_revision=50",
      "+test=lock_loss +seed=12 +id_revision=50"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sfdec_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_correction_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
