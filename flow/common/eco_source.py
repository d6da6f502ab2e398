#!/usr/bin/env python3
# ==============================================================================
# eco_source.py
# Copy of the design sources with patches applied or taken out
# ==============================================================================

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

# Folders and files that the copy holds. Paths in the design descriptions
# that start with one of these are moved into the copy.
COPIED = ["rtl", "tb", "tests/cases", "model", "designs", "design.json"]


def fail(text):
    print(f"eco_source: {text}", file=sys.stderr)
    sys.exit(1)


def moved(value, root):
    if isinstance(value, str):
        for name in COPIED:
            if value == name or value.startswith(name + "/"):
                return f"{root}/{value}"
        return value
    if isinstance(value, list):
        return [moved(item, root) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, root) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser(description="copy the design sources and apply or take out patches")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project's root")
    parser.add_argument("--patch", action="append", default=[], help="patch for patch -p1, in order")
    parser.add_argument("--reverse", action="store_true", help="take every patch out instead of applying it")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    if out.is_absolute():
        fail("the copy must be named relative to the project's root")
    if not arguments.patch:
        fail("no patch given")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Copy
    for name in COPIED:
        source = Path(name)
        if not source.exists():
            fail(f"{name} is missing")
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            (out / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, out / name)

    # Patches
    for patch in arguments.patch:
        if not Path(patch).is_file():
            fail(f"patch {patch} is missing")
        direction = "--reverse" if arguments.reverse else "--forward"
        with open(patch) as text:
            result = subprocess.run(["patch", "-p1", direction, "--batch", "--no-backup-if-mismatch", "-d", str(out)],
                                    stdin=text, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or list(out.rglob("*.rej")) or list(out.rglob("*.orig")):
            print(result.stderr, end="", file=sys.stderr)
            fail(f"{patch} does not {'come out' if arguments.reverse else 'apply'} cleanly")

    # Design descriptions, with their paths into the copy
    for description in [out / "design.json"] + sorted((out / "designs").glob("*.json")):
        data = json.loads(description.read_text())
        description.write_text(json.dumps(moved(data, arguments.out), indent=2) + "\n")
        print(f"eco_source: {description}")


if __name__ == "__main__":
    main()
