#!/usr/bin/env python3
import argparse
import json
import re
import sys


def command_files(args):
    """File list of the design's RTL, with a file swapped for a copy where asked."""
    with open(args.design) as handle:
        files = list(json.load(handle)["files"])
    for swap in args.replace or []:
        original, copy = swap.split("=", 1)
        if original not in files:
            print(f"reset_x_check: {original} is not in {args.design}", file=sys.stderr)
            return 1
        files[files.index(original)] = copy
    with open(args.output, "w") as handle:
        handle.write("\n".join(files + args.extra) + "\n")
    return 0


def command_remove(args):
    """Copies an RTL file without the one line that holds the given statement."""
    with open(args.file) as handle:
        lines = handle.readlines()
    matches = [index for index, line in enumerate(lines) if line.strip() == args.statement]
    if len(matches) != 1:
        print(f"reset_x_check: '{args.statement}' is on {len(matches)} lines of {args.file}, not one",
              file=sys.stderr)
        return 1
    del lines[matches[0]]
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"reset_x_check: {args.file} line {matches[0] + 1} '{args.statement}' removed in {args.output}")
    return 0


def command_judge(args):
    """Passes only on XCHECK PASS with samples after release, and a clean simulator exit."""
    failures = []
    samples = None
    verdict = None
    errors = []
    with open(args.log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = re.match(r"XCHECK samples (\d+) in reset, (\d+) after release", line)
            if match:
                samples = (int(match.group(1)), int(match.group(2)))
            if line.startswith("XCHECK FAIL"):
                failures.append(line[len("XCHECK FAIL "):])
            if line == "XCHECK PASS":
                verdict = "pass"
            if line.startswith("ERROR") and len(errors) < 5:
                errors.append(line.strip())
    if args.status != 0:
        failures.append(f"the simulator exited with {args.status}" + (f": {errors[0]}" if errors else ""))
        failures += errors[1:]
    if samples is None:
        failures.append(f"{args.log}: no XCHECK samples line")
    elif samples[0] == 0 or samples[1] == 0:
        failures.append(f"{args.log}: no samples in reset or after release")
    if verdict is None and not failures:
        failures.append(f"{args.log}: no XCHECK PASS line")
    for failure in failures:
        print(f"reset check {args.name}: FAIL {failure}")
    if failures:
        return 1
    print(f"reset check {args.name}: PASS, {samples[0]} samples in reset and {samples[1]} after release")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files")
    files.add_argument("--design", required=True)
    files.add_argument("--replace", nargs="*", help="ORIGINAL=COPY")
    files.add_argument("--extra", nargs="*", default=[])
    files.add_argument("-o", "--output", required=True)

    remove = commands.add_parser("remove")
    remove.add_argument("--file", required=True)
    remove.add_argument("--statement", required=True)
    remove.add_argument("-o", "--output", required=True)

    judge = commands.add_parser("judge")
    judge.add_argument("--name", required=True)
    judge.add_argument("--log", required=True)
    judge.add_argument("--status", type=int, required=True, help="the simulator's exit status")

    args = parser.parse_args()
    handler = {"files": command_files, "remove": command_remove, "judge": command_judge}[args.command]
    try:
        return handler(args)
    except (OSError, KeyError, ValueError) as error:
        print(f"reset_x_check: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
