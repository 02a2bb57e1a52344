# ============================================================================
# floorplan.tcl : outline, macro rows, tracks and pins
# ============================================================================

set design_top             lingcod_agg

# Utilization counts standard cells, with flops at their scan size, and
# macros. Repair in placement adds about 5% to the synthesized cell area.
set target_utilization     0.52
set repair_growth          0.05
set aspect_ratio           5.0

# Core width and height in um, frozen at RTL freeze from the area of the
# placed design at 52% utilization and 5:1
set frozen_core            {4697.76 937.44}
set site_name              CoreSite

# Die to core: whole horizontal tracks (0.42) and rows below and above,
# whole vertical tracks (0.48) left and right
set core_space_y           7.56
set core_space_x           7.68

# Routing tracks of the signal layers, on the cells' own grid
set signal_layer_min       Metal1
set signal_layer_max       Metal5
set track_pitch_x          0.48
set track_pitch_y          0.42

# Macros by master, and their rows west to east by the wrapper's instance
# name, where "gap" stands for the interface gap. The north row faces its
# pin edge south and the south row north.
set macro_masters          {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set north_row              {rx_bank0 tx_desc gap rx_desc rx_bank1}
set south_row              {tx_bank0 tx_bank1 gap tx_bank2 tx_bank3}
set macro_halo             20.0
set macro_spacing          40.0
set least_gap              300.0

# Pins by edge
set pin_layer_north_south  Metal2
set pin_layer_west_east    Metal3
set pins_north_centre      {clk rst_n}
set pins_north             {s_axis_* m_axis_*}
set pins_south_west        {bb0_*}
set pins_south_east        {bb1_*}
set pins_west              {ring_clk ring_rst_n ring_in_* scan_en test_mode scan_in*}
set pins_east              {ring_out_* scan_out*}
set centre_pin_span        20.0

# Half the space between the two channels' pins at the middle of the south gap
set channel_split          2.0
