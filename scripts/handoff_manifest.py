#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys


def expected_views(block):
    views = [
        (f"{block}.gds", "gds", "-"),
        (f"{block}.lef", "lef abstract", "-"),
        (f"{block}.v", "netlist", "-"),
        (f"{block}.pg.v", "netlist with supply pins", "-"),
    ]
    for corner in ("slow", "typ", "fast"):
        views.append((f"{block}_{corner}.spef", "spef", corner))
        views.append((f"{block}_{corner}.lib", "liberty", corner))
    for mode in ("func", "shift"):
        views.append((f"{block}.{mode}.sdc", "sdc", mode))
    views.append(("regression.rst", "regression result", "-"))
    return views


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=pathlib.Path)
    parser.add_argument("--block", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    manifest = args.views / "MANIFEST.tsv"
    views = expected_views(args.block)
    problems = []
    for name, kind, corner in views:
        path = args.views / name
        if not path.is_file():
            problems.append(f"{name} ({kind}) is missing")
        elif path.stat().st_size == 0:
            problems.append(f"{name} ({kind}) is empty")
    known = {name for name, kind, corner in views} | {manifest.name}
    if args.views.is_dir():
        for path in sorted(args.views.iterdir()):
            if path.name not in known:
                problems.append(f"{path.name} is not a hand-off view")
    if problems:
        manifest.unlink(missing_ok=True)
        for problem in problems:
            print(f"handoff_manifest: {problem}", file=sys.stderr)
        return 1

    rows = ["file\tkind\tcorner or mode\tsha256\tcommit\trun"]
    for name, kind, corner in views:
        rows.append(f"{name}\t{kind}\t{corner}\t{sha256(args.views / name)}\t{args.commit}\t{args.run}")
    manifest.write_text("\n".join(rows) + "\n")
    print(f"handoff_manifest: {len(views)} views in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
