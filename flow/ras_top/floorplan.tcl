# ras_top floorplan

source flow/scripts/libraries.tcl
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design ras_top
read_sdc constraints/ras_top.func.sdc

# Outline
# The slices stand in one row on a spine of about 42 um along the south edge.
# Slice corners sit on a 0.192 um grid, so their M5 pins and M6 supply pins
# fall on the top's tracks. Revision r2 changes only the slice height, and with
# it the die height, so every offset counts from the south-west corner.
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
set db [ord::get_db]
set slice_master [$db findMaster ras_slice]
set slice_width [expr {[$slice_master getWidth] / 1000.0}]
set slice_height [expr {[$slice_master getHeight] / 1000.0}]
set margin 1.08
set slice_x0 [snap_up $margin 0.192]
set slice_y [snap_up [expr {$margin + 42.0}] 0.192]
set slice_pitch [snap_up [expr {$slice_width + 10.0}] 0.192]
set row_east [expr {$slice_x0 + 3 * $slice_pitch + $slice_width}]
set core_width [snap_up [expr {$row_east - $margin}] 0.054]
set core_height [snap_up [expr {$slice_y + $slice_height - $margin}] 0.27]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl

# Slices, west to east, all R0
for {set s 0} {$s < 4} {incr s} {
  place_macro -macro_name u_slice$s -location [list [expr {$slice_x0 + $s * $slice_pitch}] $slice_y] \
    -orientation R0 -exact
}

# Queues
# Each pair stands back to back on the south edge. The point queue's west
# macro (R0) faces the input register at the west pins and its east macro (MY)
# faces setup. The output queue is the mirror image: the west macro faces
# resolve and the east one the output register at the east pins.
set queue_width 8.36
set queue_y [snap_up $margin 0.048]
set point_queue_x [expr {$margin + 12.042}]
set out_queue_x [expr {$margin + $core_width - 12.042 - 2 * $queue_width}]
foreach {queue x} [list u_point_queue $point_queue_x u_out_queue $out_queue_x] {
  place_macro -macro_name $queue/u_ram_lo/u_macro -location [list $x $queue_y] -orientation R0
  place_macro -macro_name $queue/u_ram_hi/u_macro -location [list [expr {$x + $queue_width}] $queue_y] \
    -orientation MY
}

# Crossing block
# The APB registers, the core's settings and status registers and both reset
# synchronizers are kept in a region at the south center beside their pins,
# so that the chains of both clocks open and close there.
set block [ord::get_db_block]
set region [odb::dbRegion_create $block crossing]
set center [expr {round($die_width / 2 * 1000)}]
odb::dbBox_create $region [expr {$center - 16000}] [expr {round($margin * 1000)}] \
  [expr {$center + 16000}] [expr {round(($margin + 16.0) * 1000)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region crossing]
foreach prefix {u_apb u_core_registers u_reset_sync_core u_reset_sync_apb} {
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $prefix/ [$inst getName]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "crossing region: no instance under $prefix"
  }
  puts "crossing region: $members instances under $prefix"
}

# Pins
# Point input on the west edge and pixel output on the east edge, both on M4
# within the spine. Clocks, resets, APB and scan on M5 at the south center.
set pin_table [open $::env(BUILD_DIR)/pins.tsv w]
puts $pin_table "pin\tedge\tlayer\toffset"
proc place_row {names edge start pitch table} {
  set offset $start
  foreach name $names {
    if {$edge eq "south"} {
      set offset [expr {0.012 + round(($offset - 0.012) / 0.048) * 0.048}]
      place_pin -pin_name $name -layer M5 -location [list $offset 0] -pin_size {0.024 0.4} \
        -force_to_die_boundary -placed_status
      puts $table [format "%s\tsouth\tM5\t%.3f" $name $offset]
    } else {
      set offset [expr {0.012 + round(($offset - 0.012) / 0.048) * 0.048}]
      set x [expr {$edge eq "west" ? 0 : $::die_width}]
      place_pin -pin_name $name -layer M4 -location [list $x $offset] -pin_size {0.4 0.024} \
        -force_to_die_boundary -placed_status
      puts $table [format "%s\t%s\tM4\t%.3f" $name $edge $offset]
    }
    set offset [expr {$offset + $pitch}]
  }
}

set point_pins [list pt_valid pt_ready]
for {set i 0} {$i < 128} {incr i} {
  lappend point_pins "pt_data\[$i\]"
}
place_row $point_pins west 2.0 0.288 $pin_table

set pixel_pins [list px_valid px_ready px_last]
for {set i 0} {$i < 64} {incr i} {
  lappend pixel_pins "px_data\[$i\]"
}
place_row $pixel_pins east 2.0 0.48 $pin_table

set center_pins [list apb_psel apb_penable apb_pwrite apb_pready apb_pslverr]
foreach {bus width} {apb_paddr 12 apb_pwdata 32 apb_prdata 32} {
  for {set i 0} {$i < $width} {incr i} {
    lappend center_pins "$bus\[$i\]"
  }
}
# Chain 9 runs through the APB flops, so its pins stand next to the APB group.
lappend center_pins pclk presetn {scan_in[9]} {scan_out[9]} scan_en test_mode
foreach i {0 1 2 3 4 5 6 7 8 10 11 12} {
  lappend center_pins "scan_in\[$i\]" "scan_out\[$i\]"
}
lappend center_pins clk rst_n
# The 95th pin, amid the scan pins, lands on the die's center line.
place_row $center_pins south [expr {$die_width / 2 - 0.288 * 95}] 0.288 $pin_table
close $pin_table

# Rows, keep-outs and taps
# Rows stop 1.5 um short of a macro's sides and 0.54 um below it. The channels
# between slices are left to routing: rows there would be too short for taps.
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 1.5 -halo_width_y 0.54
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < 14000} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.5 -halo_width_y 0.54

report_design_area
write_db $::env(BUILD_DIR)/2_floorplan.odb
