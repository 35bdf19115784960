#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file's relative name, size in bytes and sha256."""

import argparse
import hashlib
import pathlib
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True, help="manifest name, inside the root")
    parser.add_argument("--exclude", action="append", default=[], help="folder of the root left out")
    parser.add_argument("--note", action="append", default=[], help="comment line at the top")
    parser.add_argument("files", nargs="+", help="names relative to the root")
    args = parser.parse_args()

    root = pathlib.Path(args.root)
    manifest = pathlib.Path(args.out)
    if manifest.resolve().parent != root.resolve():
        print(f"manifest: FAIL, {manifest} is not in {root}", file=sys.stderr)
        return 1
    problems = []
    if len(set(args.files)) != len(args.files):
        problems.append("a file is named twice")
    for name in args.files:
        path = root / name
        if pathlib.PurePath(name).is_absolute() or ".." in pathlib.PurePath(name).parts:
            problems.append(f"{name}: not a name inside {root}")
        elif path.is_symlink() or not path.is_file():
            problems.append(f"{name}: missing, or not a plain file")
        elif path.stat().st_size == 0:
            problems.append(f"{name}: empty")

    # Every other file in the folder is a leftover that the manifest would not cover
    listed = {pathlib.PurePath(name) for name in args.files}
    for path in sorted(root.rglob("*")):
        relative = path.relative_to(root)
        if path.is_dir() or relative == pathlib.PurePath(manifest.name) or relative.parts[0] in args.exclude:
            continue
        if relative not in listed:
            problems.append(f"{relative}: in {root} but not in the hand-off list")

    if problems:
        manifest.unlink(missing_ok=True)
        print(f"manifest: FAIL, {len(problems)} problems", file=sys.stderr)
        for problem in problems:
            print(f"  {problem}", file=sys.stderr)
        return 1

    lines = [f"# {note}" for note in args.note]
    lines.append("# name  size_bytes  sha256")
    for name in sorted(args.files):
        path = root / name
        lines.append(f"{name}  {path.stat().st_size}  {sha256(path)}")
    manifest.write_text("\n".join(lines) + "\n")
    print(f"manifest: {manifest}, {len(args.files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
