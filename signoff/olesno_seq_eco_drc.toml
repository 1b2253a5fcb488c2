# ===========================================================================
# olesno_seq_eco_drc.toml : changed top with the kit's extra DRC rules
# ===========================================================================

# Run on its own, with --only drc and an output folder of its own, since
# the extra rules take about an hour on four cores at this size.
include = "signoff/olesno_seq.common.toml"
name    = "olesno_seq-eco-drc"
design  = "build/eco/designs/olesno_seq.json"

[files]
synth = "build/eco/olesno_seq/synth/olesno_seq.v"
def   = "build/eco/olesno_seq/final/olesno_seq.def"
gds   = "build/eco/olesno_seq/final/olesno_seq.gds"

[decks]
extra_rules = true
