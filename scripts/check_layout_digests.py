#!/usr/bin/env python3
"""Compare layouts and netlists with the SHA-256 digests recorded for an earlier run."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

LINE = re.compile(r"^([0-9a-f]{64})  (\S+)$")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("digests", help="file of 'digest  path' lines, paths from the project's root")
    parser.add_argument("--replace", action="append", default=[], metavar="PATH=OTHER",
                        help="read OTHER in place of PATH")
    args = parser.parse_args()

    replaced = {}
    for item in args.replace:
        path, _, other = item.partition("=")
        if not other:
            sys.exit(f"bad --replace {item!r}")
        replaced[path] = other

    entries = []
    for number, text in enumerate(Path(args.digests).read_text().splitlines(), 1):
        if not text.strip() or text.startswith("#"):
            continue
        match = LINE.match(text)
        if not match:
            print(f"FAIL line {number} not read: {text!r}")
            return 1
        entries.append(match.groups())
    if not entries:
        print("FAIL no digests listed")
        return 1

    failed = 0
    for expected, path in entries:
        source = replaced.pop(path, path)
        if not Path(source).is_file():
            print(f"FAIL {path}: missing ({source})")
            failed += 1
            continue
        found = digest(source)
        if found == expected:
            print(f"same {path}")
        else:
            print(f"FAIL {path}: differs ({source} has {found[:16]}, recorded {expected[:16]})")
            failed += 1
    for path in replaced:
        print(f"FAIL --replace names {path}, which is not listed")
        failed += 1

    print(f"{len(entries) - failed} of {len(entries)} files as recorded")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
