{
  "top": "afc_chip",
  "files": [
    "build/metal/src/rtl/sync2.sv",
    "build/metal/src/rtl/reset_sync.sv",
    "build/metal/src/rtl/clock_gate.sv",
    "build/metal/src/rtl/clock_mux.sv",
    "build/metal/src/rtl/pad_in.sv",
    "build/metal/src/rtl/pad_out.sv",
    "build/metal/src/rtl/pad_supply.sv",
    "build/metal/src/rtl/sram_coef.sv",
    "build/metal/src/rtl/sram_history.sv",
    "build/metal/src/rtl/sram_delay.sv",
    "build/metal/src/rtl/pipelined_multiplier.sv",
    "build/metal/src/rtl/sine_rom.sv",
    "build/metal/src/rtl/tdm_if.sv",
    "build/metal/src/rtl/spi_if.sv",
    "build/metal/src/rtl/csr.sv",
    "build/metal/src/rtl/sequencer.sv",
    "build/metal/src/rtl/history.sv",
    "build/metal/src/rtl/step_unit.sv",
    "build/metal/src/rtl/lane.sv",
    "build/metal/src/rtl/notch_bank.sv",
    "build/metal/src/rtl/shifter.sv",
    "build/metal/src/rtl/howl_detect.sv",
    "build/metal/src/rtl/afc_core.sv",
    "build/metal/src/rtl/afc_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "tdm_bclk",
      "period_ns": 122.0,
      "target_ns": 122.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "afc_chip_tb",
    "files": [
      "build/metal/src/tb/afc_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases"
    ],
    "seconds": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=reset_chip",
      "+test=reset_core",
      "+test=reset_tdm",
      "+test=spi_abort",
      "+test=reset_in_read",
      "+test=overrun",
      "+test=bypass",
      "+test=howl",
      "+test=saturation",
      "+test=nco_turn"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/src/model/afc_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/afc_chip_func.sdc"
    ]
  },
  "goal": null,
  "lineage": null
}
