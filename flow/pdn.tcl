read_db $::env(OUT)/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and the block's own supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} $::env(PDN_STRAPS) {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -extend_to_boundary
}
# A cut pitch is given where the default via array breaks the kit's cut
# spacing (M6 to M7 and M8 to M9).
proc connect_layers {grid connections} {
  foreach {lower upper cut_pitch} $connections {
    set pitch [expr {$cut_pitch eq "-" ? {} : [list -cut_pitch $cut_pitch]}]
    add_pdn_connect -grid $grid -layers [list $lower $upper] {*}$pitch
  }
}
add_pdn_connect -grid core -layers {M1 M2}
connect_layers core $::env(PDN_CONNECT)

# the straps that cross the macros or blocks drop onto their supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(PDN_MACROS) -halo $::env(PDN_MACRO_HALO_UM)
connect_layers macros $::env(PDN_MACRO_CONNECT)

# A macro as narrow as the waiting-list register file (6 um) meets one strap
# of each supply at the core's pitch. The register files get a grid of their
# own (PDN_NARROW_MACROS) whose straps cross their supply rails at a finer
# pitch, since their current otherwise enters through a few vias and a few
# um of a thin strap.
foreach {layer width spacing pitch offset} [expr {[info exists ::env(PDN_MACRO_STRAPS)] ? $::env(PDN_MACRO_STRAPS) : {}}] {
  add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
if {[info exists ::env(PDN_NARROW_MACROS)]} {
  define_pdn_grid -name narrow_macros -voltage_domains CORE -macro -cells $::env(PDN_NARROW_MACROS) -halo $::env(PDN_NARROW_MACRO_HALO_UM)
  connect_layers narrow_macros $::env(PDN_MACRO_CONNECT)
  foreach {layer width spacing pitch offset} $::env(PDN_NARROW_MACRO_STRAPS) {
    add_pdn_stripe -grid narrow_macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUT)/3_pdn.odb
