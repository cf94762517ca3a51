source flow/libraries.tcl
read_db $::env(OUT)/5_place.odb

set ::abstract_view 1
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

write_timing_model -library_name $::env(LEVEL) $::env(OUT)/$::env(LEVEL).lib
write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(LEVEL).lef
