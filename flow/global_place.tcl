source flow/stage.tcl
read_placement_views $::env(OUT)/3_pdn.odb
require_constrained

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_db $::env(OUT)/4_global_place.odb
