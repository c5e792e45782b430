# ============================================================================
# twfd.toml  Sign-off configuration of the twfd block
# ============================================================================

include  = "signoff/twfd.limits.toml"
design   = "design.json"
patience = 4

# The power run takes the virus workload; -D workload=workload gives the
# sustained one for the power ratio.
[vars]
workload = "virus"

[files]
synth = "build/twfd/synth/twfd.v"
def   = "build/twfd/final/twfd.def"
gds   = "build/twfd/final/twfd.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/twfd.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/twfd.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/twfd.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_link.u_rx_fifo.read_gray", "u_link.u_rx_fifo.write_gray", "u_link.u_tx_fifo.read_gray", "u_link.u_tx_fifo.write_gray"]
reason = "Gray-coded link FIFO pointers, one bit changing per cycle, through two-flop synchronisers"

[[crossing]]
scheme = "qualified"
from   = ["u_link.u_rx_fifo.storage", "u_link.u_tx_fifo.storage"]
reason = "link FIFO words, read only once the synchronised write pointer shows them"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_link_n"]
modes  = ["shift"]
reason = "in test mode the reset pins drive the reset trees directly, so that scan controls them"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_link_n"]
modes  = ["func", "bist"]
reason = "reset pins, asserted asynchronously and released through a synchroniser in each domain"

[[crossing]]
scheme = "reset"
from   = ["u_link.u_bridge.stage[1]", "u_link.link_open"]
reason = "core reset bridged into clk_link, and the link half's release, each entering a reset synchroniser of the other domain"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=$workload"
mode     = "func"
from_ns  = "steady_ns"
to_ns    = "steady_end_ns"

[decks]
extra_rules = false
