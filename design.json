{
    "top": "emporia_wvd",
    "files": [
        "rtl/sync_cell.sv",
        "rtl/reset_sync.sv",
        "rtl/reset_crossing.sv",
        "rtl/clock_gate.sv",
        "rtl/sram_512x32.sv",
        "rtl/async_fifo.sv",
        "rtl/stream_front_end.sv",
        "rtl/band_decoder.sv",
        "rtl/band_buffer_control.sv",
        "rtl/dequantizer.sv",
        "rtl/lifting_step.sv",
        "rtl/transform_prepass.sv",
        "rtl/transform_level1.sv",
        "rtl/line_buffer_control.sv",
        "rtl/temporal_haar.sv",
        "rtl/section_sequencer.sv",
        "rtl/output_packer.sv",
        "rtl/register_file.sv",
        "rtl/emporia_wvd.sv"
    ],
    "inc": [],
    "clocks": [
        {
            "port": "clk_core",
            "period_ns": 12.345,
            "target_ns": 12.345
        },
        {
            "port": "clk_mem",
            "period_ns": 10.0,
            "target_ns": 10.0
        },
        {
            "port": "pclk",
            "period_ns": 25.0,
            "target_ns": 25.0
        }
    ],
    "reset": {
        "port": "rst_core_n",
        "active": "low",
        "sync": false
    },
    "more_resets": [
        {
            "port": "rst_mem_n",
            "active": "low",
            "sync": false
        },
        {
            "port": "presetn",
            "active": "low",
            "sync": false
        }
    ],
    "bench": {
        "top": "emporia_wvd_tb",
        "files": [
            "tb/emporia_wvd_tb_pkg.sv",
            "tb/emporia_wvd_tb.sv"
        ],
        "inc": [],
        "data": [
            "tests/cases"
        ],
        "timescale": "1ns/1ps",
        "plusargs": [
            "+test=workload",
            "+test=formats +seed=1",
            "+test=backpressure +seed=1",
            "+test=backpressure +seed=2",
            "+test=throttle +seed=3",
            "+test=sections +seed=4",
            "+test=damage,stream_close +seed=5",
            "+test=reset_core,reset_event",
            "+test=reset_mem",
            "+test=reset_phases +seed=6",
            "+test=reset_apb,reset_pair_start,reset_writes,reset_next_pair",
            "+test=registers,error_clear"
        ],
        "seconds": 20
    },
    "spec": "doc/specification.rst",
    "model": "model/wvd/decoder.py",
    "macros": [
        "sky130_sram_2kbyte_1rw1r_32x512_8"
    ],
    "platform": "sky130hd",
    "flow": {
        "config": "flow/settings.tcl",
        "sdc": [
            "constraints/emporia_wvd.sdc"
        ]
    },
    "goal": {
        "figure": "bench_section_cycles",
        "claimed": null
    },
    "lineage": {
        "kind": "own",
        "documents": []
    }
}
