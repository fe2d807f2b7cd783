"""Check on a netlist that each SRAM macro is clocked through its own clock gate.

The gate's enable must come from the same driver as the macro's ce_in, its
test enable from the scan_en port, and its clock from the clk_core port,
each through buffers or inverter pairs only.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="gpm_refine")
args = parser.parse_args()

OUTPUTS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "rd_out", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def fail(message):
    print(f"sram_gate_check: FAIL: {message}")
    sys.exit(1)


try:
    text = open(args.netlist).read()
except OSError as error:
    fail(str(error))
module = re.search(r"module\s+%s\b(.*?)endmodule" % re.escape(args.top), text, re.S)
if not module:
    fail(f"no module {args.top} in {args.netlist}")
body = module.group(1)
ports = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M))

cells = {}
driver = {}
for cell, name, connections in INSTANCE.findall(body):
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {}
    for pin, net in CONNECTION.findall(connections):
        pins[pin] = net.strip()
    cells[name.strip()] = (cell, pins)
    for pin, net in pins.items():
        if pin in OUTPUTS and not net.startswith("{"):
            driver[net] = (name.strip(), pin)
if not cells:
    fail(f"no cell instances read from {args.netlist}")


def root(net):
    """Follow a net back through buffers and inverter pairs to its source."""
    inverted = False
    for _ in range(200):
        if net in ports:
            return ("port " + net, inverted)
        if net not in driver:
            return ("undriven " + net, inverted)
        name, pin = driver[net]
        cell = cells[name][0]
        if re.match(r"(BUF|HB)", cell):
            net = cells[name][1]["A"]
        elif re.match(r"INV", cell):
            net = cells[name][1]["A"]
            inverted = not inverted
        else:
            return (f"{name}/{pin}", inverted)
    fail(f"no source found for {net} within 200 cells")


macros = [name for name, (cell, _) in cells.items() if cell.startswith("fakeram")]
if not macros:
    fail(f"no SRAM macro in {args.netlist}")
failures = []
for macro in sorted(macros):
    pins = cells[macro][1]
    clock_source, clock_inverted = root(pins["clk"])
    gate = clock_source.rsplit("/", 1)[0]
    if clock_inverted or not clock_source.endswith("/GCLK") or not cells[gate][0].startswith("ICG"):
        failures.append(f"{macro}: clock comes from {clock_source}, not from a clock gate")
        continue
    gate_pins = cells[gate][1]
    checks = [
        ("enable", root(gate_pins["ENA"]), root(pins["ce_in"])),
        ("test enable", root(gate_pins["SE"]), ("port scan_en", False)),
        ("clock", root(gate_pins["CLK"]), ("port clk_core", False)),
    ]
    for what, found, wanted in checks:
        verdict = "pass" if found == wanted else "FAIL"
        print(f"{macro:22s} {gate:40s} {what:12s} {found[0]}{' (inverted)' if found[1] else ''}  {verdict}")
        if found != wanted:
            failures.append(f"{macro}: the gate's {what} comes from {found[0]}, not from {wanted[0]}")
if failures:
    for line in failures:
        print(f"sram_gate_check: FAIL: {line}")
    sys.exit(1)
print(f"sram_gate_check: PASS: {len(macros)} macros, each behind its own gate")
