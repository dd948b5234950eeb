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

![atr_top of release 1.1, routed](runs/atr_top_eco_routed.png)

## Status

**Release 2.0.1 is commit `bef0173`, signed off.** ATR-12's bench runs its
R = 2 loop case again with random gaps between pairs, in the `gaps` run
(`products/atr12_loop_gaps.patch`). Only such traffic fills the fourth entry
of the loop's phase error queue, and ATR-12's partition draw now catches 29
of 30 mutants, where release 2.0's caught 27 (`doc/verification.rst`,
ATR-12's draws). No RTL, flow file or layout changes. `make signoff` from a
clean checkout of `bef0173` gave **SIGNOFF PASS** for all five levels and
`CHECKS PASS` on both products, with final DEFs byte-identical to release
2.0's, and the release runs of `atr12_part` and `atr12_top` passed
(`runs/signoff.rst`, Release 2.0.1).

**Release 2.0 is commit `f95d9cf`, signed off: ATR-12.** Its sources are
the frozen RTL, testbench, model and cases with the patches of `eco/` and two
bench and model patches of its own applied to a copy in `build/atr12/src`,
and the parameter and chain counts of `products/atr12.mk`; no committed RTL
file changes. The same generator and flow scripts build it, with the
product's settings as inputs. `make signoff` from a clean checkout of
`f95d9cf` gave **SIGNOFF PASS** for `atr_part`, `atr_top`, `atr_top-eco`,
`atr12_part` and `atr12_top` and `CHECKS PASS` on both products, and the
release runs (`--release`) of `atr12_part` and `atr12_top` passed
(`runs/signoff.rst`, Release 2.0). Nothing stands in `signoff/pending`. The
top's global route ends one track over capacity on one gcell edge in the band
over `u_part2`, with none in the SRAM channels or at their exits; three
attempts to clear it failed (`runs/atr12.rst`). The 8-carrier product keeps
building exactly as released: the final DEFs of `atr_part`, `atr_top` and the ECO'd top from
that run are byte-identical to those built from a clean checkout of release
1.1.1.

**Release 1.1.1 is commit `ffe5dcd`, signed off.** It adds a merged timing
model of the top at each corner to the hand-off views, which serves both
modes (`doc/integration.rst`, Merged top model); the layouts are those of
release 1.1. Release 1.1 added the `MERGE_MASK` register
(`doc/interface.rst`) to the top as an ECO on the routed database of release
1.0.1: the released RTL and flow are unchanged, the RTL, model and testbench
changes are patches in `eco/`, and `make eco` builds the ECO'd top
(`runs/eco.rst`). `make signoff` from a clean checkout of `ffe5dcd` gave
**SIGNOFF PASS** for the partition, the base top and the ECO'd top, and
`CHECKS PASS` on both tops (`runs/signoff.rst`, Release 1.1.1), and the
release runs (`--release`) passed at all three. Commit `1961d98` adds a
check of the kit's antenna rules in a stricter form to `make signoff`, and
`make signoff` from a clean checkout of it passed the same way on the same
layouts, that check included (`runs/signoff.rst`, Strict antenna rules).
Nothing of the 8-carrier product stands in `signoff/pending`; its one row is ATR-12's (below). Commit `b884415`, first named as release 1.1, has the same
layouts, but its ECO'd top had no whole sign-off run of its own and the
equivalence checker left its top netlists undecided. From `a3de057` on, each
top netlist is proved in two links, the synthesized netlist against the RTL
and the routed netlist against the synthesized one (`tools/README.rst`).

