# ============================================================================
# dqm_eco1.toml : bench, coverage and mutants of functional ECO 1
# ============================================================================

include  = "signoff/dqm.limits.toml"
design   = "build/eco1/design.json"
patience = 4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan added by the flow
# ----------------------------------------------------------------------------
# The mutants set aside a change that shows only while a held input is high.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the chains are added by the flow after synthesis, and scan_out is tied low in the RTL"
