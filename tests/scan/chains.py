#!/usr/bin/env python3

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?"


# Instances of one module with their pin connections, by net
class Netlist:

    # Empty module
    def __init__(self, name):
        self.name = name
        self.instances = {}
        self.loads = {}

    # Record a connection of a pin bit to a net
    def connect(self, instance, pin, net):
        self.instances[instance][1][pin] = net
        if pin.split("[")[0] not in OUTPUT_PINS:
            self.loads.setdefault(net, []).append((instance, pin))


# PARSING
# Plain net name of an identifier, without the escape and spaces
def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return re.sub(r"\s+", "", token)


# Bits of a connection: a concatenation is written most significant first
def connection_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(t) for t in re.findall(IDENTIFIER, text[1:-1])]
    if text == "":
        return []
    return [net_name(text)]


# Pin connections of an instance body, as (pin, [bits])
def pin_connections(body):
    pins = []
    for match in re.finditer(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", body):
        pins.append((match.group(1), connection_bits(match.group(2))))
    return pins


# Every module of a netlist file
def parse(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        netlist = Netlist(match.group(1))
        for statement in match.group(3).split(";"):
            parse_statement(netlist, statement.strip())
        modules[netlist.name] = netlist
    return modules


# One statement: instances are kept, declarations are skipped
def parse_statement(netlist, statement):
    if statement == "" or re.match(r"(input|output|inout|wire)\b", statement):
        return
    if statement.startswith("assign"):
        left, right = statement[len("assign"):].split("=")
        name = "assign:" + net_name(left)
        netlist.instances[name] = ("assign", {})
        netlist.connect(name, "A", net_name(right))
        netlist.connect(name, "Y", net_name(left))
        return
    match = re.match(r"(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
    if not match:
        raise ValueError(f"cannot parse: {statement[:80]}")
    cell, instance, body = match.groups()
    instance = net_name(instance)
    netlist.instances[instance] = (cell, {})
    for pin, bits in pin_connections(body):
        if len(bits) == 1:
            netlist.connect(instance, pin, bits[0])
        else:
            for index, bit in enumerate(reversed(bits)):
                netlist.connect(instance, f"{pin}[{index}]", bit)


# TRACING
# Is the cell a buffer or an inverter, and does it invert
def pass_through(cell):
    if cell == "assign" or cell.startswith("BUF") or cell.startswith("HB"):
        return False
    if cell.startswith("INV"):
        return True
    return None


# Scan sinks of a net through buffers and inverters: (instance or port, pin, inversions)
def scan_sinks(netlist, net, parity, seen):
    sinks = []
    if re.match(r"scan_out\[\d+\]$", net):
        sinks.append((None, net, parity))
    for instance, pin in netlist.loads.get(net, []):
        cell, pins = netlist.instances[instance]
        inverts = pass_through(cell)
        if cell.startswith("SDF") and pin == "SI":
            sinks.append((instance, pin, parity))
        elif re.match(r"scan_in\[\d+\]$", pin):
            sinks.append((instance, pin, parity))
        elif inverts is not None and pin == "A" and pins.get("Y") not in seen:
            seen.add(pins["Y"])
            sinks.extend(scan_sinks(netlist, pins["Y"], parity ^ inverts, seen))
    return sinks


# Follow one chain: the flops in order, the inversions and the scan_out bit reached
def trace_chain(netlist, bit, partitions):
    net = f"scan_in[{bit}]"
    flops = []
    parity = 0
    visited = set()
    while True:
        sinks = scan_sinks(netlist, net, parity, {net})
        if len(sinks) != 1:
            names = [f"{s[0]}.{s[1]}" for s in sinks]
            return flops, parity, None, f"net {net} reaches {len(sinks)} scan sinks {names[:4]}"
        instance, pin, parity = sinks[0]
        if instance is None:
            return flops, parity, int(pin[len("scan_out["):-1]), None
        if instance in visited:
            return flops, parity, None, f"loop at {instance}"
        visited.add(instance)
        cell, pins = netlist.instances[instance]
        if cell in partitions:
            inner = int(pin[len("scan_in["):-1])
            length, inverts, end = partitions[cell][inner]
            flops.extend([f"{instance}/chain{inner}"] * length)
            parity ^= inverts
            net = pins[f"scan_out[{end}]"]
        else:
            flops.append(instance)
            parity ^= 1
            net = pins["QN"]


# Flops whose SE is not reached from scan_en through buffers
def enable_misses(netlist):
    reached = set()
    nets = ["scan_en"]
    while nets:
        net = nets.pop()
        for instance, pin in netlist.loads.get(net, []):
            cell, pins = netlist.instances[instance]
            if pin == "SE":
                reached.add(instance)
            elif pass_through(cell) is False and pin == "A" and "Y" in pins:
                nets.append(pins["Y"])
    flops = [name for name, (cell, _) in netlist.instances.items() if cell.startswith("SDF")]
    return [name for name in flops if name not in reached]


# Scan input bits of the module, from the nets connected to its loads
def scan_bits(netlist):
    bits = set()
    for net in netlist.loads:
        match = re.match(r"scan_in\[(\d+)\]$", net)
        if match:
            bits.add(int(match.group(1)))
    return sorted(bits)


# Chain table of a partition file written by this script
def read_table(path):
    chains = {}
    for line in open(path):
        bit, length, inverts, end = (int(field) for field in line.split()[:4])
        chains[bit] = (length, inverts, end)
    return chains


# Trace every chain of one module and write its table
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("table", help="output: bit, flops, inversions mod 2, scan_out bit")
    parser.add_argument("--partition", nargs=2, action="append", default=[],
                        metavar=("MODULE", "TABLE"), help="chain table of a partition instance")
    arguments = parser.parse_args()

    modules = parse(arguments.netlist)
    netlist = modules[arguments.module]
    partitions = {name: read_table(path) for name, path in arguments.partition}

    # CHAINS
    failed = 0
    chained = 0
    rows = []
    for bit in scan_bits(netlist):
        flops, parity, end, error = trace_chain(netlist, bit, partitions)
        if error or end != bit:
            print(f"CHECK FAIL trace scan_in[{bit}]: {error or f'ends at scan_out[{end}]'}"
                  f" after {len(flops)} flops")
            failed += 1
            continue
        own = [name for name in flops if "/chain" not in name]
        chained += len(own)
        rows.append(f"{bit} {len(flops)} {parity} {end}\n")
        print(f"CHAIN {arguments.module} scan_in[{bit}]: {len(flops)} flops, inverts {parity}")

    # UNCHAINED AND UNENABLED FLOPS
    cells = [cell for cell, _ in netlist.instances.values()]
    scan_flops = sum(1 for cell in cells if cell.startswith("SDF"))
    plain_flops = sum(1 for cell in cells if cell.startswith("DFF") or cell.startswith("ASYNC"))
    misses = enable_misses(netlist)
    verdict = "FAIL" if chained != scan_flops or misses else "PASS"
    print(f"CHECK {verdict} trace: {chained} of {scan_flops} scan flops chained, "
          f"{plain_flops} flops without scan, {len(misses)} scan flops without scan_en on SE")
    if verdict == "FAIL":
        failed += 1
        for name in misses[:4]:
            print(f"  no scan_en on SE of {name}")

    with open(arguments.table, "w") as table:
        table.writelines(rows)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
