#!/usr/bin/env python3
#------------------------------------------------------------------------------
# bad_layout_hashes.py
# Copies a layout hash list with three planted faults
#------------------------------------------------------------------------------

import argparse
import pathlib
import sys

# Long enough to look like an entry, short of a whole hash
GARBLED_LENGTH = 40


def main():
    parser = argparse.ArgumentParser(description="Write a bad copy of a layout hash list.")
    parser.add_argument("--list", required=True, help="good list")
    parser.add_argument("--out", required=True, help="bad copy to write")
    parser.add_argument("--change", required=True, help="path whose hash is changed")
    parser.add_argument("--drop", required=True, help="path whose entry is left out")
    args = parser.parse_args()

    lines, changed, dropped = [], False, False
    for line in pathlib.Path(args.list).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[1] == args.change:
            digest = words[0]
            line = f"{'1' if digest[0] == '0' else '0'}{digest[1:]}  {words[1]}"
            changed = True
        elif len(words) == 2 and words[1] == args.drop:
            dropped = True
            continue
        lines.append(line)
    if not (changed and dropped):
        sys.exit(f"bad_layout_hashes: {args.list} lacks {args.change} or {args.drop}")

    # An entry cut off inside its hash
    lines.append(lines[-1][:GARBLED_LENGTH])
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"bad_layout_hashes: {args.out} with the hash of {args.change} changed, {args.drop} left out "
          f"and line {len(lines)} cut off")


if __name__ == "__main__":
    main()
