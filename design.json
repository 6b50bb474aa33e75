{
  "top": "psyllid_acq",
  "files": [
    "rtl/psyllid_pkg.sv",
    "rtl/adder_tree.sv",
    "rtl/boundary_latch.sv",
    "rtl/butterfly.sv",
    "rtl/candidate_list.sv",
    "rtl/candidate_reader.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset_unit.sv",
    "rtl/code_generator.sv",
    "rtl/complex_multiplier.sv",
    "rtl/fold_control.sv",
    "rtl/fold_unit.sv",
    "rtl/lane.sv",
    "rtl/memory_interface.sv",
    "rtl/metric.sv",
    "rtl/packet_parser.sv",
    "rtl/port_unit.sv",
    "rtl/psyllid_acq.sv",
    "rtl/register_file.sv",
    "rtl/report_formatter.sv",
    "rtl/search_unit.sv",
    "rtl/sequencer.sv",
    "rtl/sine_table.sv",
    "rtl/snapshot_interface.sv",
    "rtl/sram_macro.sv",
    "rtl/synchronizer.sv",
    "rtl/twiddle_rom.sv",
    "rtl/xform_address.sv",
    "rtl/xform_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_io_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psyllid_acq_tb",
    "files": [
      "tb/psyllid_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 16,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=satellites",
      "+test=abort",
      "+test=reset_io",
      "+test=reset_core",
      "+test=reset_both",
      "+test=divsync",
      "+test=backpressure",
      "+test=malformed",
      "+test=registers",
      "+test=grid",
      "+test=reset_min"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/psyllid_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/psyllid_acq.func.sdc",
      "constraints/psyllid_acq.shift.sdc"
    ]
  },
  "goal": {
    "figure": "satellite_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
