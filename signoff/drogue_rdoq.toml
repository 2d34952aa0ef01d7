# ------------------------------------------------------------------
# drogue_rdoq.toml : sign-off configuration of release 1.2
# ------------------------------------------------------------------

include = ["signoff/drogue_rdoq.limits.toml", "signoff/drogue_rdoq.shared.toml", "signoff/drogue_rdoq.common.toml"]
design  = "design.json"

[files]
synth = "build/synth/drogue_rdoq.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"
