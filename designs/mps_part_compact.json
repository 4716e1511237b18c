{
  "top": "mps_part",
  "files": [
    "rtl/mps_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/mps_part.sv",
    "rtl/part_bank.sv",
    "rtl/part_banks.sv",
    "rtl/part_candidates.sv",
    "rtl/part_collector.sv",
    "rtl/part_control.sv",
    "rtl/part_delay_line.sv",
    "rtl/part_energy.sv",
    "rtl/part_lane.sv",
    "rtl/part_list.sv",
    "rtl/part_readout.sv",
    "rtl/sram_256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mps_top_tb",
    "files": [
      "build/eco1/src/rtl/mps_top.sv",
      "build/eco1/src/rtl/sram_256x128.sv",
      "build/eco1/src/rtl/sram_256x64.sv",
      "build/eco1/src/rtl/top_candidate_reader.sv",
      "build/eco1/src/rtl/top_code_gen.sv",
      "build/eco1/src/rtl/top_config.sv",
      "build/eco1/src/rtl/top_fingers.sv",
      "build/eco1/src/rtl/top_job_control.sv",
      "build/eco1/src/rtl/top_lfsr_pair.sv",
      "build/eco1/src/rtl/top_path_list.sv",
      "build/eco1/src/rtl/top_path_table.sv",
      "build/eco1/src/rtl/top_peak_sort.sv",
      "build/eco1/src/rtl/top_ready_port.sv",
      "build/eco1/src/rtl/top_replay.sv",
      "build/eco1/src/rtl/top_reports.sv",
      "build/eco1/src/rtl/top_reset.sv",
      "build/eco1/src/rtl/top_sample_buffer.sv",
      "build/eco1/src/rtl/top_sample_input.sv",
      "build/eco1/src/tb/mps_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=parity +cases=build/eco1/src/tests/cases",
      "+test=paths +cases=build/eco1/src/tests/cases",
      "+test=idle_end +cases=build/eco1/src/tests/cases",
      "+test=reset +cases=build/eco1/src/tests/cases",
      "+test=window +cases=build/eco1/src/tests/cases",
      "+test=profile +cases=build/eco1/src/tests/cases",
      "+test=short_jobs +cases=build/eco1/src/tests/cases",
      "+test=frame +cases=build/eco1/src/tests/cases",
      "+test=pending +cases=build/eco1/src/tests/cases",
      "+test=errors +cases=build/eco1/src/tests/cases",
      "+test=random +rpt_random=1 +cases=build/eco1/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/model/searcher.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mps_part_compact/config.mk",
    "sdc": [
      "constraints/mps_part.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hypotheses_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
