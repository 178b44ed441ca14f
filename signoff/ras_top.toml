# Raster unit top with its four slices
include = ["signoff/ras_top.limits.toml", "signoff/ras_top.common.toml", "signoff/ras_top.$rev.toml"]
# Each revision is its own variant, so that runs/signoff.csv keeps a row
# set for each outline.
name = "ras_top-$rev"
design = "design.json"
patience = 4

[vars]
rev = "r1"

[files]
synth = "build/ras_top/r1/1_synth.v"
odb = "build/ras_top/$rev/9_final.odb"
gds = "build/ras_top/$rev/9_final.gds"

[[macro]]
name = "ras_slice"
lef = "build/ras_slice/$rev/ras_slice.lef"
gds = "build/ras_slice/$rev/9_final.gds"
lib = { slow = "build/ras_slice/$rev/ras_slice_slow.lib", typical = "build/ras_slice/$rev/ras_slice_typical.lib", fast = "build/ras_slice/$rev/ras_slice_fast.lib" }

# Pin order of both levels, committed for integration, against the table
# that make handoff writes from this outline's final databases
[[rebuilt]]
committed = "doc/pin_order_$rev.tsv"
built = "build/handoff/$rev/pin_order.tsv"
