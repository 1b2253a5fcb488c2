# ===========================================================================
# olesno_seq.design.toml : top level as both configurations read it
# ===========================================================================

include = "signoff/olesno_seq.common.toml"
design  = "designs/olesno_seq.json"

[files]
synth = "build/olesno_seq/synth/olesno_seq.v"
def   = "build/olesno_seq/final/olesno_seq.def"
gds   = "build/olesno_seq/final/olesno_seq.gds"
