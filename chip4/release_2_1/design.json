{
  "top": "afc_chip",
  "files": [
    "chip4/rtl/sync2.sv",
    "chip4/rtl/reset_sync.sv",
    "chip4/rtl/clock_gate.sv",
    "chip4/rtl/clock_mux.sv",
    "chip4/rtl/tie_cell.sv",
    "chip4/rtl/pad_in.sv",
    "chip4/rtl/pad_out.sv",
    "chip4/rtl/pad_supply.sv",
    "chip4/rtl/sram_coef.sv",
    "chip4/rtl/sram_history.sv",
    "chip4/rtl/sram_delay.sv",
    "chip4/rtl/pipelined_multiplier.sv",
    "chip4/rtl/sine_rom.sv",
    "chip4/rtl/tdm_if.sv",
    "chip4/rtl/spi_if.sv",
    "chip4/rtl/csr.sv",
    "chip4/rtl/sequencer.sv",
    "chip4/rtl/history.sv",
    "chip4/release_2_1/rtl/step_unit.sv",
    "chip4/rtl/lane.sv",
    "chip4/release_2_1/rtl/notch_bank.sv",
    "chip4/release_2_1/rtl/shifter.sv",
    "chip4/release_2_1/rtl/howl_detect.sv",
    "chip4/release_2_1/rtl/afc_core.sv",
    "chip4/rtl/afc_chip.sv"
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
      "chip4/tb/afc_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "chip4/tests/cases"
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
  "model": "chip4/model/afc_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "chip4/release_2_1/flow/config.mk",
    "sdc": [
      "constraints/afc_chip_func.sdc"
    ]
  },
  "goal": null,
  "lineage": null
}
