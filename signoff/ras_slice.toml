# Raster slice, hardened once and placed four times
include = ["signoff/ras_slice.limits.toml", "signoff/ras_slice.common.toml", "signoff/ras_slice.$rev.toml"]
# Each revision is its own variant, so that runs/signoff.csv keeps a row
# set for each outline.
name = "ras_slice-$rev"
design = "designs/ras_slice.json"

[vars]
rev = "r1"

[files]
synth = "build/ras_slice/r1/1_synth.v"
odb = "build/ras_slice/$rev/9_final.odb"
gds = "build/ras_slice/$rev/9_final.gds"
