# Raster unit top after the leakage ECO of release 1.1, with its ECO'd slices
include = ["signoff/ras_top.limits.toml", "signoff/ras_top.common.toml", "signoff/ras_top_leakage.$rev.toml"]
name = "ras_top-$rev-leakage"
design = "design.json"
patience = 4

[vars]
rev = "r1"

[files]
synth = "build/ras_top/r1/1_synth.v"
odb = "build/leakage/ras_top/$rev/9_final.odb"
gds = "build/leakage/ras_top/$rev/9_final.gds"

[[macro]]
name = "ras_slice"
lef = "build/leakage/ras_slice/$rev/ras_slice.lef"
gds = "build/leakage/ras_slice/$rev/9_final.gds"
lib = { slow = "build/leakage/ras_slice/$rev/ras_slice_slow.lib", typical = "build/leakage/ras_slice/$rev/ras_slice_typical.lib", fast = "build/leakage/ras_slice/$rev/ras_slice_fast.lib" }

# The ECO only swaps cells between flavors of one footprint, so everything
# but the cells' masters is the outline's 1.0 final database.
[frozen]
start = "build/ras_top/$rev/9_final.odb"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]

# Pin order of both levels against the hand-off of the ECO'd databases
[[rebuilt]]
committed = "doc/pin_order_$rev.tsv"
built = "build/leakage/handoff/$rev/pin_order.tsv"
