# ============================================================================
# repair.tcl : setup and hold repair after the clock tree
# ============================================================================

# Corners repaired together: slow for setup and hold, fast for hold
set repair_corners         {slow fast}

# Tie cells and their output pins. Loads of a buffered constant are tied
# again in groups of up to this many within squares of this span (um).
set tie_cells              {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set tie_group_size         8
set tie_group_span         40.0

# Ports held by case analysis in every mode. Their nets are constants to
# the timer, which no repair touches, so they are released while the
# limits are repaired.
set case_ports             {scan_en test_mode}

# Slew and load keep a fifth of each limit in hand, for the sign-off
# extraction's higher resistance and capacitance at the slow corner
set slew_margin            20
set cap_margin             20

# Setup is repaired to 0.35 ns, so that the base keeps the 0.3 ns that the
# specification asks for at the slow corner once routed. Hold keeps 0.1 ns
# in hand, which the SRAM inputs needed on this kit.
set setup_margin           0.35
set hold_margin            0.1
set routed_hold_margin     0.05

# Hold buffers are named by this prefix, and only these masters may serve.
# Drive 1 and the delay gates stay barred, so hold is repaired with
# buffers of drive 2 and up.
set hold_buffer_prefix     hold
set hold_buffer_masters    {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set hold_area_limit_pct    8.0
