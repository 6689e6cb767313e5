#!/usr/bin/env python3
"""Check that a synthesized netlist kept every duplicated copy with its flops.

Synthesis merges registers that have equal inputs, so the copies must survive
as kept modules. A copy that was flattened counts as missing, because the flops
of a flattened copy can no longer be told from the ones it was merged into.
"""

import argparse
import re
import sys

FLOP_TYPE = re.compile(
    r"^(sky130_fd_sc_hd__(s|se|e)?df\w+|\\?\$_(S?DFFE?|DFFSRE?|ALDFFE?|SDFFC?E?)_\w*)$"
)
KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "parameter", "localparam", "supply0", "supply1", "tri", "defparam",
}
INSTANCE = re.compile(
    r"^(?P<type>\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?"
    r"(?P<name>\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(.*\)$",
    re.DOTALL,
)
MODULE = re.compile(r"\bmodule\s+(\\\S+|[\w$]+)\s*(?:#\s*\(.*?\)\s*)?(?:\(.*?\))?\s*;(.*?)\bendmodule\b", re.DOTALL)

FIFOS = ["req", "wdata", "rdata", "bresp"]
FIFO_SYNCS = ["u_sync_write_ptr", "u_sync_read_ptr"]
POINTER_SYNC_FLOPS = 6
LOCKSTEP_PAIRS = [("u_core_main", "u_core_check"), ("u_axi_main", "u_axi_check")]
RESET_SYNCS = ["u_reset_core_main", "u_reset_core_check", "u_reset_axi_main", "u_reset_axi_check"]
SINGLE_SYNCS = {
    "u_sync_core_up": 2,
    "u_sync_axi_up": 2,
    "u_sync_axi_down": 2,
    "u_sync_axi_ack": 2,
    "u_sync_core_down": 2,
    "u_sync_core_ack": 2,
    "u_sync_stale_writes": 2,
    "u_sync_axi_result": 4,
}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def parse(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)

    modules = {}
    for match in MODULE.finditer(text):
        cells = []
        for statement in match.group(2).split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in KEYWORDS:
                continue
            found = INSTANCE.match(statement)
            if not found:
                continue
            cells.append((plain(found.group("type")), plain(found.group("name"))))
        modules[plain(match.group(1))] = cells
    return modules


class Netlist:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.memo = {}

    def flops(self, module):
        if module in self.memo:
            return self.memo[module]
        count = 0
        for cell_type, _ in self.modules.get(module, []):
            if FLOP_TYPE.match(cell_type):
                count += 1
            elif cell_type in self.modules:
                count += self.flops(cell_type)
        self.memo[module] = count
        return count

    def find(self, path):
        module = self.top
        for part in path.split("."):
            child = None
            for cell_type, name in self.modules.get(module, []):
                if name == part and cell_type in self.modules:
                    child = cell_type
                    break
            if child is None:
                return None
            module = child
        return module

    def count(self, path):
        module = self.find(path)
        if module is None:
            return None
        return self.flops(module)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="dhanbad_l1d")
    args = parser.parse_args()

    try:
        modules = parse(args.netlist)
    except OSError as error:
        print(f"FAIL cannot read {args.netlist}: {error}")
        return 1
    if args.top not in modules:
        print(f"FAIL top module {args.top} not found in {args.netlist}")
        return 1

    netlist = Netlist(modules, args.top)
    failures = []

    def described(flops):
        return "missing" if flops is None else f"{flops} flops"

    def report(ok, text):
        print(("ok   " if ok else "FAIL ") + text)
        if not ok:
            failures.append(text)

    # crossing fifo copies and their pointer synchronizers
    for fifo in FIFOS:
        counts = {}
        for copy in ("main", "copy"):
            path = f"u_fifo_{fifo}_{copy}"
            counts[copy] = netlist.count(path)
            report(bool(counts[copy]), f"{path}: {described(counts[copy])}")
            for sync in FIFO_SYNCS:
                sync_path = f"{path}.{sync}"
                flops = netlist.count(sync_path)
                report(flops == POINTER_SYNC_FLOPS,
                       f"{sync_path}: {described(flops)}, expected {POINTER_SYNC_FLOPS}")
        report(counts["main"] is not None and counts["main"] == counts["copy"],
               f"u_fifo_{fifo}: main and copy hold the same number of flops")

    # lockstep controller copies
    for main_path, check_path in LOCKSTEP_PAIRS:
        main_flops = netlist.count(main_path)
        check_flops = netlist.count(check_path)
        report(bool(main_flops), f"{main_path}: {described(main_flops)}")
        report(bool(check_flops), f"{check_path}: {described(check_flops)}")
        report(main_flops is not None and main_flops == check_flops,
               f"{main_path} and {check_path} hold the same number of flops")

    # reset and handshake synchronizers
    for path in RESET_SYNCS:
        flops = netlist.count(path)
        report(flops == 2, f"{path}: {described(flops)}, expected 2")
    for path, expected in SINGLE_SYNCS.items():
        flops = netlist.count(path)
        report(flops == expected, f"{path}: {described(flops)}, expected {expected}")

    if failures:
        print(f"check_duplicates: {len(failures)} check(s) failed")
        return 1
    print("check_duplicates: every copy present")
    return 0


if __name__ == "__main__":
    sys.exit(main())
