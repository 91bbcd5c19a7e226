# Kurnool-TGL power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 to M7 straps, and the GPU's M8 and M9 straps
# M5 straps run north to south at 5.4 um, so every macro (6.08 um wide and more) is
# crossed by both nets over its M4 supply pins. M7 joins M6 to M8, which both run east
# to west. M9 carries the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

# Vias between grid layers
# pdngen's default V6 and V8 arrays break the cut spacing rules, hence the cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: M5 straps onto their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Bump sites
# The GPU feeds the grid from a 50 um bump array over the block, VDD and VSS in a
# checkerboard, from x = 25 um and y = 28 um. Each bump feeds the nearest M9 strap of
# its net; these points are the sources for the IR-drop analysis.
proc m9_straps {net} {
  set xs {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $xs]
}
set straps(VDD) [m9_straps VDD]
set straps(VSS) [m9_straps VSS]
set row 0
for {set y 28.0} {$y < $die_height} {set y [expr {$y + 50.0}]} {
  set column 0
  for {set x 25.0} {$x < $die_width} {set x [expr {$x + 50.0}]} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set best {}
    foreach strap $straps($net) {
      set distance [expr {abs([ord::dbu_to_microns $strap] - $x)}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list [ord::dbu_to_microns $strap] $distance]
      }
    }
    puts [format "bump %s M9 %.3f %.3f" $net [lindex $best 0] $y]
    incr column
  }
  incr row
}
