# Leakage of one final database at one corner, and the ECO's recovery check

proc fail {message} {
  puts "LEAKAGE FAIL $message"
  exit 1
}

# Recovery check
# Both inputs are reports of this script, so a line that does not read
# "FIGURE name value" means a broken or foreign file and fails the check.
proc read_report {file} {
  if {[catch {open $file} channel]} {
    fail "cannot read $file"
  }
  set figures [dict create]
  set number 0
  foreach line [split [read -nonewline $channel] "\n"] {
    incr number
    if {![regexp {^FIGURE (\S+) (\S+)$} $line -> name value]} {
      fail "cannot parse line $number of $file: '$line'"
    }
    dict set figures $name $value
  }
  close $channel
  foreach name {level corner database std_cell_leakage_uw} {
    if {![dict exists $figures $name]} {
      fail "$file has no $name"
    }
  }
  if {![string is double -strict [dict get $figures std_cell_leakage_uw]]} {
    fail "cannot parse the standard-cell leakage of $file"
  }
  return $figures
}

if {[info exists ::env(LEAKAGE_BEFORE)]} {
  set required_pct 40.0
  if {![info exists ::env(LEAKAGE_AFTER)]} {
    fail "LEAKAGE_AFTER is not set"
  }
  set before [read_report $::env(LEAKAGE_BEFORE)]
  set after [read_report $::env(LEAKAGE_AFTER)]
  set level [dict get $before level]
  if {[dict get $after level] ne $level} {
    fail "levels differ: $level at 1.0, [dict get $after level] after the ECO"
  }
  if {[dict get $before corner] ne "SS" || [dict get $after corner] ne "SS"} {
    fail "$level: the check compares SS reports, not [dict get $before corner] and [dict get $after corner]"
  }
  set old [dict get $before std_cell_leakage_uw]
  set new [dict get $after std_cell_leakage_uw]
  if {$old <= 0.0} {
    fail "$level: zero standard-cell leakage at 1.0"
  }
  set reduction [expr {100.0 * ($old - $new) / $old}]

  puts "$level standard-cell leakage at SS"
  puts [format "  1.0    %10.3f uW  %s" $old [dict get $before database]]
  puts [format "  ECO    %10.3f uW  %s" $new [dict get $after database]]
  puts [format "FIGURE reduction_pct %.2f" $reduction]
  if {$reduction < $required_pct} {
    fail [format "%s standard-cell leakage at SS is %.1f%% below 1.0 (%.3f to %.3f uW), at least %.0f%% required" \
      $level $reduction $old $new $required_pct]
  }
  puts [format "LEAKAGE PASS %s standard-cell leakage at SS is %.1f%% below 1.0 (%.3f to %.3f uW)" \
    $level $reduction $old $new]
  exit 0
}

# Timing views of the corner
foreach name {LIB_CORNER LEAKAGE_DB MACRO_LIBS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(LIB_CORNER)
if {[catch {source flow/scripts/libraries.tcl} message]} {
  fail "Liberty of corner $corner: $message"
}

set database $::env(LEAKAGE_DB)
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
set level [$block getName]

# Taps and fillers
# The kit gives these cells no Liberty view. They hold no devices between
# the rails, so they are counted with zero leakage.
set physical_masters [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      dict set physical_masters [$master getName] 1
    }
  }
}

# Signal probabilities
# The engine weighs each leakage state of a cell by the duty of its pins.
# Left to propagate them, it cannot pass through a macro and gives the
# cells behind the register files no leakage at all. With one duty of 0.5
# on every pin, each cell's figure depends on its master alone, so the
# 1.0 and ECO'd figures differ by the swaps and nothing else. The density
# does not enter leakage.
set_power_activity -global -density 0.1 -duty 0.5

