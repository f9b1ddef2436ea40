#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path


def key(args, command):
    digest = hashlib.sha256()
    digest.update(command.encode())
    for stamp in args.after:
        path = Path(stamp)
        if not path.exists():
            sys.exit(f"stage: {stamp} is missing; run the earlier stage first")
        digest.update(path.read_bytes().split(b"\n")[0])
    for name in sorted(set(args.inputs)):
        path = Path(name)
        digest.update(name.encode())
        digest.update(path.read_bytes() if path.is_file() else b"<missing>")
    for name in args.env:
        digest.update(f"{name}={os.environ.get(name, '')}".encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Runs a flow stage unless its inputs, earlier stages, variables and command are unchanged.")
    parser.add_argument("stamp", type=Path)
    parser.add_argument("--after", nargs="*", default=[])
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    words = sys.argv[1:]
    if "--" not in words:
        parser.error("give the command after --")
    split = words.index("--")
    args = parser.parse_args(words[:split])
    command = " ".join(words[split + 1:])

    wanted = key(args, command)
    outputs_present = all(Path(name).exists() for name in args.outputs)
    if args.stamp.exists() and args.stamp.read_text().split("\n")[0] == wanted and outputs_present:
        print(f"stage: {args.stamp.stem} is up to date")
        return

    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.unlink(missing_ok=True)
    print(f"stage: running {args.stamp.stem}", flush=True)
    start = time.time()
    result = subprocess.run(command, shell=True, executable="/bin/bash")
    elapsed = time.time() - start
    with open(args.stamp.parent / "times.tsv", "a") as log:
        log.write(f"{time.strftime('%Y-%m-%dT%H:%M:%S')}\t{args.stamp.stem}\t{elapsed:.0f}\t{result.returncode}\n")
    if result.returncode:
        sys.exit(f"stage: {args.stamp.stem} failed after {elapsed:.0f} s")
    missing = [name for name in args.outputs if not Path(name).exists()]
    if missing:
        sys.exit(f"stage: {args.stamp.stem} left no {' '.join(missing)}")
    args.stamp.write_text(f"{wanted}\n{elapsed:.0f} s\n")
    print(f"stage: {args.stamp.stem} took {elapsed:.0f} s")


if __name__ == "__main__":
    main()
