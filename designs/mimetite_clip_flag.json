{
  "top": "mimetite",
  "files": [
    "build/mimetite_clip_flag/src/rtl/common/mimetite_pkg.sv",
    "build/mimetite_clip_flag/src/rtl/common/synchronizer.sv",
    "build/mimetite_clip_flag/src/rtl/common/reset_synchronizer.sv",
    "build/mimetite_clip_flag/src/rtl/common/clock_gate.sv",
    "build/mimetite_clip_flag/src/rtl/common/scan_lockup.sv",
    "build/mimetite_clip_flag/src/rtl/common/ram_1p_256x32.sv",
    "build/mimetite_clip_flag/src/rtl/common/ram_1p_256x64.sv",
    "build/mimetite_clip_flag/src/rtl/common/ram_2p_256x32.sv",
    "build/mimetite_clip_flag/src/rtl/common/ring_request.sv",
    "build/mimetite_clip_flag/src/rtl/common/ring_bus_bridge.sv",
    "build/mimetite_clip_flag/src/rtl/common/ring_node.sv",
    "build/mimetite_clip_flag/src/rtl/amp_model/amp_alignment_line.sv",
    "build/mimetite_clip_flag/src/rtl/amp_model/amp_basis_generator.sv",
    "build/mimetite_clip_flag/src/rtl/amp_model/amp_drive_scaling.sv",
    "build/mimetite_clip_flag/src/rtl/amp_model/amp_lms_updater.sv",
    "build/mimetite_clip_flag/src/rtl/amp_model/amp_mac_array.sv",
    "build/mimetite_clip_flag/src/rtl/amp_model/amp_output_stage.sv",
    "build/mimetite_clip_flag/src/rtl/amp_model/amp_reference_buffer.sv",
    "build/mimetite_clip_flag/src/rtl/amp_model/amp_register_block.sv",
    "build/mimetite_clip_flag/src/rtl/amp_model/amp_run_counter.sv",
    "build/mimetite_clip_flag/src/rtl/amp_model/amp_slot_scheduler.sv",
    "build/mimetite_clip_flag/src/rtl/amp_model/amp_tap_line.sv",
    "build/mimetite_clip_flag/src/rtl/amp_model/amp_model.sv",
    "build/mimetite_clip_flag/src/rtl/mimetite/carrier_ingest.sv",
    "build/mimetite_clip_flag/src/rtl/mimetite/carrier_lane.sv",
    "build/mimetite_clip_flag/src/rtl/mimetite/fading_multiplier.sv",
    "build/mimetite_clip_flag/src/rtl/mimetite/fading_table.sv",
    "build/mimetite_clip_flag/src/rtl/mimetite/mimetite_registers.sv",
    "build/mimetite_clip_flag/src/rtl/mimetite/partition_hub.sv",
    "build/mimetite_clip_flag/src/rtl/mimetite/port_combiner.sv",
    "build/mimetite_clip_flag/src/rtl/mimetite/port_outputs.sv",
    "build/mimetite_clip_flag/src/rtl/mimetite/reference_inputs.sv",
    "build/mimetite_clip_flag/src/rtl/mimetite/ring_tail.sv",
    "build/mimetite_clip_flag/src/rtl/mimetite/mimetite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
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
    "top": "mimetite_tb",
    "files": [
      "build/mimetite_clip_flag/src/model/mimetite_model_pkg.sv",
      "build/mimetite_clip_flag/src/tb/mimetite_tb.sv"
    ],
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
  "model": "build/mimetite_clip_flag/src/model/mimetite_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "amp_model"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mimetite/config.mk",
    "sdc": [
      "constraints/mimetite/func.sdc",
      "constraints/mimetite/shift.sdc"
    ]
  },
  "goal": {
    "figure": "port_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
