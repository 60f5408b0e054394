# ===========================================================================
# layout_png.tcl  Layout picture of the top level
# ===========================================================================
# The lanes, cells and signal routing on M2 to M4 and M7 are drawn. The
# straps and the supply mesh on M5, M6, M8 and M9 would cover the routing,
# so they are left out.
read_db $::env(LAYOUT_ODB)

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
foreach layer {M2 M3 M4 M7} {
  lappend options -display_option [list Layers/$layer true]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option {Instances/Physical/Fill\ cell false}

save_image -width 1200 {*}$options $::env(LAYOUT_PNG)
