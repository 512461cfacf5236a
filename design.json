{
  "top": "cgp_top",
  "files": [
    "rtl/common/cgp_hash_pkg.sv",
    "rtl/common/cgp_clock_gate.sv",
    "rtl/common/cgp_lookup_ram.sv",
    "rtl/common/cgp_march_engine.sv",
    "rtl/common/cgp_record_ram.sv",
    "rtl/common/cgp_reset_sync.sv",
    "rtl/common/cgp_stack_ram.sv",
    "rtl/common/cgp_sync.sv",
    "rtl/quadrant/cgp_event_input.sv",
    "rtl/quadrant/cgp_quadrant.sv",
    "rtl/quadrant/cgp_record_function_update.sv",
    "rtl/quadrant/cgp_record_site_update.sv",
    "rtl/quadrant/cgp_record_unit.sv",
    "rtl/quadrant/cgp_stack_unit.sv",
    "rtl/top/cgp_axil_bridge.sv",
    "rtl/top/cgp_control.sv",
    "rtl/top/cgp_control_counter.sv",
    "rtl/top/cgp_link_egress.sv",
    "rtl/top/cgp_link_ingress.sv",
    "rtl/top/cgp_lookup.sv",
    "rtl/top/cgp_lookup_arbiter.sv",
    "rtl/top/cgp_tap.sv",
    "rtl/top/cgp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "aclk",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cgp_tb",
    "inc": [
      "tb"
    ],
    "data": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=stacks",
      "+test=tables",
      "+test=freeze",
      "+test=interlock +then=axi_turns",
      "+test=resets +then=bist_tap_reset",
      "+test=resets_random +verilator+rand+reset+2",
      "+test=bist_axi",
      "+test=bist_tap +then=bist_tap_parked",
      "+test=bist_fault +stuck_stack=u_quadrant0.u_stack_unit.g_bank_1_,u_quadrant1.u_stack_unit.g_bank_3_,u_quadrant2.u_stack_unit.g_bank_5_,u_quadrant3.u_stack_unit.g_bank_7_ +stuck_record=u_quadrant0.u_record_unit.g_function_group_0_.g_bank_2_,u_quadrant1.u_record_unit.g_function_group_3_.g_bank_0_,u_quadrant2.u_record_unit.g_site_bank_1_,u_quadrant3.u_record_unit.g_site_bank_3_ +stuck_lookup=u_lookup.g_bank_3_,u_lookup.g_bank_6_ +stuck_bit=37 +stuck_value=0",
      "+test=pipeline"
    ],
    "files": [
      "tb/cgp_tb_pkg.sv",
      "tb/cgp_tb.sv",
      "tb/cgp_tb_axi.sv",
      "tb/cgp_tb_tap.sv",
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeregfile_128x64.sv"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cgp_model.py",
  "macros": [
    "cgp_quadrant",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cgp_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
