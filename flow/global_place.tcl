source flow/stage.tcl
read_placement_views $::env(OUT)/3_pdn.odb
require_constrained

# Buffers that the timing-driven passes insert can be kept from the overflow
# given (PLACE_KEEP_RESIZE_OVERFLOW), or left virtual (0) and made by the
# repair on the final placement instead.
set keep {}
if {[info exists ::env(PLACE_KEEP_RESIZE_OVERFLOW)]} {
  set keep [list -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE_OVERFLOW)]
}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) {*}$keep

write_db $::env(OUT)/4_global_place.odb
