#!/usr/bin/env python3
# ==============================================================================
# scan_flush.py
# Scan chain flush of an fme netlist in Verilator
# ==============================================================================

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
BENCH = os.path.join(HERE, "scan_flush_tb.sv")
CHAINS = 11


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    try:
        with open(path) as handle:
            chains = json.load(handle)["chains"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read chains from {path}: {error}")

    lengths = {}
    for chain in chains:
        index = chain.get("index")
        if chain.get("scan_in") != f"scan_in[{index}]" or chain.get("scan_out") != f"scan_out[{index}]":
            fail(f"chain {index} is not between scan_in[{index}] and scan_out[{index}]")
        if chain.get("length") != len(chain.get("flops", [])) or not chain["length"]:
            fail(f"chain {index} gives length {chain.get('length')} for {len(chain.get('flops', []))} flops")
        lengths[index] = chain["length"]
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"expected chains 0 to {CHAINS - 1}, found {sorted(lengths)}")
    return [lengths[index] for index in range(CHAINS)], chains


def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def build(args, sources):
    stamp = os.path.join(args.work, "sources.sha256")
    binary = os.path.join(args.work, "obj", "Vscan_flush_tb")
    key = digest(sources)
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == key:
        print(f"scan: model of {args.netlist} is up to date")
        return binary

    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "scan_flush_tb", "-Mdir", os.path.join(args.work, "obj"),
               "-j", str(args.threads), "--build-jobs", str(args.threads)] + sources
    log = os.path.join(args.work, "build.log")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        with open(log) as handle:
            errors = [line.rstrip() for line in handle if line.startswith("%Error")]
        for line in errors[:10]:
            print(line)
        fail(f"simulator build failed, see {log}")
    with open(stamp, "w") as handle:
        handle.write(key)
    print(f"scan: model built in {time.time() - start:.0f} s")
    return binary


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of an fme netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.json of the layout")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    lengths, chains = read_chains(args.chains)
    for path in [args.netlist] + args.models:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(args.work, exist_ok=True)

    binary = build(args, [BENCH] + args.models + [args.netlist])

    # Run
    plusargs = ["+lengths=" + ",".join(str(length) for length in lengths),
                f"+margin={args.margin}", f"+seed={args.seed}", "+verilator+rand+reset+2"]
    start = time.time()
    try:
        result = subprocess.run([binary] + plusargs, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"flush did not end within {args.timeout} s")
    elapsed = time.time() - start
    output = result.stdout.splitlines()
    with open(os.path.join(args.work, "flush.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)

    for line in output:
        if line.startswith(("chain ", "MISMATCH", "first failing")):
            print(line)
    clocks = {chain["index"]: chain["clock"] for chain in chains}
    for index in range(CHAINS):
        print(f"chain {index:2d} on {clocks[index]:8s} {lengths[index]:5d} flops")
    print(f"scan: flush ran {elapsed:.1f} s")

    verdicts = [line for line in output if line.startswith(("SCAN PASS", "SCAN FAIL"))]
    if result.returncode != 0 or len(verdicts) != 1 or not verdicts[0].startswith("SCAN PASS"):
        print(verdicts[-1] if verdicts else f"SCAN FAIL: simulator ended with {result.returncode} and no verdict")
        sys.exit(1)
    print(verdicts[0])


if __name__ == "__main__":
    main()
