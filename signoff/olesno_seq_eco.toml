# ===========================================================================
# olesno_seq_eco.toml : top level of release 1.4, ECO 1 on release 1.3
# ===========================================================================

include = "signoff/olesno_seq.common.toml"
name    = "olesno_seq-eco"
design  = "build/eco/designs/olesno_seq.json"

# The change's netlist is proved against the patched RTL and its synthesis.
[files]
synth = "build/eco/olesno_seq/synth/olesno_seq.v"
def   = "build/eco/olesno_seq/final/olesno_seq.def"
gds   = "build/eco/olesno_seq/final/olesno_seq.gds"

# The kit's extra rules take over an hour on one core at this size, and a
# release over 10,000 cells leaves them out too.
[decks]
extra_rules = false

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------

# A change in metal and vias alone: every cell stays where release 1.3 put
# it, spares and fill included, and the layers above the signal routing
# stay as drawn. The change reroutes its nets on Metal2 to Metal5, so those
# layers and their vias are not held.
[frozen]
start  = "build/olesno_seq/final/olesno_seq.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
reason = "ECO 1 is made in metal and vias alone on release 1.3's final top"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# ---------------------------------------------------------------------------
# Benches
# ---------------------------------------------------------------------------

# The design's bench is the patched testbench with its twelve runs, the
# most that one bench may hold, so the change's own run stands here.
[[extra_bench]]
top      = "olesno_seq_tb"
files    = ["build/eco/src/model/seq_model_pkg.sv", "build/eco/src/tb/olesno_seq_tb.sv"]
plusargs = ["+test=halt_token"]

[[extra_bench]]
top      = "olesno_seq_extra_tb"
files    = ["build/eco/src/tests/olesno_seq_extra_tb.sv"]
plusargs = ["+test=timing_sets", "+test=halt_start", "+test=link_reset", "+test=lost_carry",
            "+test=fetch_order"]
