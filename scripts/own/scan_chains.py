#!/usr/bin/env python3
# Scan chain tracer
#
# Usage: scan_chains.py NETLIST OUT_FILE
# Traces each chain of the stitched netlist back from scan_out[i] to scan_in[i]
# through the SI and QN pins of the scan flops and through buffers and
# inverters, then writes the lengths and inversions as simulator plusargs.
import re
import sys

CHAINS = 8

if len(sys.argv) != 3:
    sys.exit("usage: scan_chains.py NETLIST OUT_FILE")
netlist_path, out_path = sys.argv[1:]

with open(netlist_path) as handle:
    text = handle.read()

# Read the top module's instances and assignments
top = re.search(r"^module\s+ide_tx\b.*?^endmodule", text, re.S | re.M)
if not top:
    sys.exit(f"scan_chains: no module ide_tx in {netlist_path}")
body = top.group(0)

identifier = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + identifier + r")\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*(" + identifier + r")\s*\)")
assign_pattern = re.compile(r"^\s*assign\s+(" + identifier + r")\s*=\s*(" + identifier + r")\s*;", re.M)


def clean(net):
    return net.strip()


aliases = {}
for lhs, rhs in assign_pattern.findall(body):
    aliases[clean(lhs)] = clean(rhs)

drivers = {}
instances = {}
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
for cell, name, pins in instance_pattern.findall(body):
    if cell in keywords:
        continue
    connections = {pin: clean(net) for pin, net in pin_pattern.findall(pins)}
    instances[name] = (cell, connections)
    for pin in ("Y", "QN", "Q"):
        if pin in connections:
            drivers[connections[pin]] = name

scan_flops = sum(1 for cell, _ in instances.values() if cell.startswith("SDF"))
print(f"scan_chains: {len(instances)} instances, {scan_flops} scan flops in {netlist_path}")


def resolve(net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


# Walk each chain from its output back to its input
failures = 0
results = []
visited = set()
for chain in range(CHAINS):
    net = resolve(f"scan_out[{chain}]")
    length = 0
    inverters = 0
    error = None
    while net != f"scan_in[{chain}]":
        name = drivers.get(net)
        if name is None:
            error = f"net {net} has no flop, buffer or inverter driving it"
            break
        cell, connections = instances[name]
        if cell.startswith("SDFH") and connections.get("QN") == net:
            if name in visited:
                error = f"flop {name} is reached twice"
                break
            visited.add(name)
            length += 1
            net = connections.get("SI")
        elif re.match(r"(BUF|HB)", cell) and "A" in connections:
            net = connections["A"]
        elif re.match(r"INV", cell) and "A" in connections:
            inverters += 1
            net = connections["A"]
        else:
            error = f"net {net} is driven by {cell} {name}, which is no chain element"
            break
        if net is None:
            error = f"the SI pin of {name} is open or tied to a constant"
            break
        net = resolve(net)
    if error or length == 0:
        failures += 1
        print(f"scan_chains: chain {chain} FAILED after {length} flops: {error or 'no flops'}")
        continue
    # Each SDFH flop inverts once, because it has only QN
    invert = (length + inverters) % 2
    results.append((chain, length, invert))
    print(f"scan_chains: chain {chain} has {length} flops and {inverters} inverters, output inverted {invert}")

if failures:
    print(f"scan_chains: FAIL, {failures} chains could not be traced")
    sys.exit(1)
if len(visited) != scan_flops:
    print(f"scan_chains: FAIL, {scan_flops - len(visited)} of {scan_flops} scan flops lie on no chain")
    sys.exit(1)

# Write the plusargs for the testbench
with open(out_path, "w") as handle:
    for chain, length, invert in results:
        handle.write(f"+length{chain}={length} +invert{chain}={invert}\n")
print(f"scan_chains: wrote {out_path}")
