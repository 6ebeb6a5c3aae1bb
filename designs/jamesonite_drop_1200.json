{
  "top": "jamesonite",
  "files": [
    "build/drop/src/rtl/jamesonite_pkg.sv",
    "build/drop/src/rtl/synchronizer.sv",
    "build/drop/src/rtl/reset_synchronizer.sv",
    "build/drop/src/rtl/clock_gate.sv",
    "build/drop/src/rtl/metal_revision.sv",
    "build/drop/src/rtl/skid_buffer.sv",
    "build/drop/src/rtl/challenge_receiver.sv",
    "build/drop/src/rtl/proof_sender.sv",
    "build/drop/src/rtl/ring_node.sv",
    "build/drop/src/rtl/register_file.sv",
    "build/drop/src/rtl/m31_adder.sv",
    "build/drop/src/rtl/qm31_adder.sv",
    "build/drop/src/rtl/m31_csa_tree.sv",
    "build/drop/src/rtl/mul_lane.sv",
    "build/drop/src/rtl/mul_preadd.sv",
    "build/drop/src/rtl/mul_packer.sv",
    "build/drop/src/rtl/mul_recombine.sv",
    "build/drop/src/rtl/mul_array.sv",
    "build/drop/src/rtl/sram_256x128.sv",
    "build/drop/src/rtl/leg_interface.sv",
    "build/drop/src/rtl/tuple_ingest.sv",
    "build/drop/src/rtl/layer_builder.sv",
    "build/drop/src/rtl/sumcheck_datapath.sv",
    "build/drop/src/rtl/sumcheck.sv",
    "build/drop/src/rtl/sequencer.sv",
    "build/drop/src/rtl/jamesonite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "jamesonite_tb",
    "files": [
      "build/drop/src/tb/jamesonite_tb_pkg.sv",
      "build/drop/src/tb/link_checker.sv",
      "build/drop/src/tb/ring_master.sv",
      "build/drop/src/tb/tuple_source.sv",
      "build/drop/src/tb/transcript_model.sv",
      "build/drop/src/tb/jamesonite_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/drop/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/drop/src/tests/cases",
      "+test=stress +seed=2 +node=9 +ring_phase_ns=3.21 +cases=build/drop/src/tests/cases",
      "+test=back_to_back +seed=3 +cases=build/drop/src/tests/cases",
      "+test=core_reset +seed=4 +node=0 +cases=build/drop/src/tests/cases",
      "+test=ring_reset +seed=5 +ring_phase_ns=0.77 +cases=build/drop/src/tests/cases",
      "+test=reset_crossing +seed=6 +verilator+rand+reset+2 +verilator+seed+6 +cases=build/drop/src/tests/cases",
      "+test=lambda_errors +seed=7 +cases=build/drop/src/tests/cases",
      "+test=ingest_errors +seed=8 +node=15 +cases=build/drop/src/tests/cases",
      "+test=stale +seed=9 +cases=build/drop/src/tests/cases",
      "+test=protocol_errors +seed=10 +cases=build/drop/src/tests/cases",
      "+test=registers +seed=11 +node=10 +ring_phase_ns=4.43 +cases=build/drop/src/tests/cases",
      "+test=early_answers +seed=12 +cases=build/drop/src/tests/cases"
    ]
  },
  "spec": "build/drop/src/doc/specification.rst",
  "model": "build/drop/src/model/gkr.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade_1200.mk",
    "sdc": [
      "constraints/func_1200.sdc"
    ]
  },
  "goal": {
    "figure": "segment_cycles_times_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "JAMESONITE_GRADE_1200"
  ]
}
