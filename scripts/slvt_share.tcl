set limit 28.0

if {[info exists ::env(TICAL_ODB)]} {
  read_db $::env(TICAL_ODB)
}
set block [ord::get_db_block]

# COUNT
# Macros are left out. Taps, fillers and decaps carry no logic and their
# flavor follows the row, so they are counted apart and left out of the share.
set cells 0
set slvt 0
set cell_area 0.0
set slvt_area 0.0
set physical 0
set macros 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $area}]
  }
}

# REPORT
if {$cells == 0} {
  puts "SLVT FAIL: no standard cells in the database"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "Standard cells %d, of them SLVT %d (%.1f%% of cells, %.1f%% of cell area)" \
  $cells $slvt $share [expr {100.0 * $slvt_area / $cell_area}]]
puts "Left out: $macros macros, $physical taps, fillers and decaps"
if {$share > $limit} {
  puts [format "SLVT FAIL: %.1f%% of standard cells are SLVT, over %.0f%%" $share $limit]
  exit 1
}
puts [format "SLVT PASS: %.1f%% of standard cells are SLVT, within %.0f%%" $share $limit]
