{
  "top": "mimetite",
  "files": [
    "rtl/common/mimetite_pkg.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/scan_lockup.sv",
    "rtl/common/ram_1p_256x32.sv",
    "rtl/common/ram_1p_256x64.sv",
    "rtl/common/ram_2p_256x32.sv",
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
    "rtl/amp_model/amp_model.sv",
    "rtl/mimetite/carrier_ingest.sv",
    "rtl/mimetite/carrier_lane.sv",
    "rtl/mimetite/fading_multiplier.sv",
    "rtl/mimetite/fading_table.sv",
    "rtl/mimetite/mimetite_registers.sv",
    "rtl/mimetite/partition_hub.sv",
    "rtl/mimetite/port_combiner.sv",
    "rtl/mimetite/port_outputs.sv",
    "rtl/mimetite/reference_inputs.sv",
    "rtl/mimetite/ring_tail.sv",
    "rtl/mimetite/mimetite.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mimetite_tb",
    "files": ["model/mimetite_model_pkg.sv", "tb/mimetite_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=ring_status",
      "+test=ring_framing",
      "+test=reset_traffic",
      "+test=delay_fill,clip_flag",
      "+test=fading_reload",
      "+test=reset_minimum +seed=1",
      "+test=reset_minimum +seed=2",
      "+test=reset_sweep_clk",
      "+test=reset_sweep_ring",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mimetite_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "amp_model"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/mimetite/config.mk", "sdc": ["constraints/mimetite/func.sdc", "constraints/mimetite/shift.sdc"]},
  "goal": {"figure": "port_rate_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
