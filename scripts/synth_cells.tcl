# standard cells of a synthesized level, without taps, fill and decap
read_db $::env(NBIS_DB)
set cells 0
set area 0.0
set flops 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [regexp {tapvpwrvgnd|__fill|__decap} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {__(s|se|e)?df} [$master getName]]} {
    incr flops
  }
}
puts [format "synth_cells %d synth_flops %d synth_cell_area_um2 %.0f" $cells $flops $area]
