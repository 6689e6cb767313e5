#!/usr/bin/env python3
"""Shift a pseudo-random pattern through the eight scan chains of a netlist."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

CELLS = "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAMS = "sky130A/libs.ref/sky130_sram_macros/verilog"
SRAM_MODELS = [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
]
CHAINS = 8

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdf\w+_\d+$")
STORAGE = re.compile(r"^sky130_fd_sc_hd__(df|edf|dl|sedf)[a-z]+_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\dp)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
TOKEN = re.compile(
    r"\\(\S+)|(//[^\n]*|/\*.*?\*/|\(\*.*?\*\))|([A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)",
    re.DOTALL,
)

failures = 0


def report(ok, text):
    global failures
    print(("pass " if ok else "FAIL ") + text, flush=True)
    if not ok:
        failures += 1


def finish():
    print(f"scan_shift: {failures} failures" if failures else "scan_shift: all passed")
    sys.exit(1 if failures else 0)


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.inputs = set()
        self.outputs = set()
        tokens = []
        for match in TOKEN.finditer(open(path).read()):
            if match.group(2) is None:
                tokens.append(match.group(1) or match.group(3) or match.group(4))
        self.tokens = tokens
        self.index = 0
        self.parse()

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise ValueError("the netlist ends early")
        token = self.tokens[self.index]
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}' but found '{token}' (token {self.index})")
        self.index += 1
        return token

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def parse(self):
        while self.peek() != "module":
            self.take()
        self.take("module")
        self.take()
        self.skip_group()
        self.take(";")
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(word)
            elif word == "assign":
                target = self.expression("=")
                self.take("=")
                source = self.expression(";")
                self.take(";")
                if target and source:
                    self.driver[target] = (None, source)
            else:
                self.instance(word)

    def skip_group(self):
        if self.peek() != "(":
            return
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bits = range(min(high, low), max(high, low) + 1)
        while True:
            name = self.take()
            names = [f"{name}[{bit}]" for bit in bits] if bits else [name]
            if kind == "input":
                self.inputs.update(names)
            elif kind == "output":
                self.outputs.update(names)
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise ValueError(f"expected ',' or ';' after {name} but found '{separator}'")

    # one bit as "name" or "name[n]", anything wider or constant as None
    def expression(self, stop):
        parts = []
        depth = 0
        while depth or self.peek() not in (stop, ")", ","):
            token = self.take()
            depth += token in ("(", "{")
            depth -= token in (")", "}")
            parts.append(token)
        if len(parts) == 1 and re.match(r"^[^\d'{]", parts[0]):
            return parts[0]
        if len(parts) == 4 and parts[1] == "[" and parts[3] == "]" and parts[2].isdigit():
            return f"{parts[0]}[{parts[2]}]"
        return None

    def instance(self, cell):
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            net = self.expression(")") if self.peek() != ")" else None
            self.take(")")
            pins[pin] = net
            if pin in OUTPUT_PINS and net:
                self.driver[net] = (name, pin)
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells[name] = cell
        self.pins[name] = pins

    # the clock port behind a net, through buffers, inverters and clock gates
    def clock_of(self, net, seen=None):
        seen = seen or set()
        while net not in self.inputs:
            if net in seen or net not in self.driver:
                return f"no clock port ({net})"
            seen.add(net)
            name, pin = self.driver[net]
            if name is None:
                net = pin
                continue
            cell = self.cells[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pins[name].get("A")
            elif CLOCK_GATE.match(cell) and pin == "GCLK":
                net = self.pins[name].get("CLK")
            else:
                return f"{cell} {name}"
        return net


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line.strip():
            continue
        fields = [field[1:-1] if field.startswith("{") else field for field in re.findall(r"\{[^}]*\}|\S+", line)]
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise ValueError(f"line {number} is not 'number clock length first last': {line}")
        chains[int(fields[0])] = {
            "clock": fields[1],
            "length": int(fields[2]),
            "first": fields[3].replace("\\", ""),
            "last": fields[4].replace("\\", ""),
        }
    return chains


# walk back from scan_out[n] to scan_in[n] through buffers and scan flops
def trace(netlist, number):
    net = f"scan_out[{number}]"
    flops = []
    inverted = 0
    seen = set()
    while net != f"scan_in[{number}]":
        if net is None:
            return flops, inverted, "an unconnected or constant pin"
        if net in seen:
            return flops, inverted, f"a loop at {net}"
        seen.add(net)
        if net in netlist.inputs:
            return flops, inverted, f"input port {net}"
        if net not in netlist.driver:
            return flops, inverted, f"net {net}, which has no driver"
        name, pin = netlist.driver[net]
        if name is None:
            net = pin
            continue
        cell = netlist.cells[name]
        if SCAN_FLOP.match(cell) and pin == "Q":
            flops.append(name)
            net = netlist.pins[name].get("SCD")
        elif BUFFER.match(cell):
            net = netlist.pins[name].get("A")
        elif INVERTER.match(cell):
            inverted ^= 1
            net = netlist.pins[name].get("A")
        else:
            return flops, inverted, f"{cell} {name} pin {pin}"
    flops.reverse()
    return flops, inverted, None


def check_structure(netlist, chains):
    scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    plain = sorted(name for name, cell in netlist.cells.items() if STORAGE.match(cell))
    report(not plain, f"full_scan: {len(scan_flops)} scan flops, {len(plain)} other flip-flops or latches"
           + (f", e.g. {plain[0]} ({netlist.cells[plain[0]]})" if plain else ""))

    owner = {}
    for number in range(CHAINS):
        listed = chains[number]
        flops, inverted, stop = trace(netlist, number)
        if stop:
            report(False, f"trace_chain{number}: scan_out[{number}] does not lead back to scan_in[{number}], "
                   f"it stops at {stop} after {len(flops)} flops")
            continue
        problems = []
        if len(flops) != listed["length"]:
            problems.append(f"{len(flops)} flops traced, the chains file says {listed['length']}")
        if flops and (flops[0] != listed["first"] or flops[-1] != listed["last"]):
            problems.append(f"runs from {flops[0]} to {flops[-1]}, the chains file says {listed['first']} to {listed['last']}")
        if inverted:
            problems.append("the path inverts the data")
        clocks = {}
        for flop in flops:
            clock = netlist.clock_of(netlist.pins[flop].get("CLK"))
            clocks[clock] = clocks.get(clock, 0) + 1
        if set(clocks) != {listed["clock"]}:
            problems.append(f"clocked by {clocks}, the chains file says {listed['clock']}")
        shared = [flop for flop in flops if flop in owner]
        if shared:
            problems.append(f"{len(shared)} flops also on chain {owner[shared[0]]}, e.g. {shared[0]}")
        for flop in flops:
            owner.setdefault(flop, number)
        if problems:
            report(False, f"trace_chain{number}: " + "; ".join(problems))
        else:
            report(True, f"trace_chain{number}: {len(flops)} flops on {listed['clock']} from scan_in[{number}] "
                   f"to scan_out[{number}], as listed")

    orphans = sorted(scan_flops - set(owner))
    report(not orphans, f"membership: {len(owner)} of {len(scan_flops)} scan flops are on a chain"
           + (f", e.g. {orphans[0]} is on none" if orphans else ""))


# Icarus cannot bind the SRAM model's memory in a $display placed before its
# declaration, so the run-time copy declares it first.
def copy_sram_models(kit, folder):
    copies = []
    os.makedirs(folder, exist_ok=True)
    for model in SRAM_MODELS:
        text = open(os.path.join(kit, f"{model}.v")).read()
        declaration = re.search(r"^\s*reg\s*\[DATA_WIDTH-1:0\]\s*mem\s*\[0:RAM_DEPTH-1\];\n", text, re.M)
        ports = re.search(r"^\s*output\s*\[DATA_WIDTH-1:0\]\s*dout1;\n", text, re.M)
        if declaration and ports and declaration.start() > ports.end():
            text = text[:ports.end()] + declaration.group(0) + text[ports.end():declaration.start()] + text[declaration.end():]
        path = os.path.join(folder, f"{model}.v")
        open(path, "w").write(text)
        copies.append(path)
    return copies


# iverilog runs its parser and compiler as children, so a run that times out is
# ended as a whole process group.
def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, time.time() - start


def simulator():
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    return version[0] if version else "iverilog"


def check_shift(dump, chains, cycles, seconds):
    rows = []
    complete = False
    for line in open(dump).read().splitlines():
        fields = line.split()
        if fields[:1] == ["done"]:
            complete = True
        elif len(fields) == 3 and fields[0].isdigit() and len(fields[1]) == CHAINS and len(fields[2]) == CHAINS:
            rows.append(fields)
        else:
            report(False, f"shift: cannot read the dump line '{line}'")
            return
    if not complete or len(rows) != cycles:
        report(False, f"shift: the dump holds {len(rows)} of {cycles} cycles")
        return
    report(True, f"shift: {cycles} cycles of both clocks simulated in {seconds:.0f} s by {simulator()}")

    for number in range(CHAINS):
        length = chains[number]["length"]
        sent = "".join(row[1][CHAINS - 1 - number] for row in rows)
        seen = "".join(row[2][CHAINS - 1 - number] for row in rows)
        if "0" not in sent or "1" not in sent:
            report(False, f"shift_chain{number}: the pattern is constant")
            continue
        if length >= cycles:
            report(False, f"shift_chain{number}: {length} flops do not fit in {cycles} cycles")
            continue

        # line n holds the bit sent before edge n and scan_out after edge n
        expected = sent[:cycles - length + 1]
        received = seen[length - 1:]
        unknown = [n for n, bit in enumerate(received) if bit not in "01"]
        wrong = [n for n, bit in enumerate(received) if bit in "01" and bit != expected[n]]
        if not unknown and not wrong:
            report(True, f"shift_chain{number}: pattern back after exactly {length} shifts, "
                   f"{len(received)} bits compared")
            continue
        problems = []
        if unknown:
            problems.append(f"{len(unknown)} unknown bits, first after edge {unknown[0] + length - 1}")
        if wrong:
            problems.append(f"{len(wrong)} wrong bits, first after edge {wrong[0] + length - 1}")
        delays = [delay for delay in range(1, cycles - 32)
                  if seen[delay - 1:] == sent[:cycles - delay + 1]]
        problems.append(f"the pattern comes back after {delays[0]} shifts" if delays
                        else "the pattern never comes back intact")
        report(False, f"shift_chain{number}: {length} flops listed, " + "; ".join(problems))


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chains file written by the placement step")
    parser.add_argument("--out", default="build/scan_shift")
    parser.add_argument("--extra", type=int, default=256, help="cycles shifted beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    args = parser.parse_args()
    here = os.path.dirname(os.path.abspath(__file__))
    bench = os.path.join(here, "scan_shift_tb.v")

    # tools and kit
    pdk = os.environ.get("PDK_ROOT", "")
    cells = os.path.join(pdk, CELLS)
    kit = [os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v")]
    kit += [os.path.join(pdk, SRAMS, f"{model}.v") for model in SRAM_MODELS]
    missing = [tool for tool in ("iverilog", "vvp") if not shutil.which(tool)]
    missing += [path for path in kit + [args.netlist, args.chains, bench] if not os.path.isfile(path)]
    if not pdk or missing:
        report(False, f"setup: missing {', '.join(missing) or 'PDK_ROOT'}")
        finish()
    os.makedirs(args.out, exist_ok=True)

    # chains file and netlist
    try:
        chains = read_chains(args.chains)
    except (OSError, ValueError) as error:
        report(False, f"chains_file: {error}")
        finish()
    if sorted(chains) != list(range(CHAINS)):
        report(False, f"chains_file: lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
        finish()
    try:
        netlist = Netlist(args.netlist)
    except (OSError, ValueError) as error:
        report(False, f"netlist: cannot read {args.netlist}: {error}")
        finish()
    ports = [f"scan_{kind}[{number}]" for kind in ("in", "out") for number in range(CHAINS)]
    absent = [port for port in ports if port not in netlist.inputs | netlist.outputs]
    if absent:
        report(False, f"netlist: no port {', '.join(absent)}")
        finish()
    check_structure(netlist, chains)

    # compile
    sram_copies = copy_sram_models(os.path.join(pdk, SRAMS), os.path.join(args.out, "kit"))
    simulation = os.path.join(args.out, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", simulation,
               bench, args.netlist] + kit[:2] + sram_copies
    status, seconds = run(command, os.path.join(args.out, "compile.log"), args.timeout)
    if status != 0:
        report(False, f"compile: iverilog {'timed out' if status is None else f'exited {status}'}, "
               f"see {args.out}/compile.log")
        finish()

    # shift
    cycles = max(chain["length"] for chain in chains.values()) + args.extra
    dump = os.path.join(args.out, "shift.txt")
    if os.path.exists(dump):
        os.remove(dump)
    status, seconds = run(["vvp", "-n", simulation, f"+cycles={cycles}", f"+dump={dump}"],
                          os.path.join(args.out, "shift.log"), args.timeout)
    log = open(os.path.join(args.out, "shift.log")).read()
    if status != 0 or re.search(r"\berror\b|\bfatal\b", log, re.I) or not os.path.isfile(dump):
        report(False, f"shift: vvp {'timed out' if status is None else f'exited {status}'} after {seconds:.0f} s, "
               f"see {args.out}/shift.log")
        finish()
    check_shift(dump, chains, cycles, seconds)

    # the SRAM models print every access of a selected port
    accesses = re.findall(r"^\s*\d+ (?:Reading|Writing) (\S+)", log, re.M)
    report(not accesses, f"macros: {len(accesses)} SRAM accesses during shift"
           + (f", first by {accesses[0]}" if accesses else ""))
    finish()


if __name__ == "__main__":
    main()
