"""Writes the design description of the patched copy, with its paths relative to the project root."""
import argparse
import json
import os
import sys


def relocate(value, prefix, copied):
    if isinstance(value, str):
        if any(value == path or value.startswith(path.rstrip("/") + "/") for path in copied):
            return os.path.join(prefix, value)
        return value
    if isinstance(value, list):
        return [relocate(item, prefix, copied) for item in value]
    if isinstance(value, dict):
        return {key: relocate(item, prefix, copied) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--root", required=True)
    parser.add_argument("--copied", nargs="+", required=True)
    args = parser.parse_args()

    copy = os.path.dirname(os.path.abspath(args.design))
    prefix = os.path.relpath(copy, os.path.abspath(args.root))
    design = json.load(open(args.design))
    copied = [path for path in args.copied if path != os.path.basename(args.design)]
    relocated = relocate(design, prefix, copied)

    # Plusargs and names are not paths, and only files of the copy are moved.
    relocated["bench"]["plusargs"] = design["bench"]["plusargs"]
    for path in relocated["files"] + relocated["bench"]["files"]:
        if not os.path.isfile(os.path.join(args.root, path)):
            sys.exit("patched_design: %s is missing" % path)
    json.dump(relocated, sys.stdout, indent=2)
    print()


main()
