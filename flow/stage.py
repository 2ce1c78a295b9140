#!/usr/bin/env python3
"""Run one flow stage unless the content of its inputs and settings is unchanged."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time


def digest(inputs, variables, command):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for name in variables:
        hasher.update(f"\0{name}={os.environ.get(name, '')}".encode())
    for path in inputs:
        hasher.update(f"\0{path}\0".encode())
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def sourced(paths):
    """Files that the Tcl and SDC inputs source by a literal path, such as the signoff SDC library."""
    found = []
    pending = [path for path in paths if path.endswith((".tcl", ".sdc"))]
    while pending:
        path = pending.pop()
        with open(path, errors="replace") as handle:
            for line in handle:
                match = re.match(r"\s*source\s+([^\s$\[;]+)\s*$", line)
                if match and os.path.isfile(match.group(1)) and match.group(1) not in paths + found:
                    found.append(match.group(1))
                    pending.append(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stage: missing input {' '.join(missing)}")

    # A file that an input sources counts as an input too. The SDC files source the signoff command's
    # library, which the stages' results depend on and which lies outside the repository.
    inputs = sorted(set(args.inputs))
    extra = sorted(sourced(inputs))
    current = digest(inputs + extra, args.env, command)
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if outputs_present and os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read().strip() == current:
                print(f"stage: {args.stamp} is up to date")
                return

    # STAGE_DRY_RUN=1 reports a stage that would run, and runs nothing.
    if os.environ.get("STAGE_DRY_RUN") == "1":
        print(f"stage: {args.stamp} would run")
        return

    # Remove the old stamp first, so that a failed run is never taken as done.
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
    start = time.time()
    with open(args.log, "w") as log:
        if extra:
            log.write(f"stage: sourced inputs {' '.join(extra)}\n")
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            sys.stdout.write(line)
            log.write(line)
        status = process.wait()
        elapsed = time.time() - start
        log.write(f"stage: exit {status} after {elapsed:.0f} s\n")
    print(f"stage: {os.path.basename(args.log)} exit {status} after {elapsed:.0f} s")
    if status != 0:
        sys.exit(status)
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage: no output {' '.join(missing)}")
    with open(args.stamp, "w") as handle:
        handle.write(current + "\n")


if __name__ == "__main__":
    main()
