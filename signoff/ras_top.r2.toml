# Revision r2 of the top outline, 5% lower than r1

# r2 is r1's netlist and chain order on a lower outline, so its ports, pins
# and logic are held to r1's final database.
[frozen]
start = "build/ras_top/r1/9_final.odb"
keep = ["ports", "logic", "pins", "pin_order"]
