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
      "rtl/mps_top.sv",
      "rtl/sram_256x128.sv",
      "rtl/sram_256x64.sv",
      "rtl/top_candidate_reader.sv",
      "rtl/top_code_gen.sv",
      "rtl/top_config.sv",
      "rtl/top_fingers.sv",
      "rtl/top_job_control.sv",
      "rtl/top_lfsr_pair.sv",
      "rtl/top_path_list.sv",
      "rtl/top_path_table.sv",
      "rtl/top_peak_sort.sv",
      "rtl/top_ready_port.sv",
      "rtl/top_replay.sv",
      "rtl/top_reports.sv",
      "rtl/top_reset.sv",
      "rtl/top_sample_buffer.sv",
      "rtl/top_sample_input.sv",
      "tb/mps_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=parity",
      "+test=paths",
      "+test=idle_end",
      "+test=reset",
      "+test=window",
      "+test=profile",
      "+test=short_jobs",
      "+test=frame",
      "+test=pending",
      "+test=errors",
      "+test=random +rpt_random=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/searcher.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mps_part/config.mk",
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
