{
  "top": "pfc_port",
  "files": [
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/rx_ingress.sv",
    "rtl/cell_writer.sv",
    "rtl/buffer_banks.sv",
    "rtl/link_manager.sv",
    "rtl/admission.sv",
    "rtl/pause_gen.sv",
    "rtl/dequeue.sv",
    "rtl/port_regs.sv",
    "rtl/pfc_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sulmona_pfc_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/clock_gate.sv",
      "rtl/clock_reset.sv",
      "rtl/axi_lite_slave.sv",
      "rtl/reg_bridge.sv",
      "rtl/reg_pipe.sv",
      "rtl/top_regs.sv",
      "rtl/credit_table.sv",
      "rtl/drr_scheduler.sv",
      "rtl/quanta_timebase.sv",
      "rtl/irq_rollup.sv",
      "rtl/fabric_slice.sv",
      "rtl/sulmona_pfc.sv",
      "tb/sulmona_pfc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=pause",
      "+test=admission",
      "+test=watchdog",
      "+test=scheduler",
      "+test=stalls",
      "+test=parity",
      "+test=resets",
      "+test=bridge",
      "+test=registers",
      "+test=random",
      "+test=ctrl_phase,gapless,free_cells,headroom,credit_write +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pfc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pfc_port/config.mk",
    "sdc": [
      "constraints/pfc_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