| release | commit | changes | figures |
|---|---|---|---|
| 1.0 | `b52ba0d` | first signed-off release | SIGNOFF PASS at both levels. Counted with the table SRAMs' clock pins, the block's clock spread was 0.899 ns, over the specification's 0.8 ns: the SRAMs were clocked 0.35 ns ahead of their registers, and `checks/skew.tcl` did not hold them to the limit. The top's sign-off timed shift mode on the partition's functional model, and the hand-off SDC named an internal reference pin. |
| 1.0.1 | `3380e5a` | two buffers ahead of each SRAM clock pin; the skew check counts the SRAMs; input hold repaired 0.2 ns early in the layout, for flat timing; a partition timing view that holds in both modes for the top's sign-off; hand-off SDC with ports and clocks only; testbench cases at the period-boundary edges | `make signoff` at `3380e5a`: SIGNOFF PASS at both levels, CHECKS PASS; block spread 0.683 ns with the SRAMs; top setup +0.536 ns, hold +0.161 ns. Partition layout unchanged. |
| 1.1 | `a3de057` | merge mask ECO on the routed top (16 flops, 216 cells added, 73 removed, none moved, 492 nets rerouted); `make views` hands off the ECO'd top; the specified outcome of a `RUN` clear at a period's end, with bench cases; both top netlists proved equal to their RTL in two links, also in `make check` | `make signoff` at `a3de057`: SIGNOFF PASS for `atr_part`, `atr_top` and `atr_top-eco`, CHECKS PASS on both tops; ECO'd top setup +0.339 ns, hold +0.161 ns, block spread 0.683 ns, scan chains up to 834 flops. `b884415`, with the same layouts, lacked the ECO'd top's whole run and left the top proofs undecided. |
| 1.1.1 | `ffe5dcd` | a merged timing model of the top per corner in the hand-off views, compared port by port with each mode's model in `make views`; layouts unchanged | `make signoff` at `ffe5dcd`: SIGNOFF PASS for `atr_part`, `atr_top` and `atr_top-eco`, CHECKS PASS on both tops, every sign-off figure as at `a3de057` and the final DEFs byte-identical; merged top model equal to each mode's model at every port within 1 ps. |
| 2.0 | `f95d9cf` | ATR-12, 12 carriers in a 6.92 mm2 outline, beside the 8-carrier product; products as a make input; a hold column per SRAM channel; trunk clearance after the router's antenna cure; the checks and views of both products; flat timing at global route | `make signoff` at `f95d9cf`: SIGNOFF PASS for all five levels, CHECKS PASS on both products, release runs passed at both ATR-12 levels; ATR-12 top setup +0.369 ns, hold +0.200 ns, 135.1 mW; 8-carrier DEFs byte-identical to 1.1.1 |
| 2.0.1 | `bef0173` | ATR-12 bench: the R = 2 loop case with random gaps between pairs, in the `gaps` run; layouts unchanged | `make signoff` at `bef0173`: SIGNOFF PASS for all five levels, CHECKS PASS on both products, release runs passed at both ATR-12 levels; ATR-12 partition mutants 29 of 30; final DEFs and every other figure as at `f95d9cf` |

Sizing: the block tracks 8 carriers with 8 table SRAMs, at
`CHANNELS_PER_PART` = 2. The plan's value of 4 gave 40,553 cells a partition
and a 7.82 mm2 die, over the 7 mm2 outline, and 2 is the value nearest the
25,000-cell estimate among those that fit (`runs/sizing.rst`).

RTL freeze is at commit `b599d1d`; the ECO's RTL change is
`eco/merge_mask_rtl.patch`. The outline is 3333.12 x 1527.12 um (5.09 mm2),
each partition 787.92 x 707.28 um.

## Targets and results

Figures of both products come from `make signoff` at `bef0173`
(`runs/signoff.rst`, Release 2.0.1): the whole sign-off runs of the five levels
and the project's checks on the same layouts, and the bench figures from
sign-off's bench runs. The 8-carrier figures equal those of release 1.1.1 and
of `make signoff` at `1961d98`, whose layouts are the same. Where two figures
are given for the 8-carrier top, the first is the ECO'd top of release 1.1
and the second the base top of release 1.0.1.

