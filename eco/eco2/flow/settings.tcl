# Layout settings of ECO 2, read after the base's

set eco_base $build
set build build/csi_engine_x4_lp_eco2

# New wiring only on these layers, so that M1 and M6 to M9 keep their masks
set eco_bottom_layer M2
set eco_top_layer M5
set eco_route_iterations 64

# Joints of the base's stubs and of the changed nets' base VIA12s with the router's wires, which the wiring check
# counts apart
set wiring_joints [list $build/spare_stubs.txt $build/eco/pin_vias.txt]
