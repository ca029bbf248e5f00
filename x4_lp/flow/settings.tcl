# Layout settings of the low-power revision of the four-engine derivative, read after the block's and the
# derivative's. The outline, the constraints and the signal pins are the derivative's; each SRAM's clock passes
# through a clock gate of its own.

set build build/csi_engine_x4_lp

# Clock gates in front of the SRAMs. The tree script sizes each from these, strongest last, to the registers' arrival:
# the wrapper's ICGx1 reaches a 25 fF SRAM clock pin about 190 ps late with a 370 ps slew at the slow corner.
set sram_gate_cells {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}

# Power grid. M5 straps are doubled over these spans of x and M6 straps over these spans of y, in um; none yet.
set dense_m5_spans {}
set dense_m6_spans {}
