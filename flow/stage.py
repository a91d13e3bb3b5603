#!/usr/bin/env python3
# Flow stage stamps

import argparse
import hashlib
import os
import re
import subprocess
import sys

RTL_DIR = "rtl"
PACKAGE = "rtl/pa_pkg.sv"


def rtl_files(level):
    """Files of a level: the package, then every module it reaches, one module per file.

    A partition below the level is read as a black box, but the parser still resolves its
    submodules, so they are listed too.
    """
    top = os.path.join(RTL_DIR, level + ".sv")
    if not os.path.exists(top):
        sys.exit(f"stage: {top} is missing")
    found = [top]
    pending = [top]
    while pending:
        path = pending.pop()
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = re.sub(r"//.*", "", text)
        for word in sorted(set(re.findall(r"\b(pa_\w+)\s*(?:#\s*\(|\w+\s*\()", text))):
            child = os.path.join(RTL_DIR, word + ".sv")
            if os.path.exists(child) and child not in found:
                found.append(child)
                pending.append(child)
    return [PACKAGE] + sorted(found)


def digest(inputs, settings):
    hasher = hashlib.sha256()
    hasher.update("\0".join(sorted(settings)).encode())
    for path in sorted(set(inputs)):
        hasher.update(b"\0" + path.encode() + b"\0")
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def run(args):
    missing = [path for path in args.inputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage {args.stamp}: missing inputs {' '.join(missing)}")
    stamp = digest(args.inputs, args.settings)
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if outputs_present and os.path.exists(args.stamp) and open(args.stamp).read().strip() == stamp:
        print(f"stage {args.stamp}: inputs unchanged, skipped")
        return 0

    # Drop the old stamp first, so that a failed run is redone next time.
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    print(f"stage {args.stamp}: running {' '.join(args.command)}", flush=True)
    result = subprocess.run(args.command)
    if result.returncode != 0:
        print(f"stage {args.stamp}: failed with exit code {result.returncode}")
        return result.returncode
    lost = [path for path in args.outputs if not os.path.exists(path)]
    if lost:
        print(f"stage {args.stamp}: outputs not written: {' '.join(lost)}")
        return 1
    with open(args.stamp, "w") as stream:
        stream.write(stamp + "\n")
    print(f"stage {args.stamp}: done")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Run a flow stage when its inputs change")
    commands = parser.add_subparsers(dest="action", required=True)

    listing = commands.add_parser("rtl", help="print the RTL files of a level")
    listing.add_argument("level")

    stage = commands.add_parser("run", help="run the command after -- unless the stamp matches")
    stage.add_argument("stamp")
    stage.add_argument("--inputs", nargs="*", default=[])
    stage.add_argument("--outputs", nargs="*", default=[])
    stage.add_argument("--settings", nargs="*", default=[], help="NAME=VALUE pairs that change the result")

    # Split off the stage's command
    argv = sys.argv[1:]
    command = []
    if "--" in argv:
        split = argv.index("--")
        argv, command = argv[:split], argv[split + 1:]
    args = parser.parse_args(argv)
    if args.action == "rtl":
        print(" ".join(rtl_files(args.level)))
        return 0
    if not command:
        sys.exit("stage: no command given after --")
    args.command = command
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
