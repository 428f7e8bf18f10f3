#!/usr/bin/env python3
# Hold buffer chains of a final netlist

import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
REGISTER = re.compile(r"^(DFF|SDF)")
CLASSES = ["scan link", "flip-flop to SI and logic", "input port", "logic to D", "flip-flop to logic", "other"]


class ParseError(Exception):
    pass


def fail(message):
    print(f"FAIL hold_buffers: {message}")
    sys.exit(1)


HOLD_NAME = re.compile(r"^(hold|eco_round[0-9]+_hold_)")


def is_hold_name(name):
    """Tell a hold buffer of the repair or of the ECO rounds by its name."""
    return bool(HOLD_NAME.match(base_name(name)))


def base_name(name):
    """Give an instance's name below its hierarchy; repair cells sit inside modules."""
    return name.rsplit("/", 1)[-1]


def read_lef(paths):
    """Give each master's class and pin directions from LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None and len(words) > 1:
                    masters[name]["class"] = words[1]
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                    masters[name]["pins"][re.sub(r"\[\d+\]$", "", pin)] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def net_names(words):
    """Split a connection or concatenation into single net names."""
    if words and words[0] == "{":
        if words[-1] != "}":
            raise ParseError("unclosed concatenation")
        words = words[1:-1]
    names = []
    current = []
    for word in words + [","]:
        if word == ",":
            if current:
                names.append("".join(current))
            current = []
        else:
            current.append(word)
    return names


def read_netlist(path):
    """Give the ports (name to direction) and instances (name, master, pin to nets) of one module."""
    with open(path) as netlist:
        words = list(tokens(netlist.read()))
    if "module" not in words:
        raise ParseError("no module")
    ports = {}
    instances = []
    aliases = []
    statement = []
    position = words.index("module")
    while position < len(words) and words[position] != ";":
        position += 1
    position += 1
    for word in words[position:]:
        if word == "endmodule":
            break
        if word != ";":
            statement.append(word)
            continue
        if not statement:
            continue
        done = statement
        statement = []
        head = done[0]
        if head in ("input", "output", "inout"):
            width = None
            rest = done[1:]
            if rest and rest[0] == "[":
                if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
                    raise ParseError(f"bad range in {' '.join(done[:8])}")
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in net_names(rest):
                if width is None:
                    ports[name] = head
                else:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = head
        elif head in ("wire", "reg", "supply0", "supply1"):
            pass
        elif head == "assign":
            if "=" not in done:
                raise ParseError(f"bad assign {' '.join(done[:8])}")
            split = done.index("=")
            aliases.append((net_names(done[1:split]), net_names(done[split + 1:])))
        else:
            if len(done) < 4 or done[2] != "(" or done[-1] != ")":
                raise ParseError(f"cannot read statement {' '.join(done[:8])}")
            master, name = done[0], done[1]
            pins = {}
            body = done[3:-1]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or index + 2 >= len(body) or body[index + 2] != "(":
                    raise ParseError(f"cannot read the connections of {name}")
                pin = body[index + 1]
                depth = 0
                end = index + 2
                while end < len(body):
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                if depth != 0:
                    raise ParseError(f"unbalanced connection {pin} of {name}")
                pins[pin] = net_names(body[index + 3:end])
                index = end + 1
            instances.append((name, master, pins))
    else:
        raise ParseError("no endmodule")
    return ports, instances, aliases


def main():
    parser = argparse.ArgumentParser(description="Trace the hold buffer chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("lef", nargs="+", help="LEF files of every master in the netlist")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    print(f"hold_buffers: {len(masters)} masters from {len(args.lef)} LEF files")
    try:
        ports, instances, aliases = read_netlist(args.netlist)
    except (OSError, ParseError, ValueError) as error:
        fail(f"{args.netlist}: {error}")
    print(f"hold_buffers: {args.netlist}, {len(ports)} port bits, {len(instances)} instances")
    if not instances:
        fail(f"{args.netlist}: no instances")

    # Join the nets that assign statements tie together
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        for a, b in zip(left, right):
            parent[find(a)] = find(b)

    # Find each net's driver and loads
    drivers = {}
    loads = collections.defaultdict(list)
    kinds = {}
    for name, direction in ports.items():
        if direction == "input":
            drivers[find(name)] = ("port", name, "")
        else:
            loads[find(name)].append(("port", name, ""))
    missing = set()
    for name, master, pins in instances:
        view = masters.get(master)
        if view is None:
            missing.add(master)
            continue
        kinds[name] = master
        for pin, nets in pins.items():
            direction = view["pins"].get(pin)
            if direction is None:
                missing.add(f"{master}/{pin}")
                continue
            for net in nets:
                if re.match(r"\d+'", net):
                    continue
                if direction == "OUTPUT":
                    drivers[find(net)] = ("cell", name, pin)
                else:
                    loads[find(net)].append(("cell", name, pin))
    if missing:
        fail(f"no LEF view for {len(missing)} masters or pins, such as {sorted(missing)[0]}")

    def is_hold(end):
        return end[0] == "cell" and is_hold_name(end[1])

    def output_net(name):
        for pin, nets in instance_pins[name].items():
            if masters[kinds[name]]["pins"].get(pin) == "OUTPUT":
                return find(nets[0])
        return None

    instance_pins = {name: pins for name, master, pins in instances}
    holds = [name for name, master, pins in instances if is_hold_name(name)]
    if not holds:
        fail(f"{args.netlist}: no hold* cell")

    # Give the kind of a chain's driver or load
    def kind(end):
        if end[0] == "port":
            return "port"
        master = kinds[end[1]]
        if masters[master]["class"] == "BLOCK":
            return "macro"
        if REGISTER.match(master):
            return f"register {end[2]}"
        if base_name(end[1]).startswith("input"):
            return "input buffer"
        return "logic"

    # Trace each chain from a hold buffer that a cell or port other than a
    # hold buffer drives, through the hold buffers below it
    chains = collections.Counter()
    buffers = collections.Counter()
    other_kinds = collections.Counter()
    for head in holds:
        feed = instance_pins[head].get("A")
        driver = drivers.get(find(feed[0])) if feed else None
        if driver is None or is_hold(driver):
            continue
        count = 1
        ends = []
        pending = [output_net(head)]
        while pending:
            net = pending.pop()
            for load in loads.get(net, []):
                if is_hold(load):
                    count += 1
                    pending.append(output_net(load[1]))
                else:
                    ends.append(load)
        source = kind(driver)
        targets = {kind(end) for end in ends}
        if source == "register QN" and targets == {"register SI"}:
            label = "scan link"
        elif source == "register QN" and "register SI" in targets and targets <= {"register SI", "logic"}:
            label = "flip-flop to SI and logic"
        elif source == "port" and targets == {"input buffer"}:
            label = "input port"
        elif source in ("logic", "input buffer") and targets == {"register D"}:
            label = "logic to D"
        elif source.startswith("register") and targets and targets <= {"logic", "input buffer"}:
            label = "flip-flop to logic"
        else:
            label = "other"
            other_kinds[f"{source} to {', '.join(sorted(targets)) or 'nothing'}"] += 1
        chains[label] += 1
        buffers[label] += count
    traced = sum(buffers.values())
    if traced != len(holds):
        print(f"hold_buffers: {len(holds) - traced} hold buffers on no chain from a driver")

    # Count clock delay buffers by origin and the standard cells
    delays = collections.Counter()
    cells = 0
    for name, master, pins in instances:
        if masters[master]["class"] != "BLOCK":
            cells += 1
        base = base_name(name)
        if base.startswith("gate_delay_"):
            delays["gate_delay_* (clock tree stage)"] += 1
        elif base.startswith("leaf_delay_"):
            delays["leaf_delay_* (clock tree stage, top-tree leaves)"] += 1
        elif base.startswith("eco_clock_delay_"):
            delays["eco_clock_delay_* (ECO)"] += 1
        elif "delay" in base and not is_hold_name(name):
            delays["other delay buffers"] += 1

    print(f"{'Chain':<26} {'Chains':>8} {'Buffers':>8}")
    for label in CLASSES:
        print(f"{label:<26} {chains[label]:>8} {buffers[label]:>8}")
    print(f"{'all':<26} {sum(chains.values()):>8} {traced:>8}")
    for text, count in other_kinds.most_common():
        print(f"hold_buffers: other chain, {text}: {count}")
    for text in ("gate_delay_* (clock tree stage)", "leaf_delay_* (clock tree stage, top-tree leaves)",
                 "eco_clock_delay_* (ECO)", "other delay buffers"):
        print(f"hold_buffers: {text}: {delays[text]}")
    print(f"hold_buffers: {len(holds)} hold* cells, {cells} standard cells")
    print("hold_buffers: done")


if __name__ == "__main__":
    main()
