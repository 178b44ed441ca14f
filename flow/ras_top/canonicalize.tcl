# The slices stay black boxes, but elaboration copies the slice's parameters
# onto each instance, and OpenROAD's Verilog reader rejects them. They are
# taken off here, whatever their names.
set selection $::env(DESIGN_NAME)/t:ras_slice
set names {}
foreach line [split [tee -q -s result.string dump $selection] \n] {
  if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
    dict set names $name 1
  }
}
foreach name [dict keys $names] {
  setparam -unset $name $selection
}

# Register arrays
# read_slang makes a memory of every unpacked array, and the memory passes then
# join neighbouring words and number them from zero, so the flip-flop holding
# weight[2][5] of a pixel divider comes out named weight[1][5]. We map the
# arrays to flip-flops here, before those passes, so each keeps its RTL name.
memory_collect
memory_map
