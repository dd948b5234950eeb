#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

from netlist import expression, read_netlist

PERIOD_NS = 40.0
MAX_CHAIN = 1000
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"sg13g2_inv_")
SCAN_FLOP_DATA = "SCD"
CONTROLS = {"scan_mode": 1, "scan_en": 1, "rst_n": 1, "rst_axi_n": 1}


def fail(message):
    print("FAIL %s" % message)
    print("SCANSHIFT FAIL")
    sys.exit(1)


# CHAINS
def loads_of(modules, top, part):
    """Every net's loads as (cell, instance, pin), partitions flattened with a prefix."""
    loads, drives = {}, {}

    def walk(module_name, prefix):
        for cell, inst, pins in modules[module_name]["instances"]:
            if cell == "assign":
                for source, sink in zip(pins["A"], pins["Y"]):
                    loads.setdefault(prefix + source, []).append(("assign", None, prefix + sink))
                continue
            if cell == part and part in modules:
                inner = prefix + inst + "/"
                inner_module = modules[part]
                for pin, bits in pins.items():
                    inner_bits = expression([pin], inner_module["widths"])
                    if len(inner_bits) != len(bits):
                        fail("pin %s of %s has %d bits, its port %d" % (pin, inst, len(bits), len(inner_bits)))
                    for outer, inner_bit in zip(bits, inner_bits):
                        if inner_module["directions"][pin] == "input":
                            loads.setdefault(prefix + outer, []).append(("assign", None, inner + inner_bit))
                        else:
                            loads.setdefault(inner + inner_bit, []).append(("assign", None, prefix + outer))
                walk(part, inner)
                continue
            for pin, bits in pins.items():
                for bit in bits:
                    loads.setdefault(prefix + bit, []).append((cell, prefix + inst, pin))
                    drives.setdefault((prefix + inst, pin), prefix + bit)

    walk(top, "")
    return loads, drives


def trace(chain, loads, drives):
    """Flops from scan_in[chain] to scan_out[chain] and the chain's inversion, or an error.

    Repair may leave an inverter pair, or a single inverter, between two flops,
    so the trace passes buffers and inverters and counts the inversions.
    """
    net = "scan_in[%d]" % chain
    end = "scan_out[%d]" % chain
    flops, seen, parity = [], set(), 0
    while True:
        reached, scan_loads, todo = {}, [], [(net, parity)]
        while todo:
            current, inverted = todo.pop()
            if current is None or current in reached:
                continue
            reached[current] = inverted
            for cell, inst, pin in loads.get(current, []):
                if cell == "assign":
                    todo.append((pin, inverted))
                elif pin == "A" and PASS_THROUGH.match(cell):
                    todo.append((drives.get((inst, "X")), inverted))
                elif pin == "A" and INVERTERS.match(cell):
                    todo.append((drives.get((inst, "Y")), 1 - inverted))
                elif pin == SCAN_FLOP_DATA:
                    scan_loads.append((inst, inverted))
        if end in reached:
            return flops, reached[end], None
        if len(scan_loads) != 1:
            return flops, parity, "has %d scan loads at net %s" % (len(scan_loads), net)
        flop, parity = scan_loads[0]
        if flop in seen:
            return flops, parity, "loops at %s" % flop
        seen.add(flop)
        flops.append(flop)
        net = drives.get((flop, "Q"))


