{
  "top": "jamesonite",
  "files": [
    "rtl/jamesonite_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/metal_revision.sv",
    "rtl/skid_buffer.sv",
    "rtl/challenge_receiver.sv",
    "rtl/proof_sender.sv",
    "rtl/ring_node.sv",
    "rtl/register_file.sv",
    "rtl/m31_adder.sv",
    "rtl/qm31_adder.sv",
    "rtl/m31_csa_tree.sv",
    "rtl/mul_lane.sv",
    "rtl/mul_preadd.sv",
    "rtl/mul_packer.sv",
    "rtl/mul_recombine.sv",
    "rtl/mul_array.sv",
    "rtl/sram_256x128.sv",
    "rtl/leg_interface.sv",
    "rtl/tuple_ingest.sv",
    "rtl/layer_builder.sv",
    "rtl/sumcheck_datapath.sv",
    "rtl/sumcheck.sv",
    "rtl/sequencer.sv",
    "rtl/jamesonite.sv"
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
      "tb/jamesonite_tb_pkg.sv",
      "tb/link_checker.sv",
      "tb/ring_master.sv",
      "tb/tuple_source.sv",
      "tb/transcript_model.sv",
      "tb/jamesonite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stress +seed=2 +node=9 +ring_phase_ns=3.21",
      "+test=back_to_back +seed=3",
      "+test=core_reset +seed=4 +node=0",
      "+test=ring_reset +seed=5 +ring_phase_ns=0.77",
      "+test=reset_crossing +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=lambda_errors +seed=7",
      "+test=ingest_errors +seed=8 +node=15",
      "+test=stale +seed=9",
      "+test=protocol_errors +seed=10",
      "+test=registers +seed=11 +node=10 +ring_phase_ns=4.43",
      "+test=early_answers +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gkr.py",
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
