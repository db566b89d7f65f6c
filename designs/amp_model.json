{
  "top": "amp_model",
  "files": [
    "rtl/common/mimetite_pkg.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/ram_1p_256x32.sv",
    "rtl/common/ring_request.sv",
    "rtl/common/ring_bus_bridge.sv",
    "rtl/common/ring_node.sv",
    "rtl/amp_model/amp_alignment_line.sv",
    "rtl/amp_model/amp_basis_generator.sv",
    "rtl/amp_model/amp_drive_scaling.sv",
    "rtl/amp_model/amp_lms_updater.sv",
    "rtl/amp_model/amp_mac_array.sv",
    "rtl/amp_model/amp_output_stage.sv",
    "rtl/amp_model/amp_reference_buffer.sv",
    "rtl/amp_model/amp_register_block.sv",
    "rtl/amp_model/amp_run_counter.sv",
    "rtl/amp_model/amp_slot_scheduler.sv",
    "rtl/amp_model/amp_tap_line.sv",
    "rtl/amp_model/amp_model.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "amp_model_tb",
    "files": ["model/mimetite_model_pkg.sv", "tb/amp_model_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=basic +seed=2",
      "+test=lms +seed=3",
      "+test=align +seed=4",
      "+test=align_reset +seed=5",
      "+test=collision +seed=6",
      "+test=collision +seed=7",
      "+test=status +seed=8",
      "+test=gaps +seed=9",
      "+test=ref_parity +seed=10",
      "+test=reset +seed=11",
      "+test=ring_reset +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mimetite_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/amp_model/config.mk", "sdc": ["constraints/amp_model/func.sdc", "constraints/amp_model/shift.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
