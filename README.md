# Arucas-ATR

Arucas-ATR is the multi-carrier TE21 autotrack receiver core of a
ground-station tracking SoC, built in IHP SG13G2 at 155 MHz. It mixes each
carrier out of the sum (TE11) and difference (TE21) ports of the feed,
decimates it, tracks it with a carrier loop, correlates the difference with
the sum, and merges the corrected pointing errors of all locked carriers into
one azimuth and elevation error per integration period. The block is one top
level (`atr_top`) with four identical hardened partitions (`atr_part`) of
two channels each and one table SRAM per channel, so the default product
tracks 8 carriers. The same repository builds ATR-12, a second product of 12
carriers: three channels a partition, 12 table SRAMs and the merge mask of
release 1.1 built in, in its own outline (`make PRODUCT=atr12 ...`,
`products/atr12.mk`, `runs/atr12.rst`). Both products use the module names
`atr_top` and `atr_part`, so an SoC takes one of them.

![atr_top of release 3.0, routed](runs/atr_top_routed.png)

## Status

**Release 3.0.1 is commit `7e21244`, signed off.** It keeps the layouts of
release 3.0, DEF for DEF, and adds a bench of the partition alone, which
sign-off runs at both partition levels beside the top's bench. It drives
`res_chan` over every value, which the top never does, and catches a fault
in the result multiplexer that no top-level test could show
(`doc/verification.rst`, Partition bench). The interface specification now
gives the edge at which a ready rises again after an AXI reset that cut a
transfer already started. `make signoff` from a clean clone of `7e21244` gave
**SIGNOFF PASS** at every level and `CHECKS PASS` on both products, and the
release runs (`--release`) of all four levels passed on the same layouts
(`runs/signoff.rst`, Release 3.0.1).

Release 3.0 (`c161806`) mends two reset defects of release 2.0.1 in both
products. A core reset that covered one `clk` edge
just after a period's end let that period's merged error out after the reset,
because the partitions entered the reset two edges after the back end: their
reset copy is now taken from the request, so they reset at the top's edges.
Inside the partitions the run reset clears the channel state through paths
that are not timed, so the result strobe and the hold registers' clock gates
also take the synchronous copy of `samp_run`. The RTL changes are patches of
the frozen sources in `eco/`, and the bench's `resets` run pulses the core
reset at every offset around a period's end (`eco/README.rst`). Both products
now build from patched copies, and every level of both is laid out again
(`runs/resets.rst`). The merge mask ECO on the routed 8-carrier top, which
releases 1.1 to 2.0.1 hand off, is no longer built: its scripts
(`flow/eco/`, `signoff/atr_top_eco.toml`) run at commit `bef0173`.

`make signoff` from a clean clone of `aca8ecd` built every level and gave
`CHECKS PASS` on both products, but its first sign-off run failed the record
item, since `runs/signoff.csv` still held release 2.0.1's figures. The figures
were recorded from sign-off runs on those layouts (`c161806`, which changes
only that file), and the four whole sign-off runs on the same build then gave
**SIGNOFF PASS** at every level (`runs/signoff.rst`, Release 3.0). Nothing
stands in `signoff/pending`. A CI run on a clean clone of `aca8ecd` passed in
28 minutes beside `make signoff`.

Earlier releases and their sign-off runs are in the table below and in
`runs/signoff.rst`. Each stays buildable from its commit.

