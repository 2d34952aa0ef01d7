# ------------------------------------------------------------------
# settings.tcl : flow settings by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# design and platform
# ------------------------------------------------------------------

set DESIGN_NAME      drogue_rdoq
set NUM_CORES        6
set PLATFORM_DIR     $::env(FLOW_HOME)/platforms/asap7
set LIB_DIR          $PLATFORM_DIR/lib/NLDM
set SDC_FILE         constraints/drogue_rdoq_func.sdc
set SHIFT_SDC_FILE   constraints/drogue_rdoq_shift.sdc

set TECH_LEF         $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEF           [lmap vt {L SL R} { subst $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set MACRO_NAMES      {fakeram_256x64 fakeram_256x128}
set ADDITIONAL_LEFS  [lmap macro $MACRO_NAMES { subst $PLATFORM_DIR/lef/$macro.lef }]

# Liberty by corner, LVT first: it gives the units and the flip-flops.
proc corner_libs {corner} {
    set files {}
    foreach vt {LVT SLVT RVT} {
        lappend files \
            $::LIB_DIR/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $::LIB_DIR/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $::LIB_DIR/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $::LIB_DIR/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $::LIB_DIR/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    return $files
}
set SS_LIB_FILES     [corner_libs SS]
set TT_LIB_FILES     [corner_libs TT]
set FF_LIB_FILES     [corner_libs FF]
set MACRO_LIB_FILES  [lmap macro $MACRO_NAMES { subst $LIB_DIR/$macro.lib }]

# Flip-flops are DFFHQN until the scan swap. SLVT is kept off flip-flops
# and clock gates. RVT is left to the port drivers of the constraints,
# and the clock gates that the RTL instantiates are the LVT ICGx2 cell.
# Where FLOP_VT_SLACK is set, flip-flops with slack take the RVT cell of
# the same footprint after global routing (flow/flop_vt.tcl).
set DONT_USE_CELLS {
    *x1p*_ASAP7_75t_*  *xp*_ASAP7_75t_*
    DFFHQx4_*  DFFLQ*  DFFASRHQN*  SDF*  DHL*  DLL*
    DFFHQN*_SL  ICG*_SL  ICG*_R  ICGx*DC_*
    *_ASAP7_75t_R
}

# ------------------------------------------------------------------
# floorplan
# ------------------------------------------------------------------

set PLACE_SITE           asap7sc7p5t
set CORE_UTILIZATION     53
set CORE_ASPECT_RATIO    1.6
set CORE_MARGIN          2.16

# Outline fixed at the four-lane RTL freeze: 53.0% of that netlist, 1.65:1
set CORE_WIDTH           220.320
set CORE_HEIGHT          133.920

set CORE_HEIGHT_STEP     4.32
set MACRO_ROWS_HALO_X    2.0
set MACRO_ROWS_HALO_Y    2.0
set TAP_CELL_NAME        TAPCELL_ASAP7_75t_L
set TAP_DISTANCE         25

# Macro places, as a share of the core width or in um from its edges.
set MACRO_ARRANGEMENT    split
set COST_CHANNEL_CENTER  0.56
set COST_CHANNEL         24.0
set LEVEL_RAMS_EAST_GAP  18.0
set LEVEL_RAMS_CHANNEL   19.0
set MACRO_CHANNEL_MIN    15.0
set ROOT_GATE_CLEARANCE  8.0
set ROW_WIDTH_MIN        14.0
set PLACED_UTILIZATION_MAX 60

# ------------------------------------------------------------------
# pins
# ------------------------------------------------------------------

set IO_PLACER_H          M4
set IO_PLACER_V          M5
set PIN_LENGTH           0.192
set PIN_TRACKS_APART     4
set PIN_SPAN             0.6

# ------------------------------------------------------------------
# power grid
# ------------------------------------------------------------------

set RAIL_WIDTH           0.018
set RAIL_PITCH           0.54
set M5_STRAP             {width 0.120 spacing 0.072 pitch 5.40  offset 0.300}
set M6_STRAP             {width 0.288 spacing 0.096 pitch 5.40  offset 0.513}
set M7_STRAP             {width 0.544 spacing 0.400 pitch 21.60 offset 2.000}
set M8_STRAP             {width 2.000 spacing 1.000 pitch 10.80 offset 2.000}
set M9_STRAP             {width 2.000 spacing 1.000 pitch 10.80 offset 2.000}
set MACRO_M5_STRAP       {width 0.120 spacing 0.072 pitch 2.16  offset 0.500}
set MACRO_GRID_HALO      1.0
set V6_V7_CUT_PITCH      0.078
set V8_CUT_PITCH         0.114

# ------------------------------------------------------------------
# scan
# ------------------------------------------------------------------

set SCAN_CHAINS          16
set SCAN_EXCLUDED_MAX    2
set SCAN_FLOP_MAP {
    DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
}

# ------------------------------------------------------------------
# spare cells
# ------------------------------------------------------------------

# A tie cell drives no more pins than the fanout limit of the constraints.
set SPARE_AREA_SHARE     0.02
set SPARE_GROUPS_MIN     2
set SPARE_TIE_FANOUT     32
set SPARE_GROUP_WIDTH    3.24

# Unit, name pattern and group mix, first match wins
set SPARE_UNITS {
    lane0     {^u_decision\.g_lane\\?\[0\\?\]\.}  arithmetic
    lane1     {^u_decision\.g_lane\\?\[1\\?\]\.}  arithmetic
    lane2     {^u_decision\.g_lane\\?\[2\\?\]\.}  arithmetic
    lane3     {^u_decision\.g_lane\\?\[3\\?\]\.}  arithmetic
    context   {^u_decision\.u_context\.}          register
    decision  {^u_decision\.}                     control
    search    {^u_search\.}                       arithmetic
    buffer    {^u_buffer_ctrl\.}                  control
    readout   {^u_readout\.}                      register
    decoder   {^u_decoder\.}                      control
    config    {^u_config\.}                       register
}

# Each input is held at the level that gives its cell the lowest leakage
# in the kit's TT tables. The scan flop is held low in functional mode.
# The kit has no 2-to-1 multiplexer, so AO22 stands in with an inverted
# select, and its XOR2 and XNOR2 cells are narrower at x2 than at x1.
#   name   master                  tie   arithmetic control register
set SPARE_CELLS {
    inv    INVx1_ASAP7_75t_L       high  2          3       2
    inv    INVx2_ASAP7_75t_L       high  1          1       1
    buf    BUFx2_ASAP7_75t_L       low   1          1       2
    nand2  NAND2x1_ASAP7_75t_L     low   1          2       1
    nand3  NAND3x1_ASAP7_75t_L     low   1          2       1
    nor2   NOR2x1_ASAP7_75t_L      high  1          2       1
    nor3   NOR3x1_ASAP7_75t_L      high  1          1       1
    aoi21  AOI21x1_ASAP7_75t_L     high  2          1       1
    aoi22  AOI22x1_ASAP7_75t_L     high  1          1       1
    oai21  OAI21x1_ASAP7_75t_L     low   2          1       1
    oai22  OAI22x1_ASAP7_75t_L     high  1          1       1
    xor2   XOR2x2_ASAP7_75t_L      high  2          1       1
    xnor2  XNOR2x2_ASAP7_75t_L     high  2          1       1
    mux2   AO22x1_ASAP7_75t_L      high  2          1       3
    flop   SDFHx1_ASAP7_75t_L      low   1          2       3
}
set SPARE_KINDS {arithmetic control register}
set TIE_MASTERS {low TIELOx1_ASAP7_75t_L high TIEHIx1_ASAP7_75t_L}

# Clock of each unit's spare flip-flops: the root gate named here, or
# the free-running clock for a unit not listed
set SPARE_FLOP_GATES     {}

# ------------------------------------------------------------------
# placement
# ------------------------------------------------------------------

set PLACE_DENSITY        0.60
set MIN_ROUTING_LAYER    M2
set MAX_ROUTING_LAYER    M7
set MIN_CLK_ROUTING_LAYER M4
set GRT_LAYER_ADJUSTMENT 0.25
set GPL_TIMING_DRIVEN    1
set GPL_ROUTABILITY_DRIVEN 1
# Placement regions: name, cell name pattern (a regular expression), and
# the region's box in um of the die {x1 y1 x2 y2}. The four-lane block
# has none.
set PLACE_REGIONS        {}

# ------------------------------------------------------------------
# clock tree
# ------------------------------------------------------------------

set ROOT_GATE_PATTERN    u_gate_*
set ROOT_GATE_COUNT      6
set ROOT_GATE_ROW_DEPTH  0.27
set ROOT_GATE_GAP        0.216
set MACRO_CLOCK_PIN      clk
set MACRO_CLOCK_BUFFER   BUFx8_ASAP7_75t_L
set CTS_WIRE_LAYER       M5
# BUFx16f serves as the root buffer of each branch's tree only. As a
# leaf driver it took most of the tree's power for no gain in skew.
set CTS_BUFFERS          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set CTS_ROOT_BUFFER      BUFx16f_ASAP7_75t_L
set CTS_MAX_SKEW         25
set CTS_NDR              half

# ------------------------------------------------------------------
# timing repair
# ------------------------------------------------------------------

# Hold is repaired to 6 ps on estimated wires, since extraction took
# about 2 ps off. At 15 ps the repair placed 2,047 hold buffers, most of
# them on scan paths within one clock leaf.
set SETUP_MARGIN         0
set HOLD_MARGIN          6
# Extra hold that repair aims for at every timed input, in ps
# (flow/corners.tcl)
set INPUT_HOLD_MARGIN    20

# ------------------------------------------------------------------
# routing and finishing
# ------------------------------------------------------------------

# Each gap takes cells of the threshold voltage of its neighbours.
set DECAP_CELLS          [lmap vt {L SL} { list DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt \
                             DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt }]
set DECAP_CELLS          [concat {*}$DECAP_CELLS]
set FILLER_CELLS         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

set KLAYOUT_TECH         $PLATFORM_DIR/KLayout/asap7.lyt
set SC_GDS               [lmap vt {L SL R} { subst $PLATFORM_DIR/gds/asap7sc7p5t_28_${vt}_220121a.gds }]

# The kit ships no layout for these macros, so they stay empty cells.
set EMPTY_LAYOUT_CELLS   {fakeram_.*}

# ------------------------------------------------------------------
# derivative
# ------------------------------------------------------------------

# A derivative's own settings, named by its make include, are read last
# and override the values above.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
