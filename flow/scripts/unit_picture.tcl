# Boxes of the routed unit for its picture: the top's cells and each slice's
# own cells and banks, without the power grid

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# The slice's own cells, from its routed database
proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[string match TAPCELL* $name]} { return tap }
  if {[regexp {^(SDFH|DFF)} $name]} { return flop }
  if {[string match FILLER* $name]} { return "" }
  return cell
}
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(SLICE_DB)
set slice_boxes {}
foreach inst [[[$slice_db getChip] getBlock] getInsts] {
  set kind [kind $inst]
  if {$kind eq ""} continue
  set box [$inst getBBox]
  lappend slice_boxes [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getName] eq "ras_slice"} {
    # The slices stand at R0 or MY, so a mirror is a flip in x.
    if {[$inst getOrient] ni {R0 MY}} { error "[$inst getName] at [$inst getOrient]" }
    set mirrored [expr {[$inst getOrient] eq "MY"}]
    foreach line $slice_boxes {
      lassign $line kind x0 y0 x1 y1
      if {$mirrored} {
        set left [expr {[$box xMax] - $x1}]
        set right [expr {[$box xMax] - $x0}]
      } else {
        set left [expr {[$box xMin] + $x0}]
        set right [expr {[$box xMin] + $x1}]
      }
      puts $out "$kind $left [expr {[$box yMin] + $y0}] $right [expr {[$box yMin] + $y1}]"
    }
    puts $out "slice [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  } elseif {[set kind [kind $inst]] ne ""} {
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
