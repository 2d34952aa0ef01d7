# ------------------------------------------------------------------
# tree_plan.tcl : clock tree plan of the derivative's next layout
# ------------------------------------------------------------------

# Release L2 1.1 keeps the tree of L2 1.0, since it is a change on that
# layout. This plan is for the derivative's next full layout, and is
# taken by FLOW_SETTINGS=l2/tree_plan.tcl.
source l2/settings.tcl

# The tree builder keeps about 50 ps of skew in reserve for legalizing
# and routing. Under the four-lane limit of 25 ps that reserve does not
# fit, and the leaf count follows the placement by chance. L2 1.0 got
# 1,386 buffers, and a placement 0.2 um apart got 842. At 60 ps the tree
# came out alike on the two placements tried. With BUFx12 as root buffer
# the builder uses no BUFx16f anywhere in the tree.
#
# That tree reaches the registers about 13 ps (SS) and 10 ps (FF)
# earlier than the tree of L2 1.0, to which the encoder balances its own
# tree. One buffer between the clock port and the root buffer gives the
# delay back. Of the LVT and SLVT buffers tried there, only the SLVT
# BUFx10 kept the mean arrival within 3 ps at both corners on both
# placements.
#
# Figures aimed at, at the clock tree stage, against L2 1.0's tree:
#   tree buffers                  1,000, about 800 of them leaves (1,391, 1,050)
#   registers per leaf buffer     15 on average (11)
#   buffer levels from the port   6 to 10 (6 to 10)
#   tree power at TT, gates open  9.1 mW (10.6 mW)
#   register skew at SS           50 ps (47 ps)
#   mean register arrival         282.7 ps at SS and 168.6 ps at FF, within 3 ps
set CTS_MAX_SKEW         60
set CTS_ROOT_BUFFER      BUFx12_ASAP7_75t_L
set CTS_ROOT_DELAY       BUFx10_ASAP7_75t_SL
