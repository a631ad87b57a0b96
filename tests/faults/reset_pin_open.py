# Leaves the reset input of the gate in front of the wb_last register open in a netlist
import os
import re
import sys

sys.path.insert(0, "scripts")
import netlist  # noqa: E402

REGISTER = "u_output.wb_last$_DFFE_PP_"
TREE = "rst_tree_main_"
BUFFERS = ("BUF", "HB", "INV", "CKINV")

path = sys.argv[1]
design = netlist.load(path)

drivers = {}
for instance in design.instances:
    for pin in ("Y", "QN"):
        bits = instance[2].get(pin, [])
        if len(bits) == 1:
            drivers[bits[0]] = instance
registers = {name: pins for cell, name, pins in design.instances if name == REGISTER}
if len(registers) != 1:
    sys.exit(f"reset_pin_open: no register {REGISTER} in {path}")


def from_tree(net):
    """Whether net comes from a register of the main reset tree through buffers and inverters."""
    for _ in range(32):
        if net not in drivers:
            return False
        cell, name, pins = drivers[net]
        if name.startswith(TREE):
            return True
        if not cell.startswith(BUFFERS):
            return False
        net = pins["A"][0]
    return False


# GATE AND PIN
gate_cell, gate, pins = drivers[registers[REGISTER]["D"][0]]
reset_pins = [pin for pin, bits in pins.items() if pin != "Y" and len(bits) == 1 and from_tree(bits[0])]
if len(reset_pins) != 1:
    sys.exit(f"reset_pin_open: {gate} has {len(reset_pins)} inputs from the reset tree, expected 1")
reset_pin = reset_pins[0]

# EDIT
with open(path) as handle:
    text = handle.read()
name = re.escape(gate) if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", gate) else r"\\" + re.escape(gate)
connection = re.compile(r"(\s" + re.escape(gate_cell) + r"\s+" + name + r"\s+\([^;]*?\." + reset_pin + r"\()([^()]*)(\))")
text, count = connection.subn(r"\g<1>\g<3>", text)
if count != 1:
    sys.exit(f"reset_pin_open: {count} connections of {gate}.{reset_pin} in {path}, expected 1")

# Written to a new file and moved over, so that a linked copy of the netlist keeps its own
with open(path + ".fault", "w") as handle:
    handle.write(text)
os.replace(path + ".fault", path)
print(f"reset_pin_open: {gate_cell} {gate} drives {REGISTER}, its pin {reset_pin} left open in {path}")
