#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a netlist in the simulator.

usage: scan_sim.py --netlist V --chains REPORT --kit-models DIR --dir OUT -- COMMAND...

COMMAND runs the simulator on OUT/files.f with scan_tb as its top.
"""
import argparse
import pathlib
import re
import subprocess
import sys

CHAIN_COUNT = 16
FLAVOURS = ("R", "L", "SL")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"chain (\d+) (\S+) (\d+) (\S+) (\S+)", line.strip())
        if not match:
            fail(f"{path}:{number}: unparsed line '{line}'")
        chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    return chains


# The kit's models come for one threshold flavour only, and its sequential models are replaced by the
# bench's own, so only the combinational files are copied, once for each flavour.
def copy_kit_models(kit, out):
    sources = sorted(path for path in kit.glob("asap7sc7p5t_*_RVT_*.v") if "_SEQ_" not in path.name)
    if not sources:
        fail(f"no cell models in {kit}")
    out.mkdir(parents=True, exist_ok=True)
    copies = []
    for source in sources:
        text = source.read_text()
        for flavour in FLAVOURS:
            copy = out / f"{source.stem}_{flavour}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            copies.append(copy)
    return copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--kit-models", type=pathlib.Path, required=True)
    parser.add_argument("--dir", type=pathlib.Path, required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("command", nargs="+")
    args = parser.parse_args()

    for path in (args.netlist, args.chains, args.kit_models):
        if not path.exists():
            fail(f"{path} does not exist")
    chains = read_chains(args.chains)

    args.dir.mkdir(parents=True, exist_ok=True)
    sources = copy_kit_models(args.kit_models, args.dir / "cells")
    sources += [pathlib.Path("tests/scan/sequential_cells.v"), *sorted(pathlib.Path("tb/models").glob("fake*.v")),
                args.netlist, pathlib.Path("tests/scan/scan_tb.sv")]
    lines = [str(path) for path in sources]
    lines += [f"+chain{chain}={length}" for chain, (_, length) in sorted(chains.items())]
    (args.dir / "files.f").write_text("\n".join(lines) + "\n")

    # run
    log_path = args.dir / "sim.log"
    print(f"scan shift of {args.netlist}, chains from {args.chains}, log in {log_path}")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(args.command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the simulator did not finish within {args.timeout} s")
        except OSError as error:
            fail(f"the simulator could not start: {error}")
    log = log_path.read_text()

    # Every chain must report once, with the length from the report, and the closing lines must agree.
    failures = []
    seen = {}
    for line in log.splitlines():
        match = re.match(r"(FAIL: )?chain (\d+) length (\d+): (.*)", line)
        if match:
            chain, length = int(match.group(2)), int(match.group(3))
            if chain not in chains or chains[chain][1] != length:
                failures.append(f"chain {chain} reported with length {length}, which the chain report does not give")
            passed = match.group(1) is None and match.group(4).startswith("pass")
            seen.setdefault(chain, []).append(passed)
            if not passed:
                failures.append(line.removeprefix("FAIL: "))
        elif line.startswith("FAIL:"):
            failures.append(line.removeprefix("FAIL: "))

    print(f"{'chain':>5}  {'clock':<9} {'length':>6}  result")
    for chain, (clock, length) in sorted(chains.items()):
        results = seen.get(chain, [])
        if not results:
            failures.append(f"chain {chain} length {length}: no result in the log")
            status = "no result"
        else:
            status = "pass" if all(results) else "fail"
        print(f"{chain:>5}  {clock:<9} {length:>6}  {status}")

    summary = re.search(r"^scan shift: (\d+) chains, (\d+) passed, (\d+) failed", log, re.MULTILINE)
    if not summary:
        failures.append("no summary line in the log")
    elif int(summary.group(2)) != CHAIN_COUNT and not failures:
        failures.append(f"the summary gives {summary.group(2)} passed chains")
    if result.returncode != 0:
        failures.append(f"the simulator exited with {result.returncode}")
    if "SCAN SHIFT PASS" not in log.splitlines() and not failures:
        failures.append("no pass line in the log")

    for message in dict.fromkeys(failures):
        print(f"FAIL: {message}")
    if failures:
        sys.exit(1)
    print(f"PASS: all {CHAIN_COUNT} chains of {args.netlist} shift at their reported lengths")


if __name__ == "__main__":
    main()
