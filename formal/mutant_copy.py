#!/usr/bin/env python3
# ============================================================================
# mutant_copy.py
# Copy of one RTL file with one mutant applied
# ============================================================================

import argparse
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of an RTL file with one line changed.")
    parser.add_argument("source", type=pathlib.Path, help="RTL file, relative to the checkout")
    parser.add_argument("line", type=int, help="line number, from 1")
    parser.add_argument("old", help="text that must occur exactly once on that line")
    parser.add_argument("new", help="text that replaces it")
    parser.add_argument("folder", type=pathlib.Path, help="folder that receives the copy")
    arguments = parser.parse_args()

    lines = arguments.source.read_text().split("\n")
    if not 1 <= arguments.line <= len(lines):
        print("mutant_copy: %s has no line %d" % (arguments.source, arguments.line))
        return 1

    # The draw names the site by line, so a moved line must stop the proof
    # rather than mutate something else.
    text = lines[arguments.line - 1]
    if text.count(arguments.old) != 1:
        print("mutant_copy: %s:%d does not hold '%s' exactly once: %s"
              % (arguments.source, arguments.line, arguments.old, text.strip()))
        return 1

    lines[arguments.line - 1] = text.replace(arguments.old, arguments.new)
    arguments.folder.mkdir(parents=True, exist_ok=True)
    target = arguments.folder / arguments.source.name
    target.write_text("\n".join(lines))
    print("mutant_copy: %s:%d: %s" % (arguments.source, arguments.line, lines[arguments.line - 1].strip()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
