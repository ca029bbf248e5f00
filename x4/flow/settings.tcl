# Layout settings of the four-engine derivative, read after the block's

set top csi_engine_x4
set build build/$top

# Floorplan. The outline is derived from the netlist at the block's utilization and aspect ratio until it is frozen.
set die_size {}

# Engine rows, as shares of the core height: each codebook pair is centred on its row
set engine_row_north 0.72
set engine_row_south 0.28
set north_sram_offset 12.0

