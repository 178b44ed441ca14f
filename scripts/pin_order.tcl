# Pin order table of one outline, both levels
# usage: PIN_OUTLINE=r1 PIN_LEVELS="ras_top <odb> ras_slice <odb>" PIN_TABLE=<tsv> openroad -no_init -exit scripts/pin_order.tcl

set rows {}

foreach {level path} $::env(PIN_LEVELS) {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    error "$path holds [$block getName], not $level"
  }
  set die [$block getDieArea]
  set microns [$block getDbUnitsPerMicron]

  set pins {}
  foreach term [$block getBTerms] {
    # Supply pins are straps across the outline, given by the abstract
    if {[$term getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach pin [$term getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
    if {[llength $boxes] != 1} {
      error "[$term getName] of $level has [llength $boxes] pin shapes, not one"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
    if {[$box xMin] <= [$die xMin]} {
      set edge west
      set offset $y
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
      set offset $y
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
      set offset $x
    } else {
      set edge north
      set offset $x
    }
    lappend pins [list [$term getName] $edge [[$box getTechLayer] getName] $offset]
  }

  # West and east edges run south to north, south and north edges west to east
  foreach edge {west south east north} {
    set on_edge [lsearch -all -inline -index 1 -exact $pins $edge]
    set position 0
    foreach pin [lsort -integer -index 3 [lsort -dictionary -index 0 $on_edge]] {
      lassign $pin name edge layer offset
      incr position
      lappend rows [format "%s\t%s\t%d\t%s\t%s\t%.3f" $level $edge $position $name $layer \
        [expr {double($offset) / $microns}]]
    }
  }
  odb::dbDatabase_destroy $db
}

if {![llength $rows]} {
  error "no pins found in $::env(PIN_LEVELS)"
}
set table [open $::env(PIN_TABLE) w]
puts $table "# Signal pins of outline $::env(PIN_OUTLINE) in order along each edge, written by scripts/pin_order.tcl (make pin-order)"
puts $table "# offset_um is the pin center from the south-west corner of the die, along its edge"
puts $table "level\tedge\tposition\tpin\tlayer\toffset_um"
puts $table [join $rows \n]
close $table
puts "pin order of $::env(PIN_OUTLINE): [llength $rows] pins written to $::env(PIN_TABLE)"
