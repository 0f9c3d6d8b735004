{
  "top": "afc_chip",
  "files": [
    "rtl/sync2.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_supply.sv",
    "rtl/sram_coef.sv",
    "rtl/sram_history.sv",
    "rtl/sram_delay.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/sine_rom.sv",
    "rtl/tdm_if.sv",
    "rtl/spi_if.sv",
    "rtl/csr.sv",
    "rtl/sequencer.sv",
    "rtl/history.sv",
    "rtl/step_unit.sv",
    "rtl/lane.sv",
    "rtl/notch_bank.sv",
    "rtl/shifter.sv",
    "rtl/howl_detect.sv",
    "rtl/afc_core.sv",
    "rtl/afc_chip.sv"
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
      "tb/afc_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=reset_chip +then=hold_edge",
      "+test=reset_core",
      "+test=reset_tdm",
      "+test=spi_abort +then=reset_in_read",
      "+test=overrun",
      "+test=bypass",
      "+test=howl",
      "+test=saturation",
      "+test=nco_turn",
      "+test=howl_tone"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/afc_model.py",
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
