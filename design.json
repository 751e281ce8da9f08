{
  "top": "borax_adm",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/adc_frontend.sv",
    "rtl/nco.sv",
    "rtl/mixer.sv",
    "rtl/integrate_dump.sv",
    "rtl/demod_bank.sv",
    "rtl/ts_timebase.sv",
    "rtl/window_ctrl.sv",
    "rtl/cordic.sv",
    "rtl/phasor_norm.sv",
    "rtl/xtalk_cancel.sv",
    "rtl/cyclic_correct.sv",
    "rtl/unwrap.sv",
    "rtl/record_build.sv",
    "rtl/postproc.sv",
    "rtl/table_ram.sv",
    "rtl/capture_ram.sv",
    "rtl/capture_ctrl.sv",
    "rtl/status_regs.sv",
    "rtl/irq_ctrl.sv",
    "rtl/result_port.sv",
    "rtl/axil_slave.sv",
    "rtl/host_regs.sv",
    "rtl/borax_adm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "adc_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "cfg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "ts_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "adc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ts_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_borax_adm",
    "files": [
      "tb/tb_borax_adm.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=windows +then=modes",
      "+test=leak +then=rerun",
      "+test=carry +then=dcloop",
      "+test=swing +then=order",
      "+test=align",
      "+test=gates",
      "+test=resets",
      "+test=axi",
      "+test=fifo",
      "+test=freerun",
      "+test=freerun_model"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/borax_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_record_cycles_per_tone",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