| release | commit | changes | figures |
|---|---|---|---|
| 1.0 | `b52ba0d` | first signed-off release | SIGNOFF PASS at both levels. Counted with the table SRAMs' clock pins, the block's clock spread was 0.899 ns, over the specification's 0.8 ns: the SRAMs were clocked 0.35 ns ahead of their registers, and `checks/skew.tcl` did not hold them to the limit. The top's sign-off timed shift mode on the partition's functional model, and the hand-off SDC named an internal reference pin. |
| 1.0.1 | `3380e5a` | two buffers ahead of each SRAM clock pin; the skew check counts the SRAMs; input hold repaired 0.2 ns early in the layout, for flat timing; a partition timing view that holds in both modes for the top's sign-off; hand-off SDC with ports and clocks only; testbench cases at the period-boundary edges | `make signoff` at `3380e5a`: SIGNOFF PASS at both levels, CHECKS PASS; block spread 0.683 ns with the SRAMs; top setup +0.536 ns, hold +0.161 ns. Partition layout unchanged. |
| 1.1 | `a3de057` | merge mask ECO on the routed top (16 flops, 216 cells added, 73 removed, none moved, 492 nets rerouted); `make views` hands off the ECO'd top; the specified outcome of a `RUN` clear at a period's end, with bench cases; both top netlists proved equal to their RTL in two links, also in `make check` | `make signoff` at `a3de057`: SIGNOFF PASS for `atr_part`, `atr_top` and `atr_top-eco`, CHECKS PASS on both tops; ECO'd top setup +0.339 ns, hold +0.161 ns, block spread 0.683 ns, scan chains up to 834 flops. `b884415`, with the same layouts, lacked the ECO'd top's whole run and left the top proofs undecided. |
| 1.1.1 | `ffe5dcd` | a merged timing model of the top per corner in the hand-off views, compared port by port with each mode's model in `make views`; layouts unchanged | `make signoff` at `ffe5dcd`: SIGNOFF PASS for `atr_part`, `atr_top` and `atr_top-eco`, CHECKS PASS on both tops, every sign-off figure as at `a3de057` and the final DEFs byte-identical; merged top model equal to each mode's model at every port within 1 ps. |
| 2.0 | `f95d9cf` | ATR-12, 12 carriers in a 6.92 mm2 outline, beside the 8-carrier product; products as a make input; a hold column per SRAM channel; trunk clearance after the router's antenna cure; the checks and views of both products; flat timing at global route | `make signoff` at `f95d9cf`: SIGNOFF PASS for all five levels, CHECKS PASS on both products, release runs passed at both ATR-12 levels; ATR-12 top setup +0.369 ns, hold +0.200 ns, 135.1 mW; 8-carrier DEFs byte-identical to 1.1.1 |
| 2.0.1 | `bef0173` | ATR-12 bench: the R = 2 loop case with random gaps between pairs, in the `gaps` run; layouts unchanged | `make signoff` at `bef0173`: SIGNOFF PASS for all five levels, CHECKS PASS on both products, release runs passed at both ATR-12 levels; ATR-12 partition mutants 29 of 30; final DEFs and every other figure as at `f95d9cf` |
| 3.0 | `c161806` | the partitions' core reset taken from the request, so a core reset drops every merged error not yet emitted; the run term on the result strobe and the hold gates; a one-edge core reset at every offset in the bench; both products laid out from patched copies, the ECO out of the build; specification gaps at the AXI port, the resets, `STATUS` and `axi_phase` closed | sign-off runs on the build of `aca8ecd`: SIGNOFF PASS for all four levels, CHECKS PASS on both products; 8-carrier top setup +0.372 ns, hold +0.235 ns, 102.0 mW; ATR-12 top +0.154 ns, +0.174 ns, 142.1 mW |
| 3.0.1 | `7e21244` | a bench of the partition alone (`eco/part_bench_tb.patch`) in both partitions' sign-off; the AXI reset rule of the interface specification corrected; layouts unchanged | `make signoff` at `7e21244`: SIGNOFF PASS for all four levels, CHECKS PASS on both products, release runs passed at all four levels; partition mutants 30 of 30 in both products; final DEFs and every sign-off figure as at 3.0 |

Sizing: the block tracks 8 carriers with 8 table SRAMs, at
`CHANNELS_PER_PART` = 2. The plan's value of 4 gave 40,553 cells a partition
and a 7.82 mm2 die, over the 7 mm2 outline, and 2 is the value nearest the
25,000-cell estimate among those that fit (`runs/sizing.rst`).

RTL freeze is at commit `b599d1d`; every RTL change since is a patch in
`eco/`. The 8-carrier outline is 3346.56 x 1527.12 um (5.11 mm2), each
partition 791.28 x 707.28 um; ATR-12's is 3884.16 x 1777.44 um (6.90 mm2),
each partition 925.68 x 907.20 um.

## Targets and results

Figures of both products come from release 3.0's sign-off runs on the build
of `aca8ecd` (`runs/signoff.rst`, Release 3.0), which `make signoff` at
`7e21244` repeated on identical layouts with the same figures, mutants
aside: the whole sign-off runs of
the four levels, the project's checks from `make signoff` on the same
layouts, and the bench figures from sign-off's bench runs. Releases up to
2.0.1 have their figures in `runs/signoff.rst`.