# TESTBENCH
def testbench(module, top, lengths, inversions, path):
    chains = len(lengths)
    connections = []
    for name, direction in module["directions"].items():
        span = module["widths"][name]
        width = 1 if span is None else span[0] - span[1] + 1
        if name == "clk":
            connections.append("    .clk (clk)")
        elif name in ("scan_in", "scan_out"):
            connections.append("    .%s (%s)" % (name, name))
        elif direction == "input":
            connections.append("    .%s (%d'd%d)" % (name, width, CONTROLS.get(name, 0)))
        else:
            connections.append("    .%s ()" % name)
    cycles = 4 * (max(lengths) + 8)
    text = """// Scan shift of every chain of %(top)s.
module scanshift_tb;

  localparam int CHAINS = %(chains)d;
  localparam int CYCLES = %(cycles)d;
  localparam int LENGTH [CHAINS] = '{%(lengths)s};
  localparam bit INVERTED [CHAINS] = '{%(inversions)s};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic sent [CHAINS][CYCLES];
  int errors [CHAINS];
  int checked [CHAINS];
  int first_error [CHAINS];

  %(top)s dut (
%(connections)s
  );

  always #%(half)s clk = ~clk;

  // PATTERNS
  // Four quarters: 0101..., 0011..., all zeros, all ones. Odd chains get the
  // inverse, so that two chains swapped or shorted show. The zeros pass
  // through every reset stage that is on a chain, and the ones behind them
  // come out only if no reset follows that data.
  function automatic logic pattern(int chain, int cycle);
    int quarter;
    logic bit_value;
    quarter = cycle / (CYCLES / 4);
    case (quarter)
      0: bit_value = cycle[0];
      1: bit_value = cycle[1];
      2: bit_value = 1'b0;
      default: bit_value = 1'b1;
    endcase
    return bit_value ^ chain[0];
  endfunction

  initial begin
    foreach (first_error[i]) first_error[i] = -1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
        sent[chain][cycle] = pattern(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] > 0)
        $display("RESULT chain %%0d length %%0d checked %%0d errors 0", chain, LENGTH[chain], checked[chain]);
      else
        $display("RESULT chain %%0d length %%0d checked %%0d errors %%0d first %%0d",
                 chain, LENGTH[chain], checked[chain], errors[chain], first_error[chain]);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
""" % {"top": top, "chains": chains, "cycles": cycles, "lengths": ", ".join(str(v) for v in lengths),
       "inversions": ", ".join("1'b%d" % v for v in inversions),
       "connections": ",\n".join(connections), "half": PERIOD_NS / 2}
    open(path, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then the partition's")
    parser.add_argument("--top", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--package", required=True, help="the product's package, with the chain counts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in args.netlist + args.model + [args.package]:
        if not os.path.isfile(path):
            fail("missing input: %s" % path)
    package = {name: int(value) for name, value in
               re.findall(r"localparam int (\w+) = (\d+);", open(args.package).read())}
    if any(name not in package for name in ("PARTS", "SCAN_CHAINS_PART", "SCAN_CHAINS_TOP")):
        fail("cannot read PARTS and the chain counts from %s" % args.package)
    part_chains = package["PARTS"] * package["SCAN_CHAINS_PART"]
    if not os.environ.get("SIM_COMMAND"):
        fail("missing input: no simulator command (SIM_COMMAND)")
    modules = {}
    try:
        for path in args.netlist:
            modules.update(read_netlist(path))
    except (ValueError, IndexError) as error:
        fail("cannot parse a netlist: %s" % error)
    if args.top not in modules:
        fail("missing input: no module %s in the netlists" % args.top)
    if args.top == "atr_top" and "atr_part" not in modules:
        fail("missing input: the partition netlist is needed at the top")
    top = modules[args.top]
    span = top["widths"].get("scan_in")
    if span is None or "scan_out" not in top["directions"]:
        fail("%s has no scan_in or scan_out bus" % args.top)

    chains = span[0] - span[1] + 1
    expected = package["SCAN_CHAINS_PART"] if args.top == "atr_part" else part_chains + package["SCAN_CHAINS_TOP"]
    if chains != expected:
        fail("%s has %d chains for the %d of the package" % (args.top, chains, expected))

    # CHAIN LENGTHS
    # At the top, the first chains run through the partitions in order, each
    # partition's own chains staying inside it, and the rest through the top.
    loads, drives = loads_of(modules, args.top, "atr_part")
    lengths, inversions, broken = [], [], 0
    for chain in range(chains):
        flops, inverted, error = trace(chain, loads, drives)
        if args.top == "atr_top" and chain < part_chains:
            owner = "u_part%d" % (chain // package["SCAN_CHAINS_PART"])
            outside = [flop for flop in flops if not flop.startswith(owner + "/")]
        else:
            owner = args.top
            outside = [flop for flop in flops if re.match(r"u_part\d+/", flop)]
        if error:
            print("FAIL chain %d %s after %d flops" % (chain, error, len(flops)))
            broken += 1
        elif len(flops) > MAX_CHAIN:
            print("FAIL chain %d holds %d flops" % (chain, len(flops)))
            broken += 1
        elif outside:
            print("FAIL chain %d holds %d flops outside %s, such as %s" % (
                chain, len(outside), owner, outside[0]))
            broken += 1
        lengths.append(len(flops))
        inversions.append(inverted)
    if broken:
        print("SCANSHIFT FAIL")
        return 1

    # SIMULATION
    os.makedirs(args.out, exist_ok=True)
    bench = os.path.join(args.out, "scanshift_tb.sv")
    testbench(top, args.top, lengths, inversions, bench)
    with open(os.path.join(args.out, "files.f"), "w") as files:
        files.write("\n".join(args.model + args.netlist + [bench]) + "\n")
    log = os.path.join(args.out, "sim.log")
    with open(log, "w") as out:
        try:
            status = subprocess.call(["bash", "-c", os.environ["SIM_COMMAND"]], cwd=args.out,
                                     stdout=out, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            fail("the simulation timed out, see %s" % log)
    results = {}
    for line in open(log):
        match = re.match(r"RESULT chain (\d+) length (\d+) checked (\d+) errors (\d+)(?: first (-?\d+))?", line)
        if match:
            results[int(match.group(1))] = match.groups()[1:]
    done = any(line.startswith("SHIFT DONE") for line in open(log))
    if status != 0 or not done:
        fail("the simulation ended with status %d before its end, see %s" % (status, log))

    failed = 0
    for chain, length in enumerate(lengths):
        if chain not in results:
            print("FAIL chain %d: no result in %s" % (chain, log))
            failed += 1
            continue
        _, checked, errors, first = results[chain]
        if int(errors) == 0 and int(checked) > 0:
            print("PASS chain %d: %d flops%s, %s bits checked at scan_out" % (
                chain, length, ", inverting" if inversions[chain] else "", checked))
        else:
            print("FAIL chain %d: %d flops, %s of %s bits wrong, the first in cycle %s" % (
                chain, length, errors, checked, first))
            failed += 1
    print("SCANSHIFT %s" % ("PASS" if failed == 0 else "FAIL"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
