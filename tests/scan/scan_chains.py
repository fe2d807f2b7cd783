import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, top):
        self.parent = {}
        self.cells = {}
        self.loads = {}
        self.ports = {}
        self.read(path, top)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def read(self, path, top):
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0
        while position < len(stream) and not (stream[position] == "module" and stream[position + 1] == top):
            position += 1
        if position >= len(stream):
            sys.exit(f"scan_chains: FAIL: no module {top} in {path}")
        while stream[position] != ";":
            position += 1
        position += 1

        def net_at(index):
            name = stream[index]
            if index + 3 < len(stream) and stream[index + 1] == "[" and stream[index + 3] == "]":
                return f"{name}[{stream[index + 2]}]", index + 4
            return name, index + 1

        while stream[position] != "endmodule":
            word = stream[position]
            if word in ("input", "output", "inout", "wire"):
                end = stream.index(";", position)
                declaration = stream[position + 1:end]
                low = high = None
                if declaration and declaration[0] == "[":
                    high, low = int(declaration[1]), int(declaration[3])
                    declaration = declaration[5:]
                if word != "wire":
                    for name in declaration:
                        if name == ",":
                            continue
                        if low is None:
                            self.ports[name] = name
                        else:
                            for bit in range(min(low, high), max(low, high) + 1):
                                self.ports[f"{name}[{bit}]"] = f"{name}[{bit}]"
                position = end + 1
            elif word == "assign":
                left, position = net_at(position + 1)
                right, position = net_at(position + 1)
                self.join(left, right)
                position = stream.index(";", position) + 1
            else:
                cell, name = word, stream[position + 1]
                position += 3
                pins = {}
                while stream[position] != ")":
                    if stream[position] == ".":
                        pin = stream[position + 1]
                        position += 3
                        if stream[position] != ")":
                            pins[pin], position = net_at(position)
                        position += 1
                    else:
                        position += 1
                position = stream.index(";", position) + 1
                self.cells[name] = (cell, pins)

        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    self.loads.setdefault(self.find(net), []).append((name, pin))

    def reached(self, net):
        """Scan inputs and nets reached from a net through buffers and inverters, with the inversions on the way."""
        found = []
        seen = set()
        queue = [(self.find(net), 0)]
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            found.append(("net", net, inversions))
            for name, pin in self.loads.get(net, []):
                cell, pins = self.cells[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif REPEATER.match(cell) and "Y" in pins:
                    queue.append((self.find(pins["Y"]), inversions + bool(INVERTER.match(cell))))
        return found


def trace(netlist, index):
    scan_in = f"scan_in[{index}]"
    scan_out = netlist.find(f"scan_out[{index}]")
    if scan_in not in netlist.ports:
        return None, f"chain {index}: the netlist has no port {scan_in}"
    flops = []
    parity = 0
    net = scan_in
    while True:
        found = netlist.reached(net)
        next_flops = [(name, inversions) for kind, name, inversions in found if kind == "flop"]
        at_output = [inversions for kind, name, inversions in found if kind == "net" and name == scan_out]
        targets = len(next_flops) + len(at_output)
        last = flops[-1] if flops else scan_in
        if targets == 0:
            return None, f"chain {index}: broken after {last} ({len(flops)} flops), nothing carries on to a scan input or to scan_out[{index}]"
        if targets > 1:
            return None, f"chain {index}: forks after {last} ({len(flops)} flops), into {targets} scan inputs or ports"
        if at_output:
            parity += at_output[0]
            return (flops, parity % 2), None
        name, inversions = next_flops[0]
        if name in flops:
            return None, f"chain {index}: loops back to {name}"
        flops.append(name)
        parity += inversions + 1
        net = netlist.cells[name][1].get("QN")
        if net is None:
            return None, f"chain {index}: {name} has no QN connection"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="gpm_refine")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--order", help="file for the flops of each chain, in shift order")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.top)
    scan_flops = {name for name, (cell, pins) in netlist.cells.items() if SCAN_FLOP.match(cell)}
    failures = []
    chained = set()
    order = []
    for index in range(arguments.chains):
        chain, failure = trace(netlist, index)
        if failure:
            failures.append(failure)
            continue
        flops, parity = chain
        chained.update(flops)
        order.append((index, flops))
        print(f"{index} {len(flops)} {parity}")
        print(f"scan_chains: chain {index}: {len(flops)} flops, output {'inverted' if parity else 'true'}", file=sys.stderr)

    print(f"scan_chains: {len(chained)} of {len(scan_flops)} scan flops are on a chain", file=sys.stderr)
    off_chain = sorted(scan_flops - chained)
    if off_chain and not failures:
        failures.append(f"{len(off_chain)} scan flops on no chain, the first {off_chain[0]}")
    if arguments.order:
        with open(arguments.order, "w") as handle:
            for index, flops in order:
                for position, name in enumerate(flops):
                    handle.write(f"{index}\t{position}\t{name}\n")
    for failure in failures:
        print(f"scan_chains: FAIL: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
