# Layout settings of the spare-cell base, read after the revision's

set build build/csi_engine_x4_lp_spare

# Spare-cell clusters. Each holds one cell of each role below, all RVT and none of them xp33, with its own tie cell.
# One counter's saturation (two NOR4 over its QN bits, NAND2 and AND2 into its enable) fits in one cluster.
set spare_roles {
  nor4_0 NOR4xp25 nor4_1 NOR4xp25 nand4 NAND4xp25 nand2 NAND2xp5 nor2 NOR2xp67 and2 AND2x2 or2 OR2x2
  aoi22 AOI22xp5 oai22 OAI22xp5 ao22 AO22x1 xor2 XOR2xp5 xnor2 XNOR2xp5 inv_0 INVx1 inv_1 INVx1
  buf_0 BUFx2 buf_1 BUFx2 hold HB1xp67 flop SDFHx1
}
set spare_tie TIELOx1

# One cluster in each tile of this size whose rows are free over this share of its area, at the free site nearest
# the tile's centre
set spare_tile 20.0
set spare_tile_free 0.5

# Extra clusters over the registers of these modules, one for each this many registers
set spare_dense_modules {scheduler u_csi_sched. pick u_csi_reduce.u_pick. formatter u_rpt_format. ring u_cfg_ring.}
set spare_dense_registers 400

# Clusters are added at the farthest register until every register is this close to one (Manhattan, um). The
# floorplan check allows 25 um.
set spare_reach 20.0

# Stubs on the spare pins (x4_lp_spare/flow/stubs.tcl), in database units: the M2 run beyond the VIA12 (M2's
# minimum area needs 37 nm of 18 nm wire; the via's enclosure gives 28), the end-to-end distance kept on a track (the
# rule is 31), the corner distance kept from a stub on the next track (the rule is 20) and the M2 track pitch
set spare_stub_length 27
set spare_stub_gap 32
set spare_stub_corner 20
set spare_stub_pitch 36

# Joints of those stubs with the router's wires, which the wiring check counts apart
set wiring_joints [list $build/spare_stubs.txt]
