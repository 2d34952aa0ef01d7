# ------------------------------------------------------------------
# settings.mk : clear-error change on release 1.2
# ------------------------------------------------------------------

# unit whose spare groups are used first
ECO_UNIT         := decoder

# top routing layers tried in turn, fewest layers first
ECO_TOP_LAYERS   := M2 M3 M4 M5 M6 M7

# prefix of the nets that the change adds
ECO_NET_PREFIX   := eco_clear_error_

# routed DEF and netlist of release 1.2 (run 20)
ECO_START_SHA256 := $(ECO_SOURCE)/start.sha256

# routed DEF and netlist of release 1.3 (run 22)
ECO_RELEASE_SHA256 := $(ECO_SOURCE)/release.sha256
