#!/usr/bin/env python3
#------------------------------------------------------------------------------
# layout_hashes.py
# Layout files against a list of their hashes
#------------------------------------------------------------------------------

import argparse
import hashlib
import pathlib
import re
import sys

ENTRY = re.compile(r"([0-9a-f]{64})  (\S+)")
HEADER = ("run", "generator")


class ReadError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


#------------------------------------------------------------------------------
# Writing
#------------------------------------------------------------------------------

def write(args):
    lines = ["# Written by scripts/layout_hashes.py (make layout-hashes) from the build."]
    lines += [f"# {key} {getattr(args, key)}" for key in HEADER]
    for path in args.files:
        try:
            lines.append(f"{sha256(path)}  {path}")
        except OSError as error:
            raise ReadError(f"cannot read {path}: {error.strerror}")
    pathlib.Path(args.list).write_text("\n".join(lines) + "\n")
    print(f"layout_hashes: {args.list} with {len(args.files)} files of {args.run}")
    return 0


#------------------------------------------------------------------------------
# Checking
#------------------------------------------------------------------------------

def read_list(path, failures):
    """Header and entries of a list; a line that is neither fails."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    header, entries = {}, {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            words = line[1:].split(maxsplit=1)
            if len(words) == 2 and words[0] in HEADER:
                header[words[0]] = words[1]
            continue
        match = ENTRY.fullmatch(line)
        if not match:
            failures.append(f"unparsed line {number}: '{line[:100]}'")
        elif match.group(2) in entries:
            failures.append(f"listed {match.group(2)} twice, again on line {number}")
        else:
            entries[match.group(2)] = match.group(1)
    for key in HEADER:
        if key not in header:
            failures.append(f"header: no '# {key}' line")
    return header, entries


def check(args):
    failures = []
    header, entries = read_list(args.list, failures)
    print(f"layout_hashes: {args.list}, run {header.get('run', 'not named')}, "
          f"generator {header.get('generator', 'not named')}")

    for path in args.files:
        if path not in entries:
            failures.append(f"missing {path}: not in the list")
            continue
        try:
            found = sha256(path)
        except OSError as error:
            failures.append(f"missing {path}: {error.strerror}")
            continue
        if found != entries[path]:
            failures.append(f"hash {path}: listed {entries[path]}, found {found}")
        else:
            print(f"equal {found}  {path}")
    for path in sorted(set(entries) - set(args.files)):
        failures.append(f"extra {path}: listed, but not checked here")

    for text in failures:
        print(f"FAIL {text}")
    if failures:
        print(f"layout_hashes: FAIL ({len(failures)} faults)")
        return 1
    print(f"layout_hashes: PASS ({len(args.files)} files)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write or check the SHA-256 hashes of the layout files.")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the list from the files as they are")
    writer.add_argument("--list", required=True, help="list to write")
    writer.add_argument("--run", required=True, help="run whose layouts these are, e.g. 024")
    writer.add_argument("--generator", required=True, help="command and commit that built them")
    writer.add_argument("files", nargs="+")
    checker = commands.add_parser("check", help="check the files against the list")
    checker.add_argument("--list", required=True, help="list to check against")
    checker.add_argument("files", nargs="+")
    args = parser.parse_args()
    try:
        return write(args) if args.command == "write" else check(args)
    except ReadError as error:
        print(f"layout_hashes: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
