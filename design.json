{
  "top": "umeara_nx",
  "files": [
    "rtl/umeara_clock_gate.sv",
    "rtl/umeara_clock_or2.sv",
    "rtl/umeara_clock_or3.sv",
    "rtl/umeara_sync.sv",
    "rtl/umeara_reset_sync.sv",
    "rtl/umeara_clock_control.sv",
    "rtl/umeara_sequencer.sv",
    "rtl/umeara_apb_loader.sv",
    "rtl/umeara_config_core.sv",
    "rtl/umeara_sram.sv",
    "rtl/umeara_switch16.sv",
    "rtl/umeara_switch_stage.sv",
    "rtl/umeara_replication.sv",
    "rtl/umeara_net_port.sv",
    "rtl/umeara_landing.sv",
    "rtl/umeara_nx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_fast",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "ck_slow",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "umeara_nx_tb",
    "files": [
      "tb/umeara_nx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=gaps +seed=2",
      "+test=random +seed=3",
      "+test=stop_drain +seed=4",
      "+test=rate_restart +seed=5",
      "+test=settings +seed=6",
      "+test=core_reset,held_reset +seed=7,17",
      "+test=apb_reset,reset_read +seed=8,16",
      "+test=rate_switch +seed=9",
      "+test=slow_random +seed=10",
      "+test=power_up,registers,window +seed=15,11,14",
      "+test=capture,scan_schedule +seed=12,13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/umeara_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
