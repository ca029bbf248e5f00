# Layout settings

set top csi_engine
set build build/$top
set platform $::env(FLOW_HOME)/platforms/asap7
set threads $::env(THREADS)
set_thread_count $threads
source $::env(LAYOUT_HOOKS)

# Views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour {R L SL} { string cat $platform/lef/asap7sc7p5t_28_ $flavour _1x_220121a.lef }]
set macro_lefs $::env(MACRO_LEFS)
set slow_libs $::env(SLOW_LIBS)
set fast_libs $::env(FAST_LIBS)
set sdc_func constraints/func.sdc
set sdc_shift constraints/shift.sdc
set site asap7sc7p5t

# Cells that no step may use: flip-flops without a scan twin, latches and the weakest gates
set dont_use {DFFHQx4* DFFLQ* DHLx* DLLx* *xp33*}

# Floorplan. The outline, width and height in um, was frozen with the RTL. The floorplan still records the
# netlist's sizing beside it.
set die_size {235.440 196.560}
set aspect_ratio 1.2
set target_utilization 0.62
set die_margin 2.16
set repair_allowance 0.10
set bank_channel 15.0
set macro_clearance 4.0
# Stacked SRAMs stand one macro step apart, because a pin at an abutting edge is blocked by the neighbour's obstruction
set codebook_gap 2.16
set codebook_channel 10.0
set sum_channel 8.0
set hold_buffers_per_pin 5
set ring_strip 10.8
set row_halo 1.08
set tap_distance 25
set sensor_keepout 4.0
set sensor_centre {0.45 0.55}

# Power grid, straps as {width spacing pitch offset}
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 0.513}

# Run the M7 straps over every other M5 pair, and let the M8 and M9 mesh carry the supply pins
# The mesh is dense because signals stop at M7. At a 21.6 um pitch the static drop was 5.3% on VSS
# between the bumps, and 2.1% at the north SRAMs until their M5 straps were widened.
set strap_m7 {0.544 0.192 10.8 0.3}
set mesh_m8 {2.0 1.2 6.4 3.0}
set mesh_m9 {2.0 1.2 6.4 3.0}
set macro_strap_m5 {0.216 0.096 2.16 0.3}

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M6

# Placement, keeping the delay cells for hold repair after the clock tree
set place_density 0.70
set place_dont_use {HB*}
set port_buffer_cell BUFx4f_ASAP7_75t_R

# Clock tree. The trunk and the upper levels keep to M6 and M7, and the estimates price the leaves on M5.
set clock_layers M6-M7
set clock_trunk_layer M7
set clock_trunk_width 0.16
set clock_wire_layer M5
set clock_root_cell BUFx24_ASAP7_75t_SL
set clock_tap_cell BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_pad_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_max_skew 20
set clock_pad_tolerance 6

# Repair after the tree, in both modes at both corners. Hold keeps 10 ps in hand for the difference between
# the router's parasitics and sign-off's extraction.
set setup_margin 0
set hold_margin 10

# The router's timer prices the core tree's long upper wires about 50 ps slower than sign-off's timer, while both read
# the ring tree alike. Hold repair therefore times core-to-ring paths of shift with this uncertainty, not the SDC's 8 ps.
set ring_hold_uncertainty 70

# Routing, with M7 on top. M1 holds only the cells' own pins, so signals start on M2.
set signal_layers M2-M7
set routing_adjustment 0.25
set route_iterations 64
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
