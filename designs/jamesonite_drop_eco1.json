{
  "top": "jamesonite",
  "files": [
    "build/eco1/drop/src/rtl/jamesonite_pkg.sv",
    "build/eco1/drop/src/rtl/synchronizer.sv",
    "build/eco1/drop/src/rtl/reset_synchronizer.sv",
    "build/eco1/drop/src/rtl/clock_gate.sv",
    "build/eco1/drop/src/rtl/metal_revision.sv",
    "build/eco1/drop/src/rtl/skid_buffer.sv",
    "build/eco1/drop/src/rtl/challenge_receiver.sv",
    "build/eco1/drop/src/rtl/proof_sender.sv",
    "build/eco1/drop/src/rtl/ring_node.sv",
    "build/eco1/drop/src/rtl/register_file.sv",
    "build/eco1/drop/src/rtl/m31_adder.sv",
    "build/eco1/drop/src/rtl/qm31_adder.sv",
    "build/eco1/drop/src/rtl/m31_csa_tree.sv",
    "build/eco1/drop/src/rtl/mul_lane.sv",
    "build/eco1/drop/src/rtl/mul_preadd.sv",
    "build/eco1/drop/src/rtl/mul_packer.sv",
    "build/eco1/drop/src/rtl/mul_recombine.sv",
    "build/eco1/drop/src/rtl/mul_array.sv",
    "build/eco1/drop/src/rtl/sram_256x128.sv",
    "build/eco1/drop/src/rtl/leg_interface.sv",
    "build/eco1/drop/src/rtl/tuple_ingest.sv",
    "build/eco1/drop/src/rtl/layer_builder.sv",
    "build/eco1/drop/src/rtl/sumcheck_datapath.sv",
    "build/eco1/drop/src/rtl/sumcheck.sv",
    "build/eco1/drop/src/rtl/sequencer.sv",
    "build/eco1/drop/src/rtl/jamesonite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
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
      "build/eco1/drop/src/tb/jamesonite_tb_pkg.sv",
      "build/eco1/drop/src/tb/link_checker.sv",
      "build/eco1/drop/src/tb/ring_master.sv",
      "build/eco1/drop/src/tb/tuple_source.sv",
      "build/eco1/drop/src/tb/transcript_model.sv",
      "build/eco1/drop/src/tb/jamesonite_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/drop/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco1/drop/src/tests/cases",
      "+test=stress +seed=2 +node=9 +ring_phase_ns=3.21 +cases=build/eco1/drop/src/tests/cases",
      "+test=back_to_back +seed=3 +cases=build/eco1/drop/src/tests/cases",
      "+test=core_reset +seed=4 +node=0 +cases=build/eco1/drop/src/tests/cases",
      "+test=ring_reset,dropped_sweep +seed=5 +ring_phase_ns=0.77 +cases=build/eco1/drop/src/tests/cases",
      "+test=reset_crossing +seed=6 +verilator+rand+reset+2 +verilator+seed+6 +cases=build/eco1/drop/src/tests/cases",
      "+test=lambda_errors +seed=7 +cases=build/eco1/drop/src/tests/cases",
      "+test=ingest_errors +seed=8 +node=15 +cases=build/eco1/drop/src/tests/cases",
      "+test=stale,dropped +seed=9 +cases=build/eco1/drop/src/tests/cases",
      "+test=protocol_errors +seed=10 +cases=build/eco1/drop/src/tests/cases",
      "+test=registers,dropped_sweep +seed=11 +node=10 +ring_phase_ns=4.43 +cases=build/eco1/drop/src/tests/cases",
      "+test=early_answers +seed=12 +cases=build/eco1/drop/src/tests/cases"
    ]
  },
  "spec": "build/eco1/drop/src/doc/specification.rst",
  "model": "build/eco1/drop/src/model/gkr.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "segment_cycles_times_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
