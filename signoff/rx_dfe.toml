# ----------------------------------------------------------------------
# rx_dfe.toml: sign-off configuration of rx_dfe
# ----------------------------------------------------------------------

include = "signoff/rx_dfe.limits.toml"
design  = "design.json"

[files]
synth = "build/rx_dfe/synth/rx_dfe.v"
def   = "build/rx_dfe/final/rx_dfe.def"
gds   = "build/rx_dfe/final/rx_dfe.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# The constraints read the mode from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["flow/constraints/rx_dfe.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/rx_dfe.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/constraints/rx_dfe.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.u_test_register.request", "u_bist.u_controller.busy", "u_bist.u_controller.done"]
reason = "the BIST handshake's request, busy and done levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bist.u_test_register.mask"]
reason = "the mask is written with the request and captured in clk on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from   = ["*.fail"]
reason = "the collars' sticky fail bits are captured in tck when the synchronized done rises, after the last read"

# test_mode routes both resets straight to every register, so the test
# modes get their own entry
[[crossing]]
scheme = "reset"
from   = ["rst_n", "trst_n"]
modes  = ["func", "bist"]
reason = "asserted asynchronously and released through the two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "trst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers and the tester holds both resets high while the chains shift"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*", "scan_tck_in", "scan_tck_out"]
stage  = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"
