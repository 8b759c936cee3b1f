{
  "top": "lugano_cal",
  "files": [
    "build/eco/src/rtl/accumulator.sv",
    "build/eco/src/rtl/accumulator_slice.sv",
    "build/eco/src/rtl/channelizer.sv",
    "build/eco/src/rtl/channelizer_butterfly.sv",
    "build/eco/src/rtl/channelizer_compressor_tree.sv",
    "build/eco/src/rtl/channelizer_delay.sv",
    "build/eco/src/rtl/channelizer_eighth_turn.sv",
    "build/eco/src/rtl/channelizer_twiddle.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/complex_multiplier.sv",
    "build/eco/src/rtl/link_rx.sv",
    "build/eco/src/rtl/link_tx.sv",
    "build/eco/src/rtl/pilot_generator.sv",
    "build/eco/src/rtl/reciprocal.sv",
    "build/eco/src/rtl/regfile_64x64.sv",
    "build/eco/src/rtl/register_port.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sequencer.sv",
    "build/eco/src/rtl/solver.sv",
    "build/eco/src/rtl/solver_booth_encoder.sv",
    "build/eco/src/rtl/solver_carry_save.sv",
    "build/eco/src/rtl/solver_leading_one.sv",
    "build/eco/src/rtl/solver_magnitude.sv",
    "build/eco/src/rtl/solver_quotient.sv",
    "build/eco/src/rtl/sram_2048x39.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/tap_port.sv",
    "build/eco/src/rtl/lugano_cal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lugano_cal_tb",
    "files": [
      "build/eco/src/tb/front_end_die.sv",
      "build/eco/src/tb/register_host.sv",
      "build/eco/src/tb/tap_host.sv",
      "build/eco/src/tb/lugano_cal_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases/",
      "+test=resets +cases=build/eco/src/tests/cases/",
      "+test=gaps +cases=build/eco/src/tests/cases/",
      "+test=frame +cases=build/eco/src/tests/cases/",
      "+test=weak +cases=build/eco/src/tests/cases/",
      "+test=overflow +cases=build/eco/src/tests/cases/",
      "+test=shadow +cases=build/eco/src/tests/cases/",
      "+test=taps +cases=build/eco/src/tests/cases/",
      "+test=slip +cases=build/eco/src/tests/cases/",
      "+test=abort +cases=build/eco/src/tests/cases/",
      "+test=mask +cases=build/eco/src/tests/cases/",
      "+test=mask_shadow +cases=build/eco/src/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/solver.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "build/eco/src/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "update_cycles_bound",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
