# Layout settings of the four-engine derivative, read after the block's

set top csi_engine_x4
set build build/$top

# Floorplan. The outline, width and height in um, was derived from the netlist by the block's rule and frozen with
# the RTL.
set die_size {244.512 203.040}

# Engine rows, as shares of the core height: each codebook pair is centred on its row
set engine_row_north 0.72
set engine_row_south 0.28
set north_sram_offset 12.0

# Centre of the job and state SRAM pair, in um: the last bump row (183.6 um up) at the edge between a VSS bump
# (centred at 75.56 um) and a VDD bump (centred at 97.96 um) of the assumed bump pattern
set scheduler_sram_centre {86.76 183.6}

# The sum SRAMs face each other across channels that hold logic, so the channels keep the 14 um that a tapped row needs
set sum_channel 15.12


# Clock tree. Its branches are balanced with the wire values of the layer that carries the nets above the leaves.
set clock_balance_layer M7

# Power grid. The M7 straps move by half their pitch, so that no strap pair runs beside the clock trunk on the
# centre line of this outline, where the trunk had to jog around one.
set strap_m7 {0.544 0.192 10.8 5.7}
