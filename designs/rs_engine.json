{
  "top": "rs_engine",
  "files": [
    "rtl/rs_apb_regs.v",
    "rtl/rs_cdc_bank.v",
    "rtl/rs_cdc_event.v",
    "rtl/rs_cdc_flush.v",
    "rtl/rs_cdc_pulse.v",
    "rtl/rs_clock_gate.v",
    "rtl/rs_coef_broadcast.v",
    "rtl/rs_coef_buffer.v",
    "rtl/rs_desc_fifo.v",
    "rtl/rs_egress.v",
    "rtl/rs_engine.v",
    "rtl/rs_gf16_inv.v",
    "rtl/rs_gf16_mul.v",
    "rtl/rs_gf8_mul.v",
    "rtl/rs_gf8_square.v",
    "rtl/rs_host_port.v",
    "rtl/rs_ingress.v",
    "rtl/rs_matrix_bank.v",
    "rtl/rs_mbist.v",
    "rtl/rs_reset_sync.v",
    "rtl/rs_sequencer.v",
    "rtl/rs_slice.v",
    "rtl/rs_slice_location.v",
    "rtl/rs_solver.v",
    "rtl/rs_sram_128x64.v",
    "rtl/rs_sram_64x256.v",
    "rtl/rs_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rs_engine_tb",
    "files": [
      "tb/rs_tb_pkg.sv",
      "tb/rs_tb_env.sv",
      "tb/rs_engine_tb.sv",
      "sim/fakeram7_128x64.sv",
      "sim/fakeram7_64x256.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=encode +seed=1",
      "+test=decode +seed=2",
      "+test=workload +seed=3",
      "+test=backpressure +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_apb +seed=6",
      "+test=reset_both +seed=7",
      "+test=mbist +seed=8",
      "+test=mbist +seed=9 +sram_fault=u_bank2.u_macro +sram_fault_bit=77 +sram_coupling0=u_bank0.u_macro:40:20:5:rise1 +sram_coupling1=u_bank1.u_macro:20:40:200:fall1 +sram_coupling2=u_bank3.u_macro:9:51:130:rise1",
      "+test=mbist +seed=10 +sram_fault=u_solver.u_bank5.u_sram.u_macro +sram_fault_bit=33 +sram_coupling0=u_solver.u_bank0.u_sram.u_macro:100:30:13:rise1 +sram_coupling1=u_solver.u_bank3.u_sram.u_macro:30:100:50:fall1 +sram_coupling2=u_solver.u_bank6.u_sram.u_macro:12:77:7:rise1",
      "+test=errors +seed=11",
      "+test=window +seed=12"
    ],
    "defines": [
      "RS_TB_SRAM_TRACE"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rs_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "rs_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rs_engine_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
