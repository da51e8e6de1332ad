# Atacamite-TIU

Atacamite-TIU is one processing block of a GPU shader core: the temporal-SIMT
issue unit and its sixteen-lane array, built in ASAP7 for a 1.1 GHz core
clock at the slow corner. A shared front end takes decoded instructions for
two warp groups, runs instructions whose sources are all uniform on a scalar
fused multiply-add path, and broadcasts the rest to eight hardened lane-pair
partitions. Each lane runs one 32-thread warp, one thread a cycle, from its
own instruction buffer and a two-bank register file in SRAM. A slow register
port on its own clock sets the skew window, the lane-to-group map and the
measurement counters.

![Top level after routing](doc/images/atacamite_tiu_final.png)

The routed top level (commit 1a5d492, run r13): eight partitions in two
rows, drawn as their outlines, facing the central spine, which holds the
front end (its cells as a density map) and its buses, some of which cross the
partitions on their reserved M6 bands. The routed partition is in
`doc/images/tiu_lane_pair_final.png`.

## Targets and results

The table is kept true to the latest measured run. `runs/README.rst` has
every run and its record. Runs r12 and r13 are the whole sign-off runs of the
partition and the top at commit 1a5d492 (the top at 2d6b0f7, which only adds
its pending row), on the layouts that `make layout` builds there.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Lane thread-operations a cycle | 16 | 16.000 | 1a5d492, r12 (sign-off bench, workload run) |
| Uniform instructions a cycle | 1 | 1.000 | 1a5d492, r12 (sign-off bench, workload run) |
| Partition cells (planned) | 36,000 | 34,815 synthesized, 42,316 placed | 1a5d492, r12 |
| Top cells (planned) | 30,000 | 29,136 synthesized, 55,476 placed; 307,526 with the eight partitions | 1a5d492, r13 |
| Partition outline, utilization | 1.4:1, starting at 62% | 157.248 x 112.320 um, 62.2% (sign-off's count) | 1a5d492, r12 |
| Setup and hold, partition, every mode and corner, extracted | met at 909 ps | setup +57.7 ps, hold +9.0 ps | 1a5d492, r12 |
| Setup and hold, top, every mode and corner, extracted | met at 909 ps | setup -7.4 ps at SS on two memory-return input bits (open), hold +7.8 ps | 1a5d492, r13 |
| Static IR drop | 0.7% partition, 2.3% top | 0.427% partition, 2.00% VDD and 2.04% VSS top, fed under the bump pads | 1a5d492, r12, r13 |
| DRC and LVS | clean | partition clean (drc on 39 of 192 windows); top clean (drc on 381 of 1,904 windows) | 1a5d492, r12, r13 |
| Power at TT, workload run | none set | 50.2 mW a partition (39.6 mW in SRAMs), 412.9 mW for the block, partitions included | 1a5d492, r12, r13 |
| Coverage, lines and branches | at least 90% | 100% and 100% partition, 100% and 100% top | 1a5d492, r12, r13 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 26 and 17 partition, 28 and 18 top | 1a5d492, r12, r13 |
| SLVT share of cells | at most 28% a level | 1.3% partition, 15.0% top (routed, own check) | 1a5d492, r12, r13 |
| Scan chains | at most about 1,500 flops, one clock domain | 1,346 to 1,347 partition, 83 to 1,275 top, each on one clock; shifted through every chain (own check) | 1a5d492, r12, r13 |
| No partition wire on the top's M6 bands | none | none on the partition's routed DEF | 1a5d492, r12 |
| CI run time | well inside 180 min | 36 min 16 s (45 min 55 s at ba65c46 on a loaded machine) | 8b1bfc9, r11 |
| Change order | both revisions signed off, at most 250 cells a partition | not started | |

## Status

The partition is signed off: SIGNOFF PASS in run r12 at commit 1a5d492. The
top is not. Its whole run r13 at 2d6b0f7 said SIGNOFF FAIL: 27 checks
passed, rtl was open under its pending row, and slack failed, since its
pending row was written while the run was going (see
`runs/r12_r13_signoff.rst`). Its open items, each in `signoff/pending` with
its figure and cause:

* Setup at SS misses by 7.4 ps on two memory-return input bits, whose input
  path carries twelve hold buffers, although the flow's own final timing
  reads +9.5 ps.
* The RTL comparison pairs registers by name, and two register arrays are
  named one way in the RTL and another in the netlist, so 306 registers fail
  there. Sign-off's comparison of the final netlist with the synthesized one
  passes, and `make equiv` proves the final netlist equal to the RTL.

The project's own checks (`make checks`, on the layouts of r12 and r13):
reset X on RTL and netlists, SLVT share (1.3% and 15.0%), scan shift through
all 8 and 73 chains, the reserved M6 bands and each level's utilization
pass. Two fail, and neither was changed:

* The partition's bank channels hold 11.1% and 12.2% of cells, against the
  10% that the check takes from the placement guide of the flow. The plan
  estimates their contents (the SRAM input hold buffers, bank select and
  write merge) at about 20%.
* Flat timing across the hierarchy meets setup (+2.4 ps) and hold (+7.9 ps)
  at both corners and modes, but fails because 727 drivers have no
  parasitics. The first listed are the unread inputs `in_instr[31:28]` and
  carry outputs of adder cells; the list was not read in full.

Other weaknesses: the drc deck reads sampled windows of each layout (39 of
192 in the partition, 381 of 1,904 in the top); the top's clock skew at its
port registers is 44.6 ps against a limit of 45.5 ps; the SRAMs are black boxes in drc and lvs, with
typical timing views only; the top has about 15,900 hold buffers, most on
scan inputs in the spine; its flops next to each partition lie from -22 to
+36 ps of the partition's clock. The change order is not started.

The RTL is frozen at commit ee67d52 (see the plan, RTL freeze, for the rule
on later changes and each level's outline): the partition at 157.248 x
112.320 um and the top at 678.672 x 274.86 um with a 30.24 um spine. The one
RTL change since, at 3786ef7, makes the partition's invariant assertions wait
for the first reset, which a failing gate-level run called for; synthesis
gives the same netlist.

## Using it

`make ci` is the test command, and `.ci/run` calls it from a clean checkout.
It runs the own checks' self-tests, sign-off's source checks (lock, design
JSON, testbench, mutants, coverage) at both levels, the whole flow of both
levels at full size through detailed routing, the ECO stage and GDS, a gate
on each level's final reports (router DRC, slack at both corners, unrouted
nets, supplies, macros, against `signoff/pending`), sign-off's early check on
each placed layout, the floorplan and scan target check, the reserved-band
check and the equivalence of each level's last netlist with the RTL.

Other targets:

* `make layout`: both levels to GDS; `make <stage>-tiu_lane_pair` and
  `make <stage>-atacamite_tiu` for the stages `synth`, `floorplan`, `place`,
  `cts`, `route`, `eco` and `final`, and `make abstract-tiu_lane_pair` for the
  partition's LEF and timing views. A stage runs again only when the content
  of its inputs changes.
* `make signoff`: the layouts, the whole sign-off of the partition and then
  of the top, and the project's own checks.
* `make checks`: the project's own checks (reset X on RTL and netlist, Vt
  mix, utilization, scan shift through every chain, flat timing, reserved
  bands); `make check-selftest` shows each failing on a bad input.
* `make power-sources`: the feed points of both drop analyses, written from
  the final layouts into `signoff/*.power.toml`.
* `make model`: the protocol models (needs the `rumur` package; outside CI).

Tools needed: the `signoff` command (the project's sign-off), a synthesis
tool, a router that takes OpenROAD's commands, the simulator, an equivalence
checker, OpenROAD, KLayout's Python module and Verilator. `tools/README.rst`
says which tool runs each step and gives their versions. Python 3.11 and GNU
make.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/files.f` lists it, `rtl/sim/` holds simulation models of the SRAMs and the clock gate |
| `tb/`, `tests/` | the top testbench, generated cases, unit benches of the FMA, the partition and the front end |
| `model/` | the reference model and the protocol models |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | the layout scripts and settings, and what names the tools |
| `signoff/`, `designs/` | sign-off configurations, the locked limits, the open items, design JSON |
| `scripts/` | the project's own checks |
| `doc/` | the plan (specification), interface, integration notes, design review, verification plan, protocol models |
| `runs/` | the run table and run records |
| `eco/` | the change order's RTL patch |
