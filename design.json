{"top": "edelweiss",
 "files": ["rtl/clock_gate.sv", "rtl/reset_sync.sv", "rtl/sync_2ff.sv", "rtl/sync_2ff_noreset.sv",
           "rtl/sram_1p_512x32.sv", "rtl/sram_1p_256x32.sv", "rtl/sram_2p_512x32.sv",
           "rtl/sram_1p_1024x32.sv", "rtl/sram_2p_1024x32.sv",
           "rtl/apb_registers.sv", "rtl/weight_table.sv", "rtl/resolver.sv", "rtl/row_order.sv",
           "rtl/input_stream.sv", "rtl/level_sequencer.sv", "rtl/row_fetch.sv", "rtl/output_stream.sv",
           "rtl/edelweiss.sv"],
 "inc": [],
 "clocks": [{"port": "clk", "period_ns": 8.4175, "target_ns": 8.4175},
            {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}],
 "reset": {"port": "rst_n", "active": "low", "sync": false},
 "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
 "bench": {"top": "edelweiss_tb", "files": ["tb/edelweiss_tb_pkg.sv", "tb/edelweiss_tb.sv"], "inc": [],
           "data": ["tests/cases"], "seconds": 40, "timescale": "1ns/1ps",
           "plusargs": ["+test=workload", "+test=stalls +seed=1", "+test=stalls +seed=2", "+test=resets +seed=3",
                        "+test=apb +seed=4", "+test=fields +seed=5", "+test=geometry +seed=6", "+test=review",
                        "+test=abort_recovery +seed=7", "+test=min +seed=8", "+test=min +seed=9",
                        "+test=limits +seed=12"]},
 "spec": "doc/plan.rst", "model": "model/edelweiss_model.py",
 "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
 "platform": "ihp-sg13g2",
 "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/edelweiss_func.sdc"]},
 "goal": null,
 "lineage": {"kind": "own", "documents": []}}
