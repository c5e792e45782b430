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
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=$workload"
mode     = "func"

[decks]
extra_rules = false
