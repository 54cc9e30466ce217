#!/usr/bin/env python3
"""Scan shift simulation through every chain of the stitched netlist."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CHAIN_CLOCKS = ["clk"] * 8 + ["ring_clk"]
ROOT = Path(__file__).resolve().parent.parent

# Kit cells on scan and clock paths, and their models
MODELS = [
    (re.compile(r"SDFHx\d+_ASAP7_75t_\w+$"), "scan_model_flop"),
    (re.compile(r"ICGx\d+\w*_ASAP7_75t_\w+$"), "scan_model_clock_gate"),
    (re.compile(r"(BUFx\d+\w*|HB\dxp67)_ASAP7_75t_\w+$"), "scan_model_buffer"),
    (re.compile(r"INVx\d+\w*_ASAP7_75t_\w+$"), "scan_model_inverter"),
]

TOKEN = re.compile(
    r"\s*(?:(\\\S+)"                      # escaped identifier
    r"|([A-Za-z_][\w$]*(?:\[\d+\])?)"     # identifier or bit select
    r"|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)"   # constant
    r"|(\[\d+:\d+\])"                     # range
    r"|([(){}.,;=]))")
CONSTANT = re.compile(r"\d+'[bB][01xXzZ]+$")
COMMENT = re.compile(r"/\*.*?\*/|(?<!\S)//[^\n]*", re.S)


class CheckError(Exception):
    pass


def model_of(master):
    for pattern, model in MODELS:
        if pattern.match(master):
            return model
    return None


def read_directions(masters):
    """Pin directions of the used masters, from the kit's LEF files."""
    directions = {}
    for lef in sorted((PLATFORM / "lef").glob("*.lef")):
        macro = pin = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions.setdefault(macro, {})[pin] = words[1]
    missing = sorted(set(masters) - directions.keys())
    if missing:
        raise CheckError(f"no LEF in {PLATFORM / 'lef'} for {', '.join(missing)}")
    return directions


