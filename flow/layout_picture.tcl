# ------------------------------------------------------------------
# layout_picture.tcl : picture of the routed layout
# ------------------------------------------------------------------

# FLOW_DEF names the layout, FLOW_PICTURE the PNG to write.
source flow/settings.tcl
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

save_image -resolution 0.35 $::env(FLOW_PICTURE)
