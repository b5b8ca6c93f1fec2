# ============================================================================
# rsm.toml  Sign-off configuration of the rsm block
# ============================================================================

include = ["signoff/rsm.limits.toml", "signoff/rsm_common.toml"]
design  = "design.json"

[files]
synth = "build/synth/rsm.v"
odb   = "build/pnr/6_final.odb"
gds   = "build/pnr/6_final.gds"

# ---------------------------------------------------------------- faults
# A one-line fault of the release parser: with the landed limit left
# undriven, every frame found beyond a turn's read limit marks its station
# stalled, and an aging visit may then drop a window whose next frame has
# landed in full. The aging case of tb/rsm_tb_unread_landed.svh catches it.
[[fault]]
patch = "tests/faults/landed_limit.patch"
fails = "bench:run/test=aging"