# Leakage by cell
set flavors {SL SLVT L LVT R RVT}
foreach group {SLVT LVT RVT physical register_files slices} {
  dict set cells $group 0
  dict set leakage $group 0.0
}
set no_view [dict create]
set no_power [dict create]
set scene [sta::cmd_scene]
set seen 0
foreach cell [get_cells *] {
  incr seen
  set master [get_property $cell ref_name]
  if {[get_property $cell liberty_cell] eq "NULL"} {
    if {[dict exists $physical_masters $master]} {
      dict incr cells physical
    } else {
      dict incr no_view $master
    }
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
    set group [dict get $flavors $suffix]
  } elseif {[string match fakeregfile_* $master]} {
    set group register_files
  } elseif {$master eq "ras_slice"} {
    set group slices
  } else {
    fail "[get_full_name $cell] is a $master, neither a standard cell nor a known macro"
  }
  set watts [lindex [sta::instance_power $cell $scene] 2]
  if {$group ne "slices" && !($watts > 0.0)} {
    dict incr no_power $master
  }
  dict incr cells $group
  dict set leakage $group [expr {[dict get $leakage $group] + 1e6 * $watts}]
}

set instances [llength [$block getInsts]]
if {$seen != $instances} {
  fail "the timer sees $seen of the $instances instances of $database"
}
if {[dict size $no_view]} {
  fail "no Liberty cell at $corner for [join [dict keys $no_view] {, }]"
}
if {[dict size $no_power]} {
  fail "no leakage at $corner for [join [dict keys $no_power] {, }]"
}
set std_cells [dict get $cells physical]
set std_leakage 0.0
foreach group {SLVT LVT RVT} {
  incr std_cells [dict get $cells $group]
  set std_leakage [expr {$std_leakage + [dict get $leakage $group]}]
}
if {!($std_leakage > 0.0)} {
  fail "zero standard-cell leakage in $database at $corner"
}

# Table
puts "\n$level at $corner, $database\n"
puts [format "%-18s %9s %12s %7s" group cells "leakage uW" share]
foreach {group label} {SLVT SLVT LVT LVT RVT RVT physical "taps and fillers"} {
  set share [expr {100.0 * [dict get $leakage $group] / $std_leakage}]
  puts [format "%-18s %9d %12.3f %6.1f%%" $label [dict get $cells $group] [dict get $leakage $group] $share]
}
puts [format "%-18s %9d %12.3f %6.1f%%" "standard cells" $std_cells $std_leakage 100.0]
puts [format "%-18s %9d %12.3f" "register files" [dict get $cells register_files] [dict get $leakage register_files]]
if {[dict get $cells slices]} {
  puts [format "%-18s %9d %12.3f" slices [dict get $cells slices] [dict get $leakage slices]]
}
puts ""
if {[dict get $cells physical]} {
  puts "Taps and fillers have no Liberty view in the kit and count zero."
}
if {[dict get $cells register_files]} {
  puts "The register-file views are typical only and the same at every corner, so their figure is an estimate."
}
if {[dict get $cells slices]} {
  puts "The slice views carry no leakage, so the slices count zero here and are reported at their own level."
}
puts ""

# Figures
set lines [list "FIGURE level $level" "FIGURE corner $corner" "FIGURE database $database"]
lappend lines [format "FIGURE std_cell_leakage_uw %.4f" $std_leakage] "FIGURE std_cells $std_cells"
foreach group {SLVT LVT RVT} {
  set name [string tolower $group]
  lappend lines "FIGURE ${name}_cells [dict get $cells $group]"
  lappend lines [format "FIGURE ${name}_leakage_uw %.4f" [dict get $leakage $group]]
}
lappend lines "FIGURE physical_cells [dict get $cells physical]"
lappend lines [format "FIGURE macro_leakage_uw %.4f" [dict get $leakage register_files]]
lappend lines "FIGURE register_files [dict get $cells register_files]" "FIGURE slices [dict get $cells slices]"
puts [join $lines "\n"]

if {[info exists ::env(LEAKAGE_REPORT)]} {
  set channel [open $::env(LEAKAGE_REPORT) w]
  puts $channel [join $lines "\n"]
  close $channel
}
