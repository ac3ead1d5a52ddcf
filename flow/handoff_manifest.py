#!/usr/bin/env python3

import argparse
import hashlib
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Lists the hand-off files with their sizes and sha256 sums.")
    parser.add_argument("--root", required=True)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--note", action="append", default=[], help="a line for the manifest's head")
    parser.add_argument("files", nargs="+", help="every file expected under the root")
    args = parser.parse_args()

    root = Path(args.root)
    manifest = Path(args.manifest)
    expected = sorted(set(args.files))
    found = sorted(str(path.relative_to(root)) for path in root.rglob("*")
                   if path.is_file() and path.resolve() != manifest.resolve())

    errors = [f"{name} is missing" for name in expected if name not in found]
    errors += [f"{name} is empty" for name in expected if name in found and (root / name).stat().st_size == 0]
    errors += [f"{name} is not a hand-off file" for name in found if name not in expected]
    if errors:
        manifest.unlink(missing_ok=True)
        for error in errors:
            print(f"ERROR {error}")
        return 1

    lines = [f"# {note}" for note in args.note] + [""]
    for name in expected:
        path = root / name
        lines.append(f"{path.stat().st_size:>12}  {digest(path)}  {name}")
    manifest.write_text("\n".join(lines) + "\n")
    print(f"{manifest}: {len(expected)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
