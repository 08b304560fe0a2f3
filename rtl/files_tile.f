rtl/clock_gate.sv
rtl/tile_segment.sv
rtl/tile_ffe.sv
rtl/tile_bmu.sv
rtl/tile_acs.sv
rtl/tile_survivor.sv
rtl/tile_checker.sv
rtl/mlse_tile.sv
