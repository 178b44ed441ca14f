# Revision r2 of the slice outline, 5% lower than r1
