{
  "top": "vxu_top4",
  "files": [
    "build/vxu_top4_port/src/rtl/vxu_pkg.sv",
    "build/vxu_top4_port/src/rtl/vxu_residue_pkg.sv",
    "build/vxu_top4_port/src/rtl/vxu_clock_gate.sv",
    "build/vxu_top4_port/src/rtl/vxu_adder.sv",
    "build/vxu_top4_port/src/rtl/vxu_adder_byte.sv",
    "build/vxu_top4_port/src/rtl/vxu_adder_carry.sv",
    "build/vxu_top4_port/src/rtl/vxu_mul_booth_row.sv",
    "build/vxu_top4_port/src/rtl/vxu_mul_csa32.sv",
    "build/vxu_top4_port/src/rtl/vxu_mul_csa42.sv",
    "build/vxu_top4_port/src/rtl/vxu_mul_final_add.sv",
    "build/vxu_top4_port/src/rtl/vxu_mul_operand.sv",
    "build/vxu_top4_port/src/rtl/vxu_mul_piece.sv",
    "build/vxu_top4_port/src/rtl/vxu_mul_regroup.sv",
    "build/vxu_top4_port/src/rtl/vxu_multiplier.sv",
    "build/vxu_top4_port/src/rtl/vxu_residue_check.sv",
    "build/vxu_top4_port/src/rtl/vxu_residue_compare.sv",
    "build/vxu_top4_port/src/rtl/vxu_residue_long_operands.sv",
    "build/vxu_top4_port/src/rtl/vxu_residue_operand.sv",
    "build/vxu_top4_port/src/rtl/vxu_residue_predict.sv",
    "build/vxu_top4_port/src/rtl/vxu_residue_select.sv",
    "build/vxu_top4_port/src/rtl/vxu_sum_across.sv",
    "build/vxu_top4_port/src/rtl/vxu_tile.sv",
    "build/vxu_top4_port/src/rtl/vxu_tile_control.sv",
    "build/vxu_top4_port/src/rtl/vxu_tile_inject.sv",
    "build/vxu_top4_port/src/rtl/vxu_tile_result.sv",
    "build/vxu_top4_port/src/rtl/vxu_top_errors.sv",
    "build/vxu_top4_port/src/rtl/vxu_top_inject_cross.sv",
    "build/vxu_top4_port/src/rtl/vxu_top_issue.sv",
    "build/vxu_top4_port/src/rtl/vxu_top_level_cross.sv",
    "build/vxu_top4_port/src/rtl/vxu_latch.sv",
    "build/vxu_top4_port/src/rtl/vxu_top_regs.sv",
    "build/vxu_top4_port/src/rtl/vxu_top_reset.sv",
    "build/vxu_top4_port/src/rtl/vxu_top_result.sv",
    "build/vxu_top4_port/src/rtl/vxu_top_toggle_cross.sv",
    "build/vxu_top4_port/src/rtl/vxu_top4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 1.36,
      "target_ns": 1.36
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vxu_tb",
    "files": [
      "build/vxu_top4_port/src/model/vxu_model_pkg.sv",
      "build/vxu_top4_port/src/tb/vxu_tb.sv"
    ],
    "inc": [
      "build/vxu_top4_port/src/tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1 +tiles=4",
      "+test=random +seed=2 +tiles=4",
      "+test=schedule +seed=3 +tiles=4",
      "+test=workload +seed=4 +tiles=4",
      "+test=inject +seed=5 +tiles=4",
      "+test=errors +seed=6 +tiles=4",
      "+test=registers +seed=7 +tiles=4",
      "+test=resets +seed=8 +tiles=4",
      "+test=meet +seed=9 +tiles=4",
      "+test=core_reset +seed=10 +tiles=4",
      "+test=axi_reset +seed=11 +tiles=4",
      "+test=both_resets +seed=12 +tiles=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/vxu_top4_port/src/model/vxu_model_pkg.sv",
  "macros": [
    "vxu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vxu_top4_port/config.mk",
    "sdc": [
      "constraints/vxu_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
