{
  "top": "crq",
  "files": [
    "rtl/crq_sync.sv",
    "rtl/crq_clock_gate.sv",
    "rtl/crq_regfile.sv",
    "rtl/crq_quantizer.sv",
    "rtl/crq_ingress.sv",
    "rtl/crq_state_pipe.sv",
    "rtl/crq_sweep.sv",
    "rtl/crq_init.sv",
    "rtl/crq_ring.sv",
    "rtl/crq_regs.sv",
    "rtl/crq_summary.sv",
    "rtl/crq_scanner.sv",
    "rtl/crq_packer.sv",
    "rtl/crq_cell_out.sv",
    "rtl/crq_spare.sv",
    "rtl/crq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "crq_tb",
    "files": [
      "model/crq_model_pkg.sv",
      "tb/crq_tb_pkg.sv",
      "tb/crq_scoreboard_pkg.sv",
      "tb/crq_update_driver.sv",
      "tb/crq_cell_sink.sv",
      "tb/crq_ring_master.sv",
      "tb/crq_port_monitor.sv",
      "tb/crq_order_checks.sv",
      "tb/crq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hazards +seed=2",
      "+test=stalls +seed=3",
      "+test=ring +seed=4",
      "+test=ring_reset +seed=5",
      "+test=core_reset +seed=6",
      "+test=replay +seed=7",
      "+test=epochs +seed=8",
      "+test=cells +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=probe_delay +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/crq_model_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/crq_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
