#!/usr/bin/env python3
import argparse

parser = argparse.ArgumentParser(description="Compare the port slacks of a mode's own timing model with those "
                                             "of the merged model, both under that mode's hand-off constraints")
parser.add_argument("own")
parser.add_argument("merged")
parser.add_argument("--label", required=True)
parser.add_argument("--tolerance", type=float, default=0.001, help="largest difference of two equal slacks, in ns")
args = parser.parse_args()


def read_slacks(path):
    lines = open(path).read().split("\n")
    if "end" not in lines:
        raise SystemExit("FAIL %s: %s has no end line, so the timer did not finish" % (args.label, path))
    slacks = {}
    for line in lines[:lines.index("end")]:
        fields = line.split("\t")
        if len(fields) != 3:
            raise SystemExit("FAIL %s: unparsed line in %s: %r" % (args.label, path, line))
        slacks[fields[0]] = [float(value) if value else None for value in fields[1:]]
    return slacks


own = read_slacks(args.own)
merged = read_slacks(args.merged)
if set(own) != set(merged):
    raise SystemExit("FAIL %s: the ports differ: %s" % (args.label, sorted(set(own) ^ set(merged))))

failed = []
timed = 0
for port in sorted(own):
    for check, mine, theirs in zip(("setup", "hold"), own[port], merged[port]):
        if mine is None and theirs is None:
            continue
        timed += 1
        if mine is None or theirs is None or abs(mine - theirs) > args.tolerance:
            failed.append("%s %s: own model %s, merged model %s" % (port, check, mine, theirs))
for line in failed:
    print("FAIL %s: %s" % (args.label, line))
if not timed:
    raise SystemExit("FAIL %s: no port is timed" % args.label)
print("%s %s: %d port checks, %d differ by more than %.3f ns"
      % ("FAIL" if failed else "PASS", args.label, timed, len(failed), args.tolerance))
raise SystemExit(1 if failed else 0)
