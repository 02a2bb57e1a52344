# ============================================================================
# clock_tree.tcl : trunk, taps, leaf trees and macro branches
# ============================================================================

# Clock ports
set core_clock_port        clk
set ring_clock_port        ring_clk

# Trunk along the middle of the centre channel. The root sits this far
# inside the clock pin (the ring clock's root likewise) and feeds a binary
# trunk with this many taps, each at the middle of an equal slice of the
# strip. Trunk wires longer than the repeater span get repeaters at equal
# steps, mirrored on both halves.
set trunk_master           sg13g2_buf_16
set trunk_taps             8
set trunk_repeater_span    600.0
set root_depth             30.0

# Leaf trees below the taps and behind the clock gates. The Liberty fanout
# limit of 8 holds for clock nets too. Leaves aim at a slew of 0.16 ns at
# the slow corner, about 100 ps at typical, where sign-off allows 150 ps.
# Drive 16 is barred while the trees are built.
set leaf_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set barred_buffers         {sg13g2_buf_16}
set leaf_max_slew          0.16
set leaf_cluster_size      8
set leaf_cluster_diameter  60.0
set leaf_max_skew          0.15

# A split drives up to eight of a tap's tree buffers, about 190 fF
set leaf_split_master      sg13g2_buf_8
set clock_gate_master      sg13g2_slgcp_1

# A gate with this many registers or fewer drives them itself: at 7 ns/pF,
# four register clock pins and their short wires stay under the leaves'
# slew aim
set gate_direct_sinks      4

# Taps, and the ring clock's root, are padded with buffers in front of them
# until their registers' mean arrivals meet the latest tap's
set pad_master             sg13g2_buf_4
set pad_limit              16

# Macro branches: each SRAM's clock pins get one buffer beside the pin edge,
# fed from the nearest trunk buffer of the level named here (0 is the root)
# and padded until the macro is clocked this far ahead of the registers
set macro_clock_master     sg13g2_buf_8
set macro_clock_level      3
set macro_clock_lead       1.0
set macro_buffer_offset    25.0
