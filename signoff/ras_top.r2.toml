# Revision r2 of the top outline, 5% lower than r1
