# ------------------------------------------------------------------
# settings.mk : energy change of release L2 1.0
# ------------------------------------------------------------------

# unit whose spare groups are used first
ECO_UNIT         := search

# top routing layers tried in turn, fewest layers first
ECO_TOP_LAYERS   := M2 M3 M4 M5 M6 M7

# prefix of the nets that the change adds
ECO_NET_PREFIX   := eco_energy_

# routed DEF and netlist of release L2 1.0 (run 24)
ECO_START_SHA256 := l2/release_1_0.sha256

# routed DEF and netlist of release L2 1.1
ECO_RELEASE_SHA256 := $(ECO_SOURCE)/release.sha256

# The search gate's patch is written by hand, so that the reset keeps its
# path into the gate (l2/energy/patch.v).
ECO_HAND_PATCH   := $(ECO_SOURCE)

# Flip-flops with this much setup slack at SS, at their input and their
# output, and this much hold slack at their input, take the RVT cell of
# the same footprint (flow/eco_finish.tcl), in ps. Those next to the
# ports and within the reset window of the longest reset path keep theirs.
ECO_FLOP_SLACK   := 60
ECO_FLOP_HOLD    := 20
ECO_RESET_WINDOW := 40