| target | limit | 8 carriers | ATR-12 | run |
|---|---|---|---|---|
| core clock, setup at 1.08 V, 125 C, 5% OCV | 6.451 ns, slack >= 0 | partition +0.300 ns, top +0.339 ns and +0.536 ns | partition +0.306 ns, top +0.369 ns | sign-off `slack` |
| hold, slow and fast corners | slack >= 0 | partition +0.103 ns, top +0.161 ns and +0.161 ns | partition +0.109 ns, top +0.200 ns | sign-off `slack` |
| shift mode at the top, on the partition view of both modes | slack >= 0 | setup +19.567 and +19.592 ns, hold +0.236 ns | setup +19.219 ns, hold +0.200 ns | sign-off `slack` |
| flat timing, functional mode | slack >= 0 | setup +0.031 ns, hold +0.080 ns | setup +0.004 ns, hold +0.054 ns | `checks/flat.tcl` |
| flat timing, shift mode | slack >= 0 | hold +0.080 ns | hold +0.054 ns | `checks/flat.tcl` |
| flat timing at global route, wires estimated from the routes | report | setup -0.138 ns, hold +0.082 ns | setup -0.182 ns, hold +0.055 ns | `make -f flow/flow.mk grt-parasitics`, `checks/flat.tcl` with `LAYOUT_STAGES=5_1_grt` (`runs/atr12.rst`) |
| throughput | 2 cycles per sample pair | 2.0 | 2.0 | bench `workload` |
| end of period to merged error | <= 80 cycles | 40 | 48 | bench `workload` |
| ECO: cells added, removed, start cells moved, nets rerouted | goals 240, 80, 0, 550 | 216, 73, 0, 492 | no ECO: `MERGE_MASK` is synthesized in | sign-off `frozen`, `goals` |
| sample port to every mixer | equal, <= 5 cycles | 4 for all 8 channels | 4 for all 12 channels | `checks/latency.py` |
| insertion delay | <= 5.1 ns | 3.438 and 3.437 ns | 3.635 ns | `checks/skew.tcl` |
| skew in a partition, across the block | <= 0.6 ns, <= 0.8 ns | 0.106 ns, 0.683 ns over every clock pin, the SRAMs' included (both tops) | 0.155 ns, 0.646 ns with the 12 SRAMs | `checks/skew.tcl` |
| outline | <= 7 mm2, about 2.2:1; goals 570,000 and 5,200,000 um2 (8 carriers), 860,000 and 7,000,000 um2 (ATR-12) | 5.09 mm2, 2.18:1; partition 557,280 um2 | 6.92 mm2, 2.19:1; partition 841,301 um2 | sign-off `placement`, `goals` |
| partition utilization | 68% +/- 2 | 69.7% | 67.2% | sign-off `placement` |
| channels between partitions | <= 50 um | 40.1 to 40.6 um | 40.3 um | `checks/util.sh` |
| static IR drop | partition 1.0%, top 2.0% | 0.087%, 0.137% | 0.100%, 0.115% | sign-off `ir` |
| scan chains | <= 1,000 flops | 893 (partition), 834 and 819 (top) | 782 (partition, 5 chains), 730 (top, 4 chains) | `checks/scanshift.py` |
| global route of the top at the SRAM channels' exits | no overflow | one exit for both channels, 2 tracks over on a few gcells (`runs/closure.rst`) | A: 200 of 277 Metal3 tracks, B: 148 of 253, no gcell over; none over in the channels, one track over on one gcell edge in the band over `u_part2` | `flow/scripts/exit_usage.py` |
| manufacturability rules | 0 violations | 0 of each rule at both levels and on the ECO'd top | 0 of each rule at both levels | `checks/rules.py` |
| DRC, LVS, antennas | clean | clean; top with the main rules (the extra rules are in `runs/signoff.rst`) | clean; top with the main rules, partition with the extra rules too; top with the extra rules in one run, clean but for LU.c and LU.c1, which did not finish (`runs/signoff.rst`) | sign-off `drc`, `lvs`, `antenna` |
| antenna rules with the diode counted layer by layer | 0 violations | 0 on the GDS of the partition, the base top and the ECO'd top | 0 on the GDS of both levels | `checks/antenna.sh` |
| equivalence of each routed netlist with its RTL | proved | proved: partition in one job, base and ECO'd top in two links each (CI run at `a3de057`) | proved: partition in one job (CI run at `f890682`, same layout), top in two links (CI run at `f95d9cf`) | `make equiv-part-layout equiv-top-layout equiv-top-eco` |
| coverage | 90% lines and branches | top 99.3%, 98.4%; partition 99.5%, 97.8% | top 99.3%, 98.4%; partition 99.5%, 97.8% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | top 29 and 20, partition 30 and 19 | top 29 and 20, partition 29 and 19 (27 and 19 at release 2.0) | sign-off `mutants` |
| power on the workload |  | 99.4 and 99.3 mW (21.9 mW a partition) | 135.1 mW (30.4 mW a partition) | sign-off `power` |
| timing model against flat timing |  | views optimistic by at most 0.142 ns between the top's registers, in both modes, on the ECO'd top | views optimistic by at most 0.164 ns (setup) and 0.110 ns (hold) between the top's registers, in both modes | `make views` at `ffe5dcd` (8 carriers) and `f95d9cf` (both products) |
| top's merged model against each mode's model |  | equal at every port within 1 ps, 464 port checks in `func`, 466 in `shift` | equal at every port within 1 ps, 500 port checks in `func`, 502 in `shift` | `make views` at `ffe5dcd` (8 carriers) and `f95d9cf` (both products) |

