#!/usr/bin/env python3
"""Four-state check that no control output is unknown after both resets."""

import argparse
import glob
import os
import re
import shutil
import sys

from scan_shift import CELLS, SRAMS, SRAM_MODELS, copy_sram_models, run

CONTROLS = {
    "clk_core": ["core_req_ready", "core_rsp_valid", "sm_ecc_corr", "sm_ecc_uncorr", "sm_mismatch[1]", "sm_mismatch[0]"],
    "clk_axi": ["axi_awvalid", "axi_wvalid", "axi_bready", "axi_arvalid", "axi_rready"],
}

failures = 0


def report(ok, text):
    global failures
    print(("pass " if ok else "FAIL ") + text, flush=True)
    if not ok:
        failures += 1


def finish():
    print(f"xcheck: {failures} failures" if failures else "xcheck: all passed")
    sys.exit(1 if failures else 0)


def check_log(design, log, cycles):
    unknown = {}
    checked = None
    complete = False
    for line in log.splitlines():
        fields = line.split()
        if fields[:1] == ["unknown"]:
            if len(fields) != 6:
                report(False, f"{design}: cannot read the line '{line}'")
                return
            clock, cycle, name, value, when = fields[1:]
            first = unknown.setdefault(name, {"clock": clock, "count": 0, "cycle": int(cycle), "value": value,
                                              "time": float(when)})
            first["count"] += 1
        elif fields[:1] == ["checked"] and len(fields) == 7:
            checked = {"clk_core": int(fields[2]), "clk_axi": int(fields[4]), "sm_mismatch": fields[6]}
        elif fields == ["done"]:
            complete = True
    if not complete or checked is None or checked["clk_core"] != cycles:
        report(False, f"{design}: the run did not finish its {cycles} clk_core cycles")
        return
    for name, first in unknown.items():
        clock = first["clock"]
        report(False, f"{design}: {name} unknown at {first['count']} of {checked.get(clock, '?')} {clock} edges, "
               f"first {first['value']} at edge {first['cycle']} after release ({first['time'] / 1000:.1f} ns)")
    if not unknown:
        count = sum(len(names) for names in CONTROLS.values())
        report(True, f"{design}: {count} control outputs known at every falling edge of {checked['clk_core']} clk_core "
               f"and {checked['clk_axi']} clk_axi cycles after release, sm_mismatch {checked['sm_mismatch']} at the end")


def main():
    parser = argparse.ArgumentParser(description="X check of the control outputs after reset")
    parser.add_argument("netlist")
    parser.add_argument("--rtl", help="folder of the RTL (*.sv), run as well when Icarus can elaborate it")
    parser.add_argument("--out", default="build/xcheck")
    parser.add_argument("--reset-ns", type=float, default=100.0, help="length of both resets")
    parser.add_argument("--cycles", type=int, default=600, help="clk_core cycles checked after release")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    args = parser.parse_args()
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "xcheck_tb.v")

    # tools and kit
    pdk = os.environ.get("PDK_ROOT", "")
    cells = [os.path.join(pdk, CELLS, "primitives.v"), os.path.join(pdk, CELLS, "sky130_fd_sc_hd.v")]
    srams = [os.path.join(pdk, SRAMS, f"{model}.v") for model in SRAM_MODELS]
    missing = [tool for tool in ("iverilog", "vvp") if not shutil.which(tool)]
    missing += [path for path in cells + srams + [args.netlist, bench] if not os.path.isfile(path)]
    sources = {"netlist": [args.netlist]}
    if args.rtl:
        sources["rtl"] = sorted(glob.glob(os.path.join(args.rtl, "*.sv")))
        if not sources["rtl"]:
            missing.append(f"{args.rtl}/*.sv")
    if not pdk or missing:
        report(False, f"setup: missing {', '.join(missing) or 'PDK_ROOT'}")
        finish()
    os.makedirs(args.out, exist_ok=True)
    sram_copies = copy_sram_models(os.path.join(pdk, SRAMS), os.path.join(args.out, "kit"))

    for design, files in sources.items():
        simulation = os.path.join(args.out, f"{design}.vvp")
        compile_log = os.path.join(args.out, f"{design}_compile.log")
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "xcheck_tb", "-o", simulation,
                   bench] + files + cells + sram_copies
        status, seconds = run(command, compile_log, args.timeout)
        if status != 0:
            errors = [line for line in open(compile_log).read().splitlines() if re.search(r"error|syntax", line, re.I)]
            cause = f"first error: {errors[0]}" if errors else f"see {compile_log}"
            # Icarus lacks parts of SystemVerilog, so the RTL run is listed as missed, never passed.
            if design == "rtl":
                print(f"miss rtl: Icarus cannot elaborate the RTL, so it was not simulated ({cause})", flush=True)
            else:
                report(False, f"{design}: iverilog {'timed out' if status is None else f'exited {status}'} ({cause})")
            continue

        run_log = os.path.join(args.out, f"{design}.log")
        status, seconds = run(["vvp", "-n", simulation, f"+reset_ns={args.reset_ns}", f"+core_cycles={args.cycles}"],
                              run_log, args.timeout)
        log = open(run_log).read()
        if status != 0 or re.search(r"^(error|fatal)|\bERROR\b", log, re.M | re.I):
            report(False, f"{design}: vvp {'timed out' if status is None else f'exited {status}'} after {seconds:.0f} s, "
                   f"see {run_log}")
            continue
        check_log(design, log, args.cycles)
    finish()


if __name__ == "__main__":
    main()
