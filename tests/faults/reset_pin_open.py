# Leaves the reset input of the gate nearest the wb_last register open in a netlist
import os
import re
import sys

sys.path.insert(0, "scripts")
import netlist  # noqa: E402

REGISTER = "u_output.u_slice.g_flags.flags[1]$_DFFE_PP_"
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
# The gate nearest the register's D input, in its cone of logic and not
# behind another register, with exactly one input from the reset tree
def reset_inputs(pins):
    return [pin for pin, bits in pins.items() if pin not in ("Y", "QN") and len(bits) == 1 and from_tree(bits[0])]


front = [registers[REGISTER]["D"][0]]
seen = set(front)
found = None
for _ in range(8):
    for net in front:
        if net in drivers and "QN" not in drivers[net][2] and len(reset_inputs(drivers[net][2])) == 1:
            found = drivers[net]
            break
    if found:
        break
    following = []
    for net in front:
        if net not in drivers or "QN" in drivers[net][2]:
            continue
        for pin, bits in drivers[net][2].items():
            if pin != "Y" and len(bits) == 1 and bits[0] not in seen:
                seen.add(bits[0])
                following.append(bits[0])
    front = following
if found is None:
    sys.exit(f"reset_pin_open: no gate with one input from the reset tree in front of {REGISTER}")
gate_cell, gate, pins = found
reset_pin = reset_inputs(pins)[0]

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
print(f"reset_pin_open: {gate_cell} {gate} feeds {REGISTER}, its pin {reset_pin} left open in {path}")
