# ============================================================================
# power_grid.tcl : rails, straps and supply pins
# ============================================================================

# Metal1 rails on every row
set rail_width             0.44

# Metal5 straps along the strip, a VDD and VSS pair every ten rows
set strap_layer            Metal5
set strap_width            2.0
set strap_pitch            37.8
set strap_offset           9.45

# TopMetal1 straps across the strip, which are the block's supply pins
set supply_pin_layer       TopMetal1
set supply_pin_width       3.2
set supply_pin_pitch       90.0
set supply_pin_offset      30.0

# Metal5 straps over the SRAMs. A pair every 18 um puts two VDD straps over
# the 38.8 um band where each macro brings VDD! up on Metal4.
set macro_strap_width      2.0
set macro_strap_pitch      18.0
set macro_strap_offset     4.0
