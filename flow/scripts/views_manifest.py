#!/usr/bin/env python3
import argparse
import hashlib
import os
import re

parser = argparse.ArgumentParser(description="Manifest of one level's hand-off views")
parser.add_argument("folder")
parser.add_argument("--level", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--extraction", required=True, help="extraction rules of the flow's SPEF")
parser.add_argument("--views", nargs="+", required=True, help="MODE:CORNER of each timing view")
parser.add_argument("--models", nargs="*", default=[],
                    help="MODE:CORNER of each timing view that has no constraints of its own")
args = parser.parse_args()

level = args.level
expected = [
    ("%s.gds" % level, "layout", "-", "-"),
    ("%s.lef" % level, "abstract", "-", "-"),
    ("%s.v" % level, "netlist", "-", "-"),
    ("%s.spef" % level, "parasitics", "-", "-"),
]
views = [view.split(":") for view in args.views]
expected += [("%s_%s_%s.lib" % (level, mode, corner), "timing", mode, corner) for mode, corner in views]
expected += [("%s_%s_%s.lib" % (level, mode, corner), "timing", mode, corner)
             for mode, corner in (model.split(":") for model in args.models)]
expected += [("%s_%s_%s.sdc" % (level, mode, corner), "constraints", mode, corner) for mode, corner in views]
expected.append(("%s_rules.txt" % level, "rule check", "-", "-"))

# CHECKS
failed = []
for name, _, _, _ in expected:
    path = os.path.join(args.folder, name)
    if not os.path.isfile(path):
        failed.append("%s is missing" % name)
    elif os.path.getsize(path) == 0:
        failed.append("%s is empty" % name)
others = sorted(set(os.listdir(args.folder)) - {name for name, _, _, _ in expected} - {"MANIFEST.txt"})
failed += ["%s is not a hand-off view" % name for name in others]

verdict = None
rules = os.path.join(args.folder, "%s_rules.txt" % level)
if os.path.isfile(rules):
    verdicts = re.findall(r"^RULES (?:PASS|FAIL)$", open(rules).read(), re.M)
    if not verdicts:
        failed.append("%s has no verdict line, so the rule check did not run to its end" % os.path.basename(rules))
    else:
        verdict = verdicts[-1]

if failed:
    for message in failed:
        print("FAIL %s: %s" % (level, message))
    raise SystemExit(1)


# MANIFEST
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


lines = [
    "level       %s" % level,
    "commit      %s" % args.commit,
    "rule check  %s" % verdict,
    "parasitics  %s (sha256 %s), the platform's only extraction rules, which name"
    % (os.path.basename(args.extraction), sha256(args.extraction)[:16]),
    "            no process corner. The flow extracts once, and its SPEF serves every",
    "            timing corner.",
    "",
    "%-28s %-12s %-6s %-10s %10s  %s" % ("file", "kind", "mode", "corner", "bytes", "sha256"),
]
for name, kind, mode, corner in expected:
    path = os.path.join(args.folder, name)
    lines.append("%-28s %-12s %-6s %-10s %10d  %s" % (name, kind, mode, corner, os.path.getsize(path), sha256(path)))
open(os.path.join(args.folder, "MANIFEST.txt"), "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
