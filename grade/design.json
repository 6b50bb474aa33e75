{
  "top": "psyllid_acq",
  "files": [
    "build/100mhz/rtl/psyllid_pkg.sv",
    "build/100mhz/rtl/adder_tree.sv",
    "build/100mhz/rtl/boundary_latch.sv",
    "build/100mhz/rtl/butterfly.sv",
    "build/100mhz/rtl/candidate_list.sv",
    "build/100mhz/rtl/candidate_reader.sv",
    "build/100mhz/rtl/clock_buffer.sv",
    "build/100mhz/rtl/clock_gate.sv",
    "build/100mhz/rtl/clock_mux.sv",
    "build/100mhz/rtl/clock_reset_unit.sv",
    "build/100mhz/rtl/code_generator.sv",
    "build/100mhz/rtl/complex_multiplier.sv",
    "build/100mhz/rtl/fold_control.sv",
    "build/100mhz/rtl/fold_unit.sv",
    "build/100mhz/rtl/lane.sv",
    "build/100mhz/rtl/memory_interface.sv",
    "build/100mhz/rtl/metric.sv",
    "build/100mhz/rtl/packet_parser.sv",
    "build/100mhz/rtl/port_unit.sv",
    "build/100mhz/rtl/psyllid_acq.sv",
    "build/100mhz/rtl/register_file.sv",
    "build/100mhz/rtl/report_formatter.sv",
    "build/100mhz/rtl/search_unit.sv",
    "build/100mhz/rtl/sequencer.sv",
    "build/100mhz/rtl/sine_table.sv",
    "build/100mhz/rtl/snapshot_interface.sv",
    "build/100mhz/rtl/sram_macro.sv",
    "build/100mhz/rtl/synchronizer.sv",
    "build/100mhz/rtl/twiddle_rom.sv",
    "build/100mhz/rtl/xform_address.sv",
    "build/100mhz/rtl/xform_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "build/100mhz/tb/psyllid_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/100mhz/tests/cases"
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
  "model": "build/100mhz/model/psyllid_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/psyllid_acq_100mhz.func.sdc",
      "constraints/psyllid_acq_100mhz.shift.sdc"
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
