# Raster slice after the leakage ECO of release 1.1
include = ["signoff/ras_slice.limits.toml", "signoff/ras_slice.common.toml", "signoff/ras_slice_leakage.$rev.toml"]
name = "ras_slice-$rev-leakage"
design = "designs/ras_slice.json"

[vars]
rev = "r1"

[files]
synth = "build/ras_slice/r1/1_synth.v"
odb = "build/leakage/ras_slice/$rev/9_final.odb"
gds = "build/leakage/ras_slice/$rev/9_final.gds"

# The ECO only swaps cells between flavors of one footprint, so everything
# but the cells' masters is the outline's 1.0 final database.
[frozen]
start = "build/ras_slice/$rev/9_final.odb"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
