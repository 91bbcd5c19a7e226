# Floorplan with one macro rotated

# Read the placed design
set source_db build/tgl/place.odb
set fault_db build/tgl/floorplan_fault.odb
if {[info exists ::env(FLOORPLAN_IN)]} { set source_db $::env(FLOORPLAN_IN) }
if {[info exists ::env(FLOORPLAN_OUT)]} { set fault_db $::env(FLOORPLAN_OUT) }
read_db $source_db

# Turn task table bank 1 to face east, on the same footprint
set turned 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[$inst isBlock] && [regexp {u_task_table\.g_bank\[1\]} $name]} {
    set box [$inst getBBox]
    set corner [list [$box xMin] [$box yMin]]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation {*}$corner
    $inst setPlacementStatus FIRM
    puts "floorplan fault: $name turned to MY"
    incr turned
  }
}
if {$turned != 1} {
  error "floorplan fault: found $turned task table bank 1 macros, expected one"
}
write_db $fault_db
