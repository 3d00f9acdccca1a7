#!/usr/bin/env python3
"""Four-state reset simulation of the RTL: no control output may be X or Z after the resets.

usage: xcheck.py --design design.json --dir OUT [--patch FILE] -- COMMAND...

COMMAND runs the simulator on OUT/files.f with xcheck_tb as its top. A patch is applied to copies of the
RTL files that it names, under OUT/patched.
"""
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def patched_copies(patch, out):
    targets = re.findall(r"^\+\+\+ b/(\S+)", patch.read_text(), re.MULTILINE)
    if not targets:
        fail(f"{patch} names no file")
    if out.exists():
        shutil.rmtree(out)
    for target in targets:
        (out / target).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(target, out / target)
    result = subprocess.run(["patch", "-p1", "--forward", "--directory", str(out), "--input", str(patch.resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return {target: out / target for target in targets}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=pathlib.Path, required=True)
    parser.add_argument("--dir", type=pathlib.Path, required=True)
    parser.add_argument("--patch", type=pathlib.Path)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("command", nargs="+")
    args = parser.parse_args()

    if not args.design.exists():
        fail(f"{args.design} does not exist")
    files = json.loads(args.design.read_text()).get("files")
    if not files:
        fail(f"{args.design} lists no files")
    models = sorted(str(path) for path in pathlib.Path("tb/models").glob("*.v"))
    if not models:
        fail("no models in tb/models")
    args.dir.mkdir(parents=True, exist_ok=True)

    replaced = patched_copies(args.patch, args.dir / "patched") if args.patch else {}
    missing = set(replaced) - set(files)
    if missing:
        fail(f"{args.patch} changes {sorted(missing)}, which {args.design} does not list")
    sources = [str(replaced.get(name, name)) for name in files] + models + ["tests/xcheck/xcheck_tb.sv"]
    for source in sources:
        if not pathlib.Path(source).exists():
            fail(f"{source} does not exist")
    (args.dir / "files.f").write_text("\n".join(sources) + "\n")

    log_path = args.dir / "sim.log"
    print(f"four-state reset simulation{' with ' + str(args.patch) if args.patch else ''}, log in {log_path}")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(args.command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the simulator did not finish within {args.timeout} s")
        except OSError as error:
            fail(f"the simulator could not start: {error}")
    lines = log_path.read_text().splitlines()

    # The bench reports each signal's first X; any error of the simulator, an assertion of the RTL among
    # them, fails the run as well.
    failures = [line.removeprefix("FAIL: ") for line in lines if line.startswith("FAIL:")]
    failures += [f"simulator: {line.strip()}" for line in lines if re.match(r"\s*(ERROR|FATAL)", line)]
    summary = [line for line in lines if re.match(r"xcheck: \d+ of \d+ samples unknown", line)]
    if len(summary) != 1:
        failures.append("no summary line in the log")
    else:
        print(summary[0])
        unknown, samples = map(int, re.findall(r"\d+", summary[0])[:2])
        if samples == 0:
            failures.append("no output was sampled")
        if unknown != 0 and not failures:
            failures.append(f"{unknown} unknown samples")
    if result.returncode != 0:
        failures.append(f"the simulator exited with {result.returncode}")
    if "XCHECK PASS" not in lines and not failures:
        failures.append("no pass line in the log")

    for line in lines:
        if line.startswith("read ") or line.startswith("note:"):
            print(line)
    for message in dict.fromkeys(failures):
        print(f"FAIL: {message}")
    if failures:
        sys.exit(1)
    print("PASS: no control output is X or Z after the resets, and no data output while its valid is high")


if __name__ == "__main__":
    main()
