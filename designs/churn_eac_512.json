{
  "top": "churn_eac_512",
  "files": [
    "rtl/eac_pkg.sv",
    "rtl/churn_eac.sv",
    "rtl/churn_eac_512.sv",
    "rtl/eac_clock_gate.sv",
    "rtl/eac_compare.sv",
    "rtl/eac_csr.sv",
    "rtl/eac_egress.sv",
    "rtl/eac_hash.sv",
    "rtl/eac_host.sv",
    "rtl/eac_id_queue.sv",
    "rtl/eac_ingress.sv",
    "rtl/eac_park.sv",
    "rtl/eac_pending.sv",
    "rtl/eac_plru.sv",
    "rtl/eac_reset_sync.sv",
    "rtl/eac_resolve.sv",
    "rtl/eac_sram_256x32.sv",
    "rtl/eac_sram_256x34.sv",
    "rtl/eac_sram_256x64.sv",
    "rtl/eac_sync.sv",
    "rtl/eac_way.sv",
    "rtl/eac_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "churn_eac_tb",
    "files": [
      "tb/eac_ref_pkg.sv",
      "tb/eac_register_checks.sv",
      "tb/churn_eac_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=overflow +then=parity_plants+slot_reuse +plant=9000:g_high.u_way2.u_tag_ram:90:0d211e2e5,9000:u_eac.u_way1.u_tag_ram:140:0d3e51de5,9000:u_eac.u_way2.u_tag_ram:140:0d3e51de5,9000:g_high.u_way0.u_tag_ram:222:0d7b1ce55,9000:g_high.u_way3.u_tag_ram:222:0d7b1ce55",
      "+test=backpressure +then=capacity",
      "+test=fills +then=way_lines +plant=17000:g_high.u_way0.u_tag_ram:201:151badcab,17000:u_eac.u_way0.u_tag_ram:37:0d2c0ffee,17000:u_eac.u_way0.u_data_ram:37:001512340a0b0c0d,19000:u_eac.u_way0.u_tag_ram:201:151badcab,19000:g_high.u_way0.u_tag_ram:37:0d2c0ffee,19000:g_high.u_way0.u_data_ram:37:001512340a0b0c0d",
      "+test=races +then=parity_log+join_release+continued_list",
      "+test=flush +then=way_flush",
      "+test=core_reset +then=bank_hazards+bank_parity",
      "+test=reg_reset +then=parity_resets+release_pace+own_key_release+own_key_fill_behind+release_pace_after_joins",
      "+test=both_resets +verilator+rand+reset+2 +then=entries+join_stream+used_fill_duplicate",
      "+test=registers +then=ways+stale_copy_mapping",
      "+test=random +seed=11 +then=way_random+miss_stream+release_yield_gaps",
      "+test=random +seed=12 +then=parity_window"
    ],
    "defines": {
      "EAC_TB_SETS": "512"
    }
  },
  "spec": "doc/plan.rst",
  "model": "tb/eac_ref_pkg.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
