"""Bad input for the flat timing check: a large series resistance at one slice's clock pin"""
import sys

source, target, slice_name = sys.argv[1], sys.argv[2], sys.argv[3]
extra_ohms = float(sys.argv[4]) if len(sys.argv) > 4 else 100000.0

# Name map index of the slice instance
index = None
with open(source) as spef:
    for line in spef:
        if line.startswith("*D_NET"):
            break
        fields = line.split()
        if len(fields) == 2 and fields[1] == slice_name:
            index = fields[0]
if index is None:
    sys.exit(f"{slice_name} is not in the name map of {source}")
pin = f"{index}:clk"

# Raise the resistor that ends on the slice's clock pin
raised = 0
section = ""
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            section = fields[0]
        elif section == "*RES" and len(fields) == 4 and pin in fields[1:3]:
            line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) + extra_ohms:g}\n"
            raised += 1
        out.write(line)
if raised != 1:
    sys.exit(f"expected one resistor on {pin}, found {raised}")
print(f"{slice_name}/clk: {extra_ohms:g} ohm added in series")
