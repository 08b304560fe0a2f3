rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/tile_segment.sv
rtl/tile_ffe.sv
rtl/tile_bmu.sv
rtl/tile_acs.sv
rtl/tile_survivor.sv
rtl/tile_checker.sv
rtl/mlse_tile.sv
rtl/top_regs.sv
rtl/top_lms.sv
rtl/top_seed.sv
rtl/top_count.sv
rtl/top_event.sv
rtl/top_fanout.sv
rtl/mlse_top.sv
