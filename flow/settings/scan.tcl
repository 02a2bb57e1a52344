# ============================================================================
# scan.tcl : scan chains, ports and cells
# ============================================================================

# Chains and their ports
set scan_chains            8
set scan_enable_port       scan_en
set scan_in_port           scan_in
set scan_out_port          scan_out

# A flop's scan twin has this prefix in place of "sg13g2_"
set scan_master_prefix     sg13g2_s

# Within a band the chain runs through columns of this width, up one and
# down the next
set scan_column_width      40.0

# Lockup latch between the clocks, its reset tied high
set lockup_master          sg13g2_dllrq_1
set tie_high_master        sg13g2_tiehi

# Each chain takes the ring_clk flops first and changes clock once
set early_clock            ring_clk
set late_clock             clk
