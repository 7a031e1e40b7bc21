# supplies
# The SRAM rings (vccd1, vssd1) join the cell supplies.
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# met5 straps stand at the same places in die coordinates on every level, so a
# partition's straps, which are its supply pins, continue the top's
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_ly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set pitch $::env(NBIS_STRAP_PITCH)
set offset [expr {fmod($::env(NBIS_STRAP_OFFSET) - $core_ly + 100 * $pitch, $pitch)}]

# cell grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch $pitch -offset $offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sky130_sram_* $master] && $master ni $srams} {
    lappend srams $master
  }
}

# SRAM rings are on met3 and met4 and are reached from the met5 straps only
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# partitions bring their own met5 straps as supply pins on this pitch and
# offset, and their abstracts have no met5 obstruction, so the top's straps run
# straight over them and join the pins
