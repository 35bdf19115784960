#!/usr/bin/env python3
"""Runs one layout stage when the content of its inputs has changed."""

import argparse
import hashlib
import os
import pathlib
import subprocess
import sys
import time


def digest(inputs, command, variables):
    sha = hashlib.sha256()
    for name in inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage input missing: {name}")
        sha.update(name.encode())
        sha.update(hashlib.sha256(path.read_bytes()).digest())
    sha.update("\0".join(command).encode())
    for name in sorted(variables):
        sha.update(f"{name}={os.environ.get(name, '')}".encode())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--variables", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    stage_dir = pathlib.Path(args.dir)
    stage_dir.mkdir(parents=True, exist_ok=True)
    stamp = stage_dir / f"{args.name}.sha256"
    log = stage_dir / f"{args.name}.log"
    wanted = digest(args.inputs, command, args.variables)

    outputs_there = all(pathlib.Path(name).is_file() for name in args.outputs)
    if outputs_there and stamp.is_file() and stamp.read_text().strip() == wanted:
        print(f"{args.name}: inputs unchanged, kept")
        return 0

    stamp.unlink(missing_ok=True)
    for name in args.outputs:
        pathlib.Path(name).unlink(missing_ok=True)
    print(f"{args.name}: running, log in {log}")
    start = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    (stage_dir / f"{args.name}.time").write_text(f"{args.name} {seconds:.1f} s\n")

    missing = [name for name in args.outputs if not pathlib.Path(name).is_file()]
    if result.returncode != 0 or missing:
        tail = log.read_text(errors="replace").splitlines()[-30:]
        print("\n".join(tail))
        if missing:
            print(f"{args.name}: not written: {' '.join(missing)}")
        print(f"{args.name}: failed after {seconds:.1f} s")
        return result.returncode or 1

    stamp.write_text(wanted + "\n")
    print(f"{args.name}: done in {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
