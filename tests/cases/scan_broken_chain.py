import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy a scan-stitched netlist with one chain broken")
parser.add_argument("netlist")
parser.add_argument("output")
action = parser.add_mutually_exclusive_group(required=True)
action.add_argument("--cut", type=int, metavar="CHAIN", help="tie the scan input of the chain's middle flip-flop low")
action.add_argument("--bypass", type=int, nargs=2, metavar=("CHAIN", "COUNT"),
                    help="route the chain around COUNT flip-flops from its middle")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
instance_pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
outputs = {"X", "Y", "Q", "GCLK", "LO", "HI"}

instances = {}
drivers = {}
for match in instance_pattern.finditer(text):
    cell, name = match.group(1), match.group(2).strip()
    pins = dict(pin_pattern.findall(match.group(3)))
    instances[name] = (cell, pins, match.span())
    for pin, net in pins.items():
        if pin in outputs:
            drivers[net] = name

# a port whose net has another name is joined to it by an assign
aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M))

# walk the chain back from its output through assigns, buffers and lockup latches
chain = arguments.cut if arguments.cut is not None else arguments.bypass[0]
net = f"scan_out[{chain}]"
flops = []
while not net.startswith("scan_in["):
    if net not in drivers and net in aliases:
        net = aliases[net]
        continue
    if net not in drivers:
        sys.exit(f"chain {chain}: {net} has no driver")
    name = drivers[net]
    cell, pins, _ = instances[name]
    if "__sdf" in cell:
        flops.append(name)
        net = pins["SCD"]
    elif "__dlxtn" in cell:
        net = pins["D"]
    elif re.search(r"__(clk)?buf_", cell):
        net = pins["A"]
    else:
        sys.exit(f"chain {chain}: {net} is driven by {cell} {name}")
flops.reverse()

middle = len(flops) // 2
if arguments.cut is not None:
    target, new_net = flops[middle], "1'b0"
else:
    count = arguments.bypass[1]
    target, new_net = flops[middle + count], instances[flops[middle]][1]["SCD"]

start, end = instances[target][2]
old_pin = re.compile(r"\.SCD\(\s*" + re.escape(instances[target][1]["SCD"]) + r"\s*\)")
# an escaped identifier ends at white space
spacing = " " if new_net.startswith("\\") else ""
patched, replaced = old_pin.subn(lambda match: f".SCD({new_net}{spacing})", text[start:end])
if replaced != 1:
    sys.exit(f"{target}: scan input not found")
open(arguments.output, "w").write(text[:start] + patched + text[end:])
print(f"chain {chain}: {len(flops)} flip-flops, scan input of {target} (position {flops.index(target) + 1}) now {new_net}")
