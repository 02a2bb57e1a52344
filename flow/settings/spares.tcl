# ============================================================================
# spares.tcl : spare cell types, cluster grid and reach
# ============================================================================

# One of each type in every cluster. The updated kit keeps all of them:
# no delay gate and no drive-1 buffer.
set spare_types {
    sg13g2_inv_2    sg13g2_inv_4    sg13g2_buf_2    sg13g2_buf_4
    sg13g2_nand2_1  sg13g2_nor2_1   sg13g2_and2_1   sg13g2_or2_1
    sg13g2_xor2_1   sg13g2_xnor2_1  sg13g2_a21oi_1  sg13g2_o21ai_1
    sg13g2_mux2_1   sg13g2_nand3_1  sg13g2_nor3_1
}

# Inputs held low, at most eight to a tie cell (the library's fanout limit)
set spare_tie_master       sg13g2_tielo
set spare_tie_fanout       8

# Clusters on a hexagonal grid whose covering radius is the reach, so that
# a logic cell is within the reach of a cluster's centre. Where a grid
# point falls on a keep-out, the cluster moves to the nearest free row
# position within half the reach, and further clusters go in where a point
# of the rows, on a raster, is still out of reach.
set spare_reach            100.0
set spare_raster           15.0

# Legalisation moves a cluster's cells by a few microns, so the check on
# the final layout allows 5 um beyond the grid's reach
set spare_reach_limit      105.0

# Pin access along the core's edges, and the legaliser's usual move
set spare_edge_keepout     25.0
set spare_legal_margin     10.0

# Group beside the register read data and error flops, which the
# revision patches reach first
set spare_register_flops   {u_regs.reg_rdata* u_regs.reg_error*}
set spare_register_extra   {sg13g2_or2_1 sg13g2_or2_1 sg13g2_and2_1 sg13g2_nor2_1}
