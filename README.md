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

![Top level after placement](doc/images/atacamite_tiu_place.png)

The top level after placement: eight partitions in two rows facing the
central spine, which holds the front end (drawn as placement density).

## Targets and results

The table is kept true to the latest measured run. `runs/README.rst` has
every run and its record.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Lane thread-operations a cycle | 16 | 16.000 | 080ab48, r03 (sign-off bench, workload run) |
| Uniform instructions a cycle | 1 | 1.000 | 080ab48, r03 (sign-off bench, workload run) |
| Partition cells (planned) | 36,000 | 35,014 synthesized, 37,054 placed | 90e27ec, r04 |
| Top cells (planned) | 30,000 | 29,117 synthesized, 37,006 placed | 90e27ec, r04 |
| Partition placed setup slack at SS, 909 ps | no worse than -45 ps at placement | +29.4 ps, TNS 0 | 90e27ec, r04 |
| Top placed setup slack at SS, 909 ps | no worse than -45 ps at placement | +8.7 ps, TNS 0 | 90e27ec, r04 |
| Partition outline and utilization | 1.4:1, starting at 62% | 157.248 x 112.320 um (1.400:1), 59.1% placed | 90e27ec, r04 |
| SLVT share of cells | at most 28% a level | 2.1% partition, 11.0% top (placed) | 90e27ec, r04 |
| Scan chains | at most about 1,500 flops, one clock domain | 1,347 partition, 1,275 top, each on one clock | 90e27ec, r04 |
| Setup and hold at SS and FF, every mode, extracted | met | not run (no clock tree or routing yet) | |
| Static IR drop | 0.7% partition, 2.3% top | not run | |
| DRC and LVS | clean | not run | |
| Change order | signed off at both levels, at most 250 cells a partition | not started | |

## Status

The design is not signed off. Both levels are synthesized at full size and
placed on their designed floorplans at 909 ps. Clock trees, routing, GDS and
the whole sign-off run have not been done yet. Open items, with their figures,
are in `signoff/pending`.

## Using it

`make ci` is the test command, and `.ci/run` calls it from a clean checkout.
It runs sign-off's source checks (lock, design JSON, testbench) at both
levels, synthesis and placement of both levels at full size, sign-off's early
check on each placed layout, and the floorplan and scan target check.

Other targets:

* `make place-tiu_lane_pair`, `make place-atacamite_tiu`: the flow through
  placement (`synth-`, `floorplan-` and `abstract-` stages also exist).
* `make checks`: the project's own checks (reset X, Vt mix, utilization, scan
  shift, flat timing); `make check-selftest` shows each failing on a bad input.
* `make model`: the protocol models (needs the `rumur` package; outside CI).

Tools needed: the `signoff` command (the project's sign-off), a synthesis
tool, a router that takes OpenROAD's commands, the simulator, an equivalence
checker, OpenROAD and Verilator. `tools/README.rst` says which tool runs each
step and gives their versions. Python 3.11 and GNU make.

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
