# A slice that the floorplan check must reject: chain 0 takes 50 flops of
# chain 1 and is stitched again in the order of the flops' names

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set order [open $::env(BAD_ORDER)]
set chains {0 {} 1 {}}
while {[gets $order line] >= 0} {
  lassign [split $line \t] index name
  dict lappend chains $index [$block findInst $name]
}
close $order

# Chain ends
# The input buffer's net feeds a chain's first SI, and the output buffer
# reads its last QN.
proc chain_ends {flops} {
  set in_net [[[lindex $flops 0] findITerm SI] getNet]
  set out_terms {}
  foreach term [[[[lindex $flops end] findITerm QN] getNet] getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend out_terms $term }
      }
    }
  }
  if {[llength $out_terms] != 1} { error "no output buffer at the chain's end" }
  return [list $in_net [lindex $out_terms 0]]
}

proc restitch {flops in_net out_term} {
  set net $in_net
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $out_term connect $net
}

set first [dict get $chains 0]
set second [dict get $chains 1]
lassign [chain_ends $first] first_in first_out
lassign [chain_ends $second] second_in second_out
set moved [lrange $second 1 50]
set second [concat [lrange $second 0 0] [lrange $second 51 end]]
set first [concat [lrange $first 0 0] [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} \
  [concat [lrange $first 1 end-1] $moved]] [lrange $first end end]]
restitch $first $first_in $first_out
restitch $second $second_in $second_out

write_db $::env(BAD_DB)
