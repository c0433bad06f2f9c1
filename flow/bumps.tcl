read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(BUMP_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# BUMP ARRAY
# 50 um pitch, centred on the die, VDD and VSS alternating in a checkerboard. Each bump feeds
# the M9 straps of its own net under its pad, at the pad's centre line.
set pitch [expr {50 * $dbu}]
set pad [expr {16 * $dbu}]
set columns [expr {([$die xMax] - [$die xMin]) / $pitch + 1}]
set rows [expr {([$die yMax] - [$die yMin]) / $pitch + 1}]
set x0 [expr {[$die xMin] + (([$die xMax] - [$die xMin]) - ($columns - 1) * $pitch) / 2}]
set y0 [expr {[$die yMin] + (([$die yMax] - [$die yMin]) - ($rows - 1) * $pitch) / 2}]

# M9 STRAPS
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
        dict lappend straps $net_name [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
      }
    }
  }
}

set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    set fed 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap x1 x2 y1 y2
      if {$x1 < $x + $pad / 2 && $x2 > $x - $pad / 2 && $y >= $y1 && $y <= $y2} {
        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} [expr {double($x1 + $x2) / 2 / $dbu}] [expr {double($y) / $dbu}]]
        set fed 1
      }
    }
    if {$fed} {
      dict incr bumps $net_name
    }
  }
}

set toml [open $::env(BUMP_TOML) w]
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
  puts $toml "sources.$net_name = \[\n  [join [dict get $sources $net_name] ",\n  "],\n\]"
}
close $toml
puts "Power sources: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps, [llength [dict get $sources VDD]] and [llength [dict get $sources VSS]] feed points in $::env(BUMP_TOML)"
