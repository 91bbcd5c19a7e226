# Kurnool-TGL power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 to M7 straps, and the GPU's M8 and M9 mesh
# M5 straps run north to south at 5.4 um, so every macro (6.08 um wide and more) is
# crossed by both nets over its M4 supply pins. M7 joins M6 to M8, which both run east
# to west. M8 and M9 carry no signals, so they are a dense mesh that spreads each
# bump's current, and M9 carries the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 0.96 -spacing 0.5 -pitch 2.92 -offset 0.5
add_pdn_stripe -grid core -layer M9 -width 0.96 -spacing 0.5 -pitch 2.92 -offset 0.5

# Vias between grid layers
# pdngen's default V6 and V8 arrays break the cut spacing rules, hence the cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Register files: a dense grid of their own
# Each register file draws about 7 mA a rail over 100 to 230 um2, several times the
# density of the other macros, so its M5 to M7 straps stand 1 to 2 um apart.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_32x46} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.36 -pitch 0.96 -offset 0.3
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.4
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid regfiles -layers {M7 M8}

# Other macros: M5 straps onto their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Bump sites
# The GPU feeds the grid from a 50 um bump array over the block, VDD and VSS in a
# checkerboard, from x = 25 um and y = 28 um. Each bump lands on a 16 um pad, which
# feeds every M9 strap of its net beneath it. The points below, four along each such
# strap, are the sources for the IR-drop analysis.
set pad 16.0
proc m9_straps {net} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      }
    }
  }
  return [lsort -unique $straps]
}
set straps(VDD) [m9_straps VDD]
set straps(VSS) [m9_straps VSS]
set row 0
for {set y 28.0} {$y < $die_height} {set y [expr {$y + 50.0}]} {
  set column 0
  for {set x 25.0} {$x < $die_width} {set x [expr {$x + 50.0}]} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set landed 0
    foreach strap $straps($net) {
      lassign $strap left right
      if {$left < $x - $pad / 2 || $right > $x + $pad / 2} {
        continue
      }
      foreach offset {-6.0 -2.0 2.0 6.0} {
        puts [format "bump %s M9 %.3f %.3f" $net [expr {($left + $right) / 2}] [expr {$y + $offset}]]
      }
      incr landed
    }
    if {$landed == 0} {
      error "no $net strap under the bump at $x $y"
    }
    incr column
  }
  incr row
}