class Netlist:
    """A flat structural Verilog netlist as OpenROAD writes it."""

    def __init__(self, path):
        self.text = COMMENT.sub(" ", path.read_text())
        self.path = path
        self.module = None
        self.ports = {}          # bit name -> direction
        self.declarations = {}   # name -> its keyword and range
        self.instances = {}      # name -> (master, {pin: [net, ...]})
        self.assigns = {}        # net -> net it copies
        self.parse()

    def error(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise CheckError(f"{self.path}:{line}: {message}")

    def tokens(self):
        position = 0
        end = len(self.text.rstrip())
        while position < end:
            match = TOKEN.match(self.text, position)
            if not match:
                self.error(position, f"can't read '{self.text[position:position + 40].strip()}'")
            yield match.lastindex, match.group(match.lastindex), position
            position = match.end()

    def parse(self):
        statement, ended = [], False
        for kind, text, position in self.tokens():
            if ended:
                self.error(position, "text after endmodule")
            if text == "endmodule" and kind == 2:
                if statement:
                    self.error(position, "statement without ';' before endmodule")
                ended = True
                continue
            statement.append((kind, text, position))
            if text == ";":
                self.statement(statement[:-1])
                statement = []
        if statement:
            self.error(statement[0][2], "statement without ';'")
        if self.module is None or not ended:
            raise CheckError(f"{self.path}: no complete module")

    def statement(self, tokens):
        words = [text for _, text, _ in tokens]
        first, position = words[0], tokens[0][2]
        if first == "module":
            if self.module is not None:
                self.error(position, f"second module {words[1]}; the netlist must be flat")
            self.module = words[1]
        elif first in ("input", "output", "inout", "wire"):
            bits, names = None, words[1:]
            if names and tokens[1][0] == 4:
                high, low = map(int, names[0][1:-1].split(":"))
                bits, names = range(min(high, low), max(high, low) + 1), names[1:]
            for name in names[0::2]:
                self.declarations[name] = " ".join(words[:2] if bits else words[:1])
                if first != "wire":
                    for bit in (bits or [None]):
                        self.ports[name if bit is None else f"{name}[{bit}]"] = first
            if any(separator != "," for separator in names[1::2]):
                self.error(position, "can't read the declaration")
        elif first == "assign":
            if len(words) != 4 or words[2] != "=":
                self.error(position, "can't read the assign")
            self.assigns[words[1]] = words[3]
        elif len(tokens) >= 4 and tokens[0][0] in (1, 2) and tokens[1][0] in (1, 2) and words[2] == "(":
            self.instances[words[1]] = (first, self.connections(tokens[3:], position))
        else:
            self.error(position, f"can't read the statement starting '{' '.join(words[:4])}'")

    def connections(self, tokens, position):
        pins = {}
        words = [text for _, text, _ in tokens]
        index = 0
        while index < len(words) and words[index] == ".":
            pin = words[index + 1]
            if words[index + 2] != "(":
                self.error(position, f"can't read pin {pin}")
            close = words.index(")", index + 3)
            nets = [word for word in words[index + 3:close] if word not in ("{", "}", ",")]
            pins[pin] = nets
            index = close + 1
            if index < len(words) and words[index] == ",":
                index += 1
        if words[index:] != [")"]:
            self.error(position, "can't read the pin list")
        return pins


def trace(netlist, directions):
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                for net in nets:
                    drivers.setdefault(net, []).append((name, pin))

    def driver(net):
        if netlist.ports.get(net) == "input" or CONSTANT.match(net):
            return None
        if net in netlist.assigns:
            return ("assign", net)
        found = drivers.get(net, [])
        if len(found) != 1:
            raise CheckError(f"net {net} has {len(found)} drivers")
        return found[0]

    # Clock of a flop and the parity of its inversions, through buffers,
    # inverters and clock gates
    clock_roots = {}

    def clock_root(start):
        net, steps = start, []
        while net not in clock_roots:
            found = driver(net)
            if found is None:
                clock_roots[net] = (net, 0)
                break
            if len(steps) > 100:
                raise CheckError(f"clock net {start} loops")
            name, _ = found
            if name == "assign":
                steps.append((net, 0))
                net = netlist.assigns[net]
                continue
            master, pins = netlist.instances[name]
            model = model_of(master)
            if model not in ("scan_model_buffer", "scan_model_inverter", "scan_model_clock_gate"):
                raise CheckError(f"clock net {start} passes through {master} {name}")
            steps.append((net, int(model == "scan_model_inverter")))
            net = pins["CLK" if model == "scan_model_clock_gate" else "A"][0]
        root, parity = clock_roots[net]
        for step, inverting in reversed(steps):
            parity += inverting
            clock_roots[step] = (root, parity)
        return clock_roots[start]

    # Each chain from scan_out back to scan_in
    chains = []
    for index, clock in enumerate(CHAIN_CLOCKS):
        net, flops, inversions, path = f"scan_out[{index}]", [], 0, []
        seen = set()
        while net != f"scan_in[{index}]":
            if net in seen:
                raise CheckError(f"chain {index} loops at net {net}")
            seen.add(net)
            found = driver(net)
            if found is None:
                raise CheckError(f"chain {index} reaches {net}, not scan_in[{index}]")
            name, pin = found
            if name == "assign":
                net = netlist.assigns[net]
                continue
            master, pins = netlist.instances[name]
            model = model_of(master)
            path.append(name)
            if model == "scan_model_flop" and pin == "QN":
                flops.append(name)
                inversions += 1
                root, parity = clock_root(pins["CLK"][0])
                if root != clock or parity % 2:
                    raise CheckError(f"chain {index}: {name} is clocked by {'inverted ' if parity % 2 else ''}{root}, "
                                     f"expected {clock}")
                net = pins["SI"][0]
            elif model in ("scan_model_buffer", "scan_model_inverter"):
                inversions += model == "scan_model_inverter"
                net = pins["A"][0]
            else:
                raise CheckError(f"chain {index} passes through {master} {name} (pin {pin})")
        if not flops:
            raise CheckError(f"chain {index} holds no flop")
        chains.append({"flops": flops[::-1], "inversions": inversions, "path": path})

    # Every scan flop on exactly one chain
    on_chains = [flop for chain in chains for flop in chain["flops"]]
    scan_flops = [name for name, (master, _) in netlist.instances.items() if model_of(master) == "scan_model_flop"]
    if len(set(on_chains)) != len(on_chains):
        raise CheckError("a flop is on two chains")
    left_off = sorted(set(scan_flops) - set(on_chains))
    if left_off:
        raise CheckError(f"{len(left_off)} scan flops are on no chain, first {left_off[0]}")
    return chains, driver


def scan_view(netlist, chains, driver, path):
    """The chains with their clock and scan enable cones, on the cell models."""
    keep = set()
    for chain in chains:
        keep.update(chain["path"])

    def cone(net):
        while True:
            found = driver(net)
            if found is None:
                return
            name, _ = found
            if name == "assign":
                net = netlist.assigns[net]
                continue
            master, pins = netlist.instances[name]
            model = model_of(master)
            if name in keep or model not in ("scan_model_buffer", "scan_model_inverter", "scan_model_clock_gate"):
                return
            keep.add(name)
            if model == "scan_model_clock_gate":
                cone(pins["SE"][0])
                net = pins["CLK"][0]
            else:
                net = pins["A"][0]

    for name in list(keep):
        pins = netlist.instances[name][1]
        for pin in ("CLK", "SE"):
            if pin in pins:
                cone(pins[pin][0])

    def text(net):
        return net + " " if net.startswith("\\") else net

    nets, lines = set(), []
    for name in sorted(keep):
        master, pins = netlist.instances[name]
        connections = ", ".join(f".{pin}({text(pin_nets[0]) if pin_nets else ''})"
                                for pin, pin_nets in sorted(pins.items()))
        lines.append(f"  {model_of(master)} {text(name)} ({connections});")
        nets.update(net for connection in pins.values() for net in connection)
    for net, source in netlist.assigns.items():
        lines.append(f"  assign {text(net)} = {text(source)};")
        nets.update((net, source))

    bases = {re.sub(r"\[\d+\]$", "", net) if not net.startswith("\\") else net for net in nets}
    declarations = [f"  {kind} {text(name)};" for name, kind in netlist.declarations.items()
                    if name in bases or not kind.startswith("wire")]
    ports = sorted({re.sub(r"\[\d+\]$", "", port) for port in netlist.ports})
    path.write_text(f"module {netlist.module} ({', '.join(ports)});\n" + "\n".join(declarations + lines)
                    + "\nendmodule\n")
    return len(keep)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "scan_shift")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    if not arguments.netlist.is_file():
        raise CheckError(f"no netlist {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    directions = read_directions({master for master, _ in netlist.instances.values()})
    chains, driver = trace(netlist, directions)
    for index, chain in enumerate(chains):
        print(f"scan: chain {index} on {CHAIN_CLOCKS[index]}: {len(chain['flops'])} flops, "
              f"{chain['inversions'] - len(chain['flops'])} inverters, "
              f"{chain['flops'][0]} to {chain['flops'][-1]}")

    view = arguments.out / "scan_view.v"
    cells = scan_view(netlist, chains, driver, view)
    print(f"scan: {cells} cells on scan, clock and scan enable paths in {view}")

    # Simulation
    binary = arguments.out / "scan_shift.vvp"
    log = arguments.out / "scan_shift.log"
    for stale in (binary, log):
        stale.unlink(missing_ok=True)
    sources = [ROOT / "tests" / "scan_cell_models.v", view, ROOT / "tests" / "scan_shift_tb.sv"]
    subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(binary), *map(str, sources)], check=True)
    plusargs = []
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={len(chain['flops'])}", f"+invert{index}={chain['inversions'] % 2}"]
    result = subprocess.run(["vvp", "-n", str(binary), *plusargs], capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    print(result.stdout, end="")
    lines = result.stdout.splitlines()
    return 0 if result.returncode == 0 and "SCAN PASS" in lines and not any(
        line.startswith("SCAN FAIL") for line in lines) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, subprocess.CalledProcessError) as error:
        print(f"scan: FAIL {error}", file=sys.stderr)
        sys.exit(1)
