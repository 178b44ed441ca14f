# Outline r1 of the top after the leakage ECO

# Workload power at TT, bounded by the 1.0 figure of this outline. The
# leakage target itself is held by make leakage at SS.
[[goal]]
figure = "power_mw"
max = 468.666
