{
  "top": "fls_switch",
  "files": [
    "rtl/pkg/fls_pkg.sv",
    "rtl/top/fls_cfg_stage.sv",
    "rtl/top/fls_clkgate.sv",
    "rtl/switch/fls_rr_arbiter.sv",
    "rtl/switch/fls_sw_alloc.sv",
    "rtl/switch/fls_sw_crossbar.sv",
    "rtl/switch/fls_sw_mirror.sv",
    "rtl/switch/fls_sw_output.sv",
    "rtl/switch/fls_switch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fls_tb",
    "files": [
      "rtl/pkg/fls_pkg.sv",
      "rtl/port/fls_crc32.sv",
      "rtl/port/fls_link_ctrl.sv",
      "rtl/port/fls_port.sv",
      "rtl/port/fls_replay_buf.sv",
      "rtl/port/fls_rx_buf.sv",
      "rtl/port/fls_rx_check.sv",
      "rtl/port/fls_sram_128x64.sv",
      "rtl/port/fls_sram_64x64.sv",
      "rtl/port/fls_tx_framer.sv",
      "rtl/top/fls_clkmux.sv",
      "rtl/top/fls_clkrst.sv",
      "rtl/top/fls_local.sv",
      "rtl/top/fls_regs.sv",
      "rtl/top/fls_repeater.sv",
      "rtl/top/fls_req_stage.sv",
      "rtl/top/fls_sync.sv",
      "rtl/top/fls_top.sv",
      "tb/fls_tb_pkg.sv",
      "tb/fls_tb_partner.sv",
      "tb/fls_tb_engine.sv",
      "tb/fls_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=crc_errors",
      "+test=drops",
      "+test=nack_load",
      "+test=credit_starve",
      "+test=contention",
      "+test=idle",
      "+test=link_reset",
      "+test=link_stale",
      "+test=partner_down",
      "+test=block_reset"
    ],
    "instance": "dut.u_switch"
  },
  "spec": "doc/spec.rst",
  "model": "model/fls_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fls_switch/config.mk",
    "sdc": [
      "constraints/fls_switch.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Prefetching Scheme for Automatic Repeat-reQuest Fault-Tolerant On-Chip Network"
    ]
  }
}
