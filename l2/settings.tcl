# ------------------------------------------------------------------
# settings.tcl : flow settings of the two-lane derivative
# ------------------------------------------------------------------

# Read after flow/settings.tcl, whose values hold where none is given here.

# ------------------------------------------------------------------
# design
# ------------------------------------------------------------------

set SDC_FILE             constraints/drogue_rdoq_l2_func.sdc

# ------------------------------------------------------------------
# floorplan
# ------------------------------------------------------------------

# Outline fixed at the derivative's first floorplan: 53.0% of its
# netlist with the macros, 1.55:1
set CORE_WIDTH           194.022
set CORE_HEIGHT          125.280

# The core is too low for a level RAM above a cost RAM, so all five
# macros stand in one row on the south edge. The lanes write the level
# RAMs from the west, the search reads the cost RAMs from the east, and
# macros back to back abut. Each channel holds rows at least 14 um wide
# between the halos, so that they get tap cells, as in the four-lane
# floorplan.
#   wrapper       orientation  gap from the macro to the west (um)
set MACRO_ARRANGEMENT    row
set MACRO_ROW {
    u_level_ram0  R0           0
    u_level_ram1  MY           0
    u_level_ram2  R0           19.0
    u_cost_ram0   MY           0
    u_cost_ram1   R0           24.0
}
set MACRO_ROW_EAST_GAP   18.0
set WEST_ZONE_MIN        30.0

# ------------------------------------------------------------------
# placement regions
# ------------------------------------------------------------------

# Without regions the placer pulled each lane apart: stages 1 to 3 of
# both lanes into one heap in the south-west, where the decision unit's
# 512 weight nets, the coefficient beat and the scan positions reach both
# lanes at once, and stages 5 to 7 north-east to the context tracker's
# rates. Stage 4 was left to span the gap, and the worst placed path
# (s4_p8 to s5_dist_zero) ran 78 um in one cycle (run 23).
#
# Each lane now has a band of its own over the level RAMs, along its
# data flow: stage 1 at the west end beside the configuration store and
# the decoder, the choice at the east end below the context tracker and
# beside the level channel. The bands reach from x = 34 um to the west
# edge of level RAM 2 (104.02 um), and from the top of the level RAMs'
# halos (46.16 um) to the top of the cost RAMs (86.16 um), 20 um each;
# each lane fills its band of 1,400 um2 to about 57%. Lane 1 lies next
# to the context tracker, lane 0 next to the level RAMs.
#   region        cells                                  box {x1 y1 x2 y2} in um of the die
set PLACE_REGIONS {
    lane0_region  {^u_decision\.g_lane\\?\[0\\?\]\.}  {34.0 46.16 104.02 66.16}
    lane1_region  {^u_decision\.g_lane\\?\[1\\?\]\.}  {34.0 66.16 104.02 86.16}
}

# ------------------------------------------------------------------
# spare cells
# ------------------------------------------------------------------

set SPARE_UNITS {
    lane0     {^u_decision\.g_lane\\?\[0\\?\]\.}  arithmetic
    lane1     {^u_decision\.g_lane\\?\[1\\?\]\.}  arithmetic
    context   {^u_decision\.u_context\.}          register
    decision  {^u_decision\.}                     control
    search    {^u_search\.}                       arithmetic
    buffer    {^u_buffer_ctrl\.}                  control
    readout   {^u_readout\.}                      register
    decoder   {^u_decoder\.}                      control
    config    {^u_config\.}                       register
}

# The clear-error change of release 1.3 took 2 AOI21, 3 OAI21, 2 INV, a
# NAND2 and a NAND3. Every mix now holds at least 2 OAI21 and a unit of
# two groups at least 2 AOI21, so the smallest unit can take such a
# change in its own groups.
#   name   master                  tie   arithmetic control register
set SPARE_CELLS {
    inv    INVx1_ASAP7_75t_L       high  2          2       2
    inv    INVx2_ASAP7_75t_L       high  1          1       1
    buf    BUFx2_ASAP7_75t_L       low   1          1       1
    nand2  NAND2x1_ASAP7_75t_L     low   1          2       1
    nand3  NAND3x1_ASAP7_75t_L     low   1          1       1
    nor2   NOR2x1_ASAP7_75t_L      high  1          2       1
    nor3   NOR3x1_ASAP7_75t_L      high  1          1       1
    aoi21  AOI21x1_ASAP7_75t_L     high  2          2       1
    aoi22  AOI22x1_ASAP7_75t_L     high  1          1       1
    oai21  OAI21x1_ASAP7_75t_L     low   2          2       2
    oai22  OAI22x1_ASAP7_75t_L     high  1          1       1
    xor2   XOR2x2_ASAP7_75t_L      high  2          1       1
    xnor2  XNOR2x2_ASAP7_75t_L     high  2          1       1
    mux2   AO22x1_ASAP7_75t_L      high  2          1       3
    flop   SDFHx1_ASAP7_75t_L      low   1          2       3
}

# Each unit's spare flip-flops hang on the root gate of its registers, so
# they stop with the unit in idle and the tree builder balances them
# with its branch.
set SPARE_FLOP_GATES {
    lane0     u_gate_decision
    lane1     u_gate_decision
    context   u_gate_decision
    decision  u_gate_decision
    search    u_gate_search
    buffer    u_gate_control
    readout   u_gate_readout
    decoder   u_gate_control
    config    u_gate_config
}

# ------------------------------------------------------------------
# clock tree
# ------------------------------------------------------------------

# The tree builder keeps about 50 ps of skew in reserve for legalizing
# and routing. Under the four-lane bound of 25 ps that reserve does not
# fit, and the leaf count follows the placement by chance (842 to 1,386
# buffers on placements 0.2 um apart). At 60 ps the tree comes out alike
# on different placements, with about 1,000 buffers. With BUFx12 as root
# buffer the builder uses no BUFx16f anywhere in the tree. The SLVT
# BUFx10 between the clock port and the root gives back the 10 to 13 ps
# of insertion delay that the smaller tree saves, so that the encoder's
# own tree keeps its balance.
set CTS_MAX_SKEW         60
set CTS_ROOT_BUFFER      BUFx12_ASAP7_75t_L
set CTS_ROOT_DELAY       BUFx10_ASAP7_75t_SL

# ------------------------------------------------------------------
# global route
# ------------------------------------------------------------------

# Flip-flops with this much setup slack at SS at D and at the output,
# and this much hold slack at D, take the RVT cell of the same
# footprint before the repair at global route (ps). Those next to the
# ports and within the window of the longest reset path keep theirs.
set FLOP_VT_SLACK         60
set FLOP_VT_HOLD          20
set FLOP_VT_RESET_WINDOW  40

# ------------------------------------------------------------------
# routing and finishing
# ------------------------------------------------------------------

# The RVT flip-flops need fillers and decaps of their own implant.
set DECAP_CELLS          [lmap vt {L SL R} { list DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt \
                             DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt }]
set DECAP_CELLS          [concat {*}$DECAP_CELLS]
set FILLER_CELLS         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                          FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
