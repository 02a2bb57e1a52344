# ============================================================================
# placement.tcl : placement density, routing reserve, barred cells
# ============================================================================

# Target density of the rows left between the macros' halos
set placement_density      0.62

# The ring_clk registers, the ring output register included, stay at the
# west end so that the ring clock stays local there
set ring_region_width      300.0

# Share of each layer's tracks that global routing holds back. Metal2
# crowds first under the cells' pins, so it keeps the most back.
set layer_adjustments      {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Banned from the first synthesis on: delay gates and drive-1 buffers
set dont_use_cells         {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1}