| target | limit | 8 carriers | ATR-12 | run |
|---|---|---|---|---|
| core clock, setup at 1.08 V, 125 C, 5% OCV | 6.451 ns, slack >= 0 | partition +0.316 ns, top +0.372 ns | partition +0.354 ns, top +0.154 ns | sign-off `slack` |
| hold, slow and fast corners | slack >= 0 | partition +0.096 ns, top +0.235 ns | partition +0.099 ns, top +0.174 ns | sign-off `slack` |
| shift mode at the top, on the partition view of both modes | slack >= 0 | setup +19.969 ns, hold +0.235 ns | setup +21.281 ns, hold +0.174 ns | sign-off `slack` |
| flat timing, functional mode | slack >= 0 | setup +0.019 ns, hold +0.101 ns | setup +0.048 ns, hold +0.051 ns | `checks/flat.tcl` |
| flat timing, shift mode | slack >= 0 | hold +0.101 ns | hold +0.051 ns | `checks/flat.tcl` |
| flat timing at global route, wires estimated from the routes | report | setup -0.061 ns, hold +0.099 ns | setup -0.058 ns, hold +0.098 ns | `make -f flow/flow.mk grt-parasitics`, `checks/flat.tcl` with `LAYOUT_STAGES=5_1_grt` |
| throughput | 2 cycles per sample pair | 2.0 | 2.0 | bench `workload` |
| end of period to merged error | <= 80 cycles | 40 | 48 | bench `workload` |
| sample port to every mixer | equal, <= 5 cycles | 4 for all 8 channels | 4 for all 12 channels | `checks/latency.py` |
| insertion delay | <= 5.1 ns | 3.429 ns | 3.916 ns | `checks/skew.tcl` |
| skew in a partition, across the block | <= 0.6 ns, <= 0.8 ns | 0.121 ns, 0.578 ns over every clock pin, the SRAMs' included | 0.113 ns, 0.732 ns with the 12 SRAMs | `checks/skew.tcl` |
| outline | <= 7 mm2, about 2.2:1; goals 570,000 and 5,200,000 um2 (8 carriers), 860,000 and 7,000,000 um2 (ATR-12) | 5.11 mm2, 2.19:1; partition 559,657 um2 | 6.90 mm2, 2.19:1; partition 839,777 um2 | sign-off `placement`, `goals` |
| partition utilization | 68% +/- 2 | 69.5% | 68.8% | sign-off `placement` |
| channels between partitions | <= 50 um | 40.3 um | 40.3 um | `checks/util.sh` |
| static IR drop | partition 1.0%, top 2.0% | 0.120%, 0.115% | 0.098%, 0.122% | sign-off `ir` |
| scan chains | <= 1,000 flops | 893 (partition), 824 (top) | 782 (partition, 5 chains), 730 (top, 4 chains) | `checks/scanshift.py` |
| global route of the top at the SRAM channels' exits | no overflow | one exit for both channels, 20 tracks over on a few gcell edges there (`runs/resets.rst`) | A: 161 of 277 Metal3 tracks, B: 151 of 253, no gcell over; 3 tracks over elsewhere | `flow/scripts/exit_usage.py` |
| manufacturability rules | 0 violations | 0 of each rule at both levels | 0 of each rule at both levels | `checks/rules.py` |
| DRC, LVS, antennas | clean | clean; top with the main rules; with the extra rules, partition clean, top clean but LU.c and LU.c1 unfinished | clean; top with the main rules; with the extra rules, partition clean, top clean but LU.c and LU.c1 unfinished | sign-off `drc`, `lvs`, `antenna`; extra rules in `runs/signoff.rst`, Release 3.0.1 |
| antenna rules with the diode counted layer by layer | 0 violations | 0 on the GDS of both levels | 0 on the GDS of both levels | `checks/antenna.sh` |
| equivalence of each routed netlist with its RTL | proved | proved: partition in one job, top in two links (CI run at `aca8ecd`) | proved: partition in one job, top in two links (CI run at `aca8ecd`) | `make equiv-part-layout equiv-top-layout` |
| coverage | 90% lines and branches | top 99.3%, 98.4%; partition 99.5%, 97.8% | top 99.3%, 98.4%; partition 99.5%, 97.8% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | top 30 and 20, partition 30 and 19 | top 30 and 20, partition 30 and 19 (29 of 30 by the top's bench alone, as at a release) | sign-off `mutants` |
| power on the workload |  | 102.0 mW (22.6 mW a partition) | 142.1 mW (32.3 mW a partition) | sign-off `power` |
| timing model against flat timing |  | views optimistic by at most 0.325 ns (setup) and 0.107 ns (hold) at any endpoint, in both modes | views optimistic by at most 0.306 ns (setup) and 0.289 ns (hold) at any endpoint, in both modes | `make views` on the build of `c161806` (`model_accuracy.txt`) |
| top's merged model against each mode's model |  | equal at every port within 1 ps, 464 port checks in `func`, 466 in `shift` | equal at every port within 1 ps, 500 port checks in `func`, 502 in `shift` | `make views` on the build of `c161806` |

Open limits are listed in `doc/integration.rst` (Open items).

## Building and testing

The test command is `make check`, which CI runs through `.ci/run`. For each
product it makes the product's patched copy of the sources, then runs the
testbench with coverage and mutants, the flow at full size through detailed
routing at both levels, sign-off's early checks on each placed layout and its
layout and timing checks on each routed one, equivalence of the routed
netlists, and the floorplan and scan targets, and for ATR-12 the check of the
SRAM channels' exits. The two products' partitions are built side by side on
8 and 7 threads, then their tops. A CI run (`.ci/run` on a clean clone of
`7e21244`, empty `HOME`) passed in 25 minutes while DRC runs shared the
machine, within the 30 minutes that CI aims at. At `aca8ecd` it took 28
minutes beside `make signoff`. At `bef0173`, with the
8-carrier ECO still in CI, the same run took 30 minutes.

| command | result |
|---|---|
| `bash tb/run_bench.sh` | every testbench run in the simulator |
| `make synth` | netlists of both levels in `build/synth/` |
| `make finish-part abstract-part finish-top` | the 8-carrier sources in `build/src`, both levels to GDS, partition views in `build/flow/` |
| `make equiv-top-layout` | the routed top in two links: its synthesized netlist against the RTL, the routed netlist against the synthesized one |
| `make -f flow/flow.mk pictures pictures-routed` | the layout pictures in `runs/` (add `PRODUCT=atr12` for ATR-12) |
| `make views` | hand-off views (GDS, LEF, Liberty per mode and merged, netlist, SPEF, SDC, rule report, manifest) and `model_accuracy.txt`, in `build/views/` for 8 carriers and `build/atr12/views/` for ATR-12 |
| `make signoff` | everything rebuilt for both products, the whole sign-off at each of the four levels one at a time, and the project's own checks beside them (`build/logs/signoff_checks.log`) |
| `make PRODUCT=atr12 finish-part abstract-part finish-top` | ATR-12's sources in `build/atr12/src`, both levels to GDS in `build/atr12/flow/` |
| `make -f checks/checks.mk checks PRODUCT=atr12` | the project's own checks on ATR-12 |
| `make -f flow/flow.mk grt-parasitics` then `make -f checks/checks.mk check-flat LAYOUT_STAGES=5_1_grt` | flat timing of the global-route stage, on wires estimated from the global routes (add `PRODUCT=atr12` to both for ATR-12) |
| `make -f flow/flow.mk PRODUCT=atr12 exit-usage congestion-map` | tracks used at each SRAM channel's exit of the routed top, and `runs/atr12_top_congestion.png` |
| `make -f checks/checks.mk checks` | the project's own checks on the routed layouts |
| `python3 model/gen_cases.py` | the test cases, regenerated and replayed through the model |

`build/` may be a link to a cache folder; every result rebuilds from the
committed files. Wall times on this machine (15 cores): both products' flows
from a clean checkout take about 10 minutes side by side; `make signoff` at
`aca8ecd` took 68 minutes to its first sign-off run's end with the checks
beside it, while a CI run shared the machine, and the four whole sign-off
runs one at a time about 50 minutes. At `bef0173`, with five levels,
`make signoff` took 100 minutes. The pictures in `runs/` come from the build
of `aca8ecd` (`make -f flow/flow.mk pictures pictures-routed` for each
product), apart from the ECO's and the congestion maps, which name their runs
in their records.

## Tools

- `signoff`, the sign-off command; only SIGNOFF PASS is signed off.
- Synthesis, the router, the simulator and the equivalence checker, with
  their versions and the step each runs, in [`tools/README.rst`](tools/README.rst).
- OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys, Verilator,
  KLayout, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `atr_pkg.sv` holds the sizing parameter |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-accurate reference model and the case generator |
| `tests/cases/` | generated test cases and the checks' bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan generator, flow settings and scripts for each stage |
| `tools/` | the tool layer: synthesis script, make include, hooks, versions |
| `products/` | the product files (8 carriers, ATR-12), ATR-12's bench and model patches |
| `eco/` | the patches of the frozen sources that both products apply |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `doc/` | specification, interfaces, design review, integration notes, verification |
| `runs/` | run records, layout pictures, sign-off figures |
