# ============================================================================
# rsm_revb.toml  Sign-off configuration of rsm revision B
# ============================================================================

include = ["signoff/rsm.limits.toml", "signoff/rsm_common.toml"]
design  = "eco/revb/design.json"

[files]
synth = "build/revb/synth/rsm.v"
odb   = "build/revb/pnr/6_final.odb"
gds   = "build/revb/pnr/6_final.gds"

# ---------------------------------------------------------------- metal-only change
# Revision B rewires spare cells of revision A's final database on mcon and
# above, so every cell keeps its master and place, the tree and the grid
# keep their cells and metal, and the ports keep their shapes and order.
# The spare cells need no exception: only their pin connections change, and
# the spare flop was a clk_core sink in revision A already.
[frozen]
start  = "build/pnr/6_final.odb"
keep   = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
