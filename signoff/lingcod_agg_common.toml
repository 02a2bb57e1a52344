# ============================================================================
# lingcod_agg_common.toml : modes, scan, crossings and decks of both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan, added in the layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from ring_clk to clk registers"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request_toggle", "u_bridge.acknowledge_toggle"]
reason = "request and acknowledge toggles of the register bridge, each through two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.hold_write", "u_bridge.hold_addr", "u_bridge.hold_wdata"]
reason = "the ring half holds the access from the cycle in which the request toggles until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.reply_rdata", "u_bridge.reply_error"]
reason = "the core half holds the answer from before the acknowledge toggles until the next request"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through two-stage synchronizers in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the pins drive the registers"