Open limits are listed in `doc/integration.rst` (Open items).

## Building and testing

The test command is `make check`, which CI runs through `.ci/run`. For each
product it runs the testbench with coverage and mutants, the flow at full
size through detailed routing at both levels, sign-off's early checks on each
placed layout and its layout and timing checks on each routed one,
equivalence of the routed netlists, and the floorplan and scan targets; for
the 8-carrier product also the ECO of release 1.1 and the proof of the ECO'd
netlist, and for ATR-12 the check of the SRAM channels' exits. The two
products' partitions are built side by side on 8 and 7 threads, then their
tops. A CI run (`.ci/run` on a clean clone of `bef0173`, empty `HOME`) passed in
30 minutes (1791 s) while `make signoff` and a DRC run shared the machine, at
the 30 minutes that CI aims at, and one at `f95d9cf` in 26 minutes (1528 s)
beside `make signoff`. At `f890682` the same run had taken 53 minutes beside a
whole sign-off run and the project's checks: both products' flows took 7
minutes side by side, the 8-carrier product's bench, ECO, sign-off checks and
proofs 20, and ATR-12's 26, of which its top's sign-off layout checks took
13.

| command | result |
|---|---|
| `bash tb/run_bench.sh` | every testbench run in the simulator |
| `make synth` | netlists of both levels in `build/synth/` |
| `make finish-part abstract-part finish-top` | both levels to GDS, partition views in `build/flow/` |
| `make eco` | the patches of `eco/` applied to a copy of the sources, the patched top synthesized, and the ECO on the routed top, with its DEF, netlist, GDS and SPEF in `build/flow/atr_top_eco/final/` (`runs/eco.rst`) |
| `make equiv-top-layout` | the routed top in two links: its synthesized netlist against the RTL, the routed netlist against the synthesized one |
| `make equiv-top-eco` | the ECO'd netlist in the same two links, against the patched synthesis and RTL |
| `make pictures pictures-routed pictures-eco` | the layout pictures in `runs/` |
| `make -f checks/checks.mk checks-eco` | the project's own checks on the ECO'd top |
| `make views` | hand-off views (GDS, LEF, Liberty per mode and merged, netlist, SPEF, SDC, rule report, manifest) and `model_accuracy.txt`, in `build/views/` for 8 carriers and `build/atr12/views/` for ATR-12 |
| `make signoff` | everything rebuilt for both products, the whole sign-off at each of the five levels one at a time, and the project's own checks beside them (`build/logs/signoff_checks.log`) |
| `make PRODUCT=atr12 finish-part abstract-part finish-top` | ATR-12's sources in `build/atr12/src`, both levels to GDS in `build/atr12/flow/` |
| `make -f checks/checks.mk checks PRODUCT=atr12` | the project's own checks on ATR-12 |
| `make -f flow/flow.mk grt-parasitics` then `make -f checks/checks.mk check-flat LAYOUT_STAGES=5_1_grt` | flat timing of the global-route stage, on wires estimated from the global routes (add `PRODUCT=atr12` to both for ATR-12) |
| `make -f flow/flow.mk PRODUCT=atr12 exit-usage congestion-map` | tracks used at each SRAM channel's exit of the routed top, and `runs/atr12_top_congestion.png` |
| `make -f checks/checks.mk checks` | the project's own checks on the routed layouts |
| `python3 model/gen_cases.py` | the test cases, regenerated and replayed through the model |

`build/` may be a link to a cache folder; every result rebuilds from the
committed files. Wall times on this machine (15 cores): `make signoff` over
both products from a clean checkout 91 minutes at `f95d9cf`, while a CI
run, a DRC run with the kit's extra rules and short flow runs shared it, and
100 minutes at `bef0173` beside a CI run, the same DRC run and a release run (the
8-carrier product alone took 151 minutes at `1961d98`, with the checks after
the sign-off runs), and, while other runs shared the machine,
`make eco` about 3 minutes on a built top, `make views` 4 minutes on built
layouts. The 8-carrier pictures in `runs/` come from a clean build of `a3de057`
(`make pictures pictures-routed pictures-eco`): `atr_top_eco_cells.png` shows
the ECO's 216 cells and their nets alone. ATR-12's come from a build of
release 2.0's layouts (`make -f flow/flow.mk PRODUCT=atr12 congestion-map
pictures pictures-routed`).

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
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `doc/` | specification, interfaces, design review, integration notes, verification |
| `runs/` | run records, layout pictures, sign-off figures |
