source flow/settings.tcl
read_db $stage_dir/2_pdn.odb
set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

# BUMPS
# The bump array stands at the mesh pitch about the core centre, with columns
# over the M9 strap pairs and rows over the M8 pairs. VDD and VSS alternate
# along rows and columns, starting with VDD at the south-west bump.
set core [$block getCoreArea]
set centre_x [um [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [um [expr {([$core yMin] + [$core yMax]) / 2}]]
set first_x [expr {[um [$core xMin]] + fmod($centre_x - [um [$core xMin]], $bump_pitch)}]
set first_y [expr {[um [$core yMin]] + fmod($centre_y - [um [$core yMin]] + $bump_pitch / 2, $bump_pitch)}]

# M9 STRAPS
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($net) [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    }
  }
  set straps($net) [lsort -real -unique $straps($net)]
}

# FEED POINTS
# Each bump feeds every strap of its own net under its pad, at three points
# along each strap.
set points(VDD) {}
set points(VSS) {}
set reach [expr {($bump_pad - $mesh_width) / 2}]
set column 0
for {set x $first_x} {$x < [um [$core xMax]]} {set x [expr {$x + $bump_pitch}]} {
  set row 0
  for {set y $first_y} {$y < [um [$core yMax]]} {set y [expr {$y + $bump_pitch}]} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set landed 0
    foreach strap $straps($net) {
      if {abs($strap - $x) > $reach} continue
      incr landed
      foreach step {-6 0 6} {
        set point_y [expr {$y + $step}]
        if {$point_y > [um [$core yMin]] && $point_y < [um [$core yMax]]} {
          lappend points($net) [format {["M9", %.3f, %.3f]} $strap $point_y]
        }
      }
    }
    if {!$landed} {
      error "no $net strap under the bump at $x $y"
    }
    incr row
  }
  incr column
}

foreach net {VDD VSS} {
  puts "sources.$net = \["
  foreach {a b c} $points($net) {
    puts "  [join [lsearch -all -inline -not [list $a $b $c] {}] {, }],"
  }
  puts "\]"
}
