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

Two revisions are delivered. The base revision is the frozen design. The
change order (`eco/bank_priority.patch`) changes only the bank arbiters'
priority inside the partitions: write-back wins a bank only when two or more
write-backs wait, and otherwise the oldest collector read wins. It is built
as a scripted ECO on the base revision's routed partition.

![Top level after routing](doc/images/atacamite_tiu_final.png)

The routed top level (commit 2a607c5, run r16): eight partitions in two
rows, the north row R0 and the south row MX, each with its register banks,
instruction buffers (blue) and bank channels (orange), and its signal pins
(red) on the edge that faces the 30.24 um spine. The spine holds the front
end. Cells are drawn as a density map, wires are not drawn. The routed
partition is in `doc/images/tiu_lane_pair_final.png`. `make pictures` draws
both from the final layouts.

## Targets and results

The table is kept true to the latest measured run; `runs/README.rst` has
every run and its record (`runs/r14_r21_closure_and_change_order.rst` for
the runs below). The layouts are those that `make layout` builds at commit
2a607c5 (run r16): the partition's final DEF there is byte for byte the one
that r15 signed off. Sign-off ran on them in the project's own checkout at
the commits named.

| Target | Specification | Measured, base revision | Commit, run |
|---|---|---|---|
| Lane thread-operations a cycle | 16 | 16.000 (both revisions) | cecf39f r15, 7c531e6 r18 (sign-off bench, workload run) |
| Uniform instructions a cycle | 1 | 1.000 (both revisions) | cecf39f r15, 7c531e6 r18 |
| Partition cells (planned) | 36,000 | 34,815 synthesized, 42,394 placed (no taps or fill) | 2a607c5 r16 |
| Top cells (planned) | 30,000 | 28,947 synthesized, 41,031 placed | 2a607c5 r16 |
| Block cells (estimate about 318,000) | | 307,467 synthesized, 380,183 placed: 8 x 42,394 + 41,031 | 2a607c5 r16 |
| Partition outline, utilization | 1.4:1, starting at 62%; at most 17,663 um2 | 157.248 x 112.320 um, 17,662 um2, 62.2% | cecf39f r15 |
| Top outline | at most 186,541 um2 | 678.672 x 274.86 um | dd83a26 r19 |
| Setup and hold, partition, every mode and corner, extracted | met at 909 ps | setup +36.2 ps, hold +7.8 ps | cecf39f r15 |
| Setup and hold, top, every mode and corner, extracted | met at 909 ps | setup +30.1 ps, hold +7.0 ps (r13: -7.4 ps and +7.8 ps) | dd83a26 r19 |
| Static IR drop | 0.7% partition, 2.3% top | 0.427% VDD, 0.367% VSS partition; 1.99% VDD and 2.03% VSS top, fed under the bump pads (with the partitions' power, in a partial run after r19) | r15, dd83a26 r19 |
| DRC and LVS | clean | partition clean (drc: 39 of 192 windows in r15, 104 of 192 over four seeds); top clean (drc on 381 of 1,904 windows), lvs clean | r15, dd83a26 r19 |
| Power at TT, workload run | none set | 50.0 mW a partition (39.6 mW in SRAMs); 410.6 mW for the block, eight partitions of 50.02 mW included (partial run after r19) | r15, dd83a26 r19 |
| Coverage, lines and branches | at least 90% | 100% and 100% partition; 100% (1,339 lines) and 100% (500 branches) top | r15, dd83a26 r19 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 26 and 17 partition; 28 and 18 top | r15, dd83a26 r19 |
| SLVT share of cells | at most 28% a level | 2.1% partition, 18.5% top (routed, own check) | 2a607c5 r16 |
| Scan chains | at most about 1,500 flops, one clock domain | 1,346 to 1,347 partition, 83 to 1,275 top, each on one clock; shifted through every chain (own check) | 2a607c5 r16 |
| Hold buffers a register | | 0.46 partition, 0.25 top (15,854 at the top, 1.54 a register, in r13) | 2a607c5 r16 |
| No partition wire on the top's M6 bands | none | none, both revisions (own check) | 2a607c5 r16 |
| CI run time | well inside 180 min, aim 30 | 25 min 50 s on an idle machine (31 min 57 s at 2a607c5 beside two sign-off runs; 36 min 16 s serial at 8b1bfc9) | 7b2f607 r21 |
| Change order: cells added or moved | at most 250 a partition | 23 added, 0 moved (12 removed, 4 resized) | 7c531e6 r18 |
| Change order: partition signed off | SIGNOFF PASS | SIGNOFF PASS: setup +36.2 ps, hold +7.8 ps, frozen 7 of 7 | 7c531e6 r18 |
| Change order: top signed off | SIGNOFF PASS | not run: the top's layout is the base revision's, and its own sign-off of this revision (signoff/atacamite_tiu_eco.toml) did not fit in the session |  |

## Status

Neither level is signed off as a whole at one commit yet.

* The partition is signed off in both revisions: SIGNOFF PASS in r15 (base,
  cecf39f, 28 checks) and r18 (change order, 7c531e6, 29 checks, with the
  frozen check against the base layout and 23 cells added, none moved).
* The top (r19, dd83a26) passed 27 checks, among them slack at every mode
  and corner, drc, lvs, gatesim, coverage, mutants, clocks and goals, and
  said SIGNOFF FAIL on two:
  * rtl: 870 of 10,279 registers' next states differ from the RTL, all in
    the cones of two register rows (`u_uniformity.record_seq_q`,
    `u_scalar.pend_reg_q`). Three attempts are recorded (unpacked arrays,
    packed rows declared ascending, then descending); the cause is not found.
    `make equiv` proves the final netlist equal to the RTL as synthesis
    reads it, and the gate-level bench passes. The item is in
    `signoff/pending` for both revisions of the top.
  * levels: the run's build folder held a GDS of the partition streamed
    again, with other timestamps than the one that r15 judged, so the top's
    power and drop of that run also counted no partition power. The stream
    now writes no timestamps (7ac3e87). A partial run after r19 (`--only
    levels,power,ir`, with the partition's own run in place) read the power
    at 410.6 mW and the drop at 1.99% and 2.03%, but levels failed again:
    the partition's run r15 predates the last change of two top-level RTL
    files, which its inputs list, so the partition must be signed off again
    at the present commit before the top's next whole run.
* The top of the change order is not signed off: its run was not made.

The project's own checks (`make checks`, on r16's layouts and the sign-off
parasitics of r15 and r19): reset X on RTL and netlists, SLVT share, scan
shift through all 8 and 73 chains, the reserved M6 bands (both revisions)
and each level's utilization, with the bank channels at 21.9% and 19.3%
against the plan's 25%, pass. Flat timing across the hierarchy fails, and
was not changed: it meets setup at both corners (+30.1 ps SS) and hold at
SS, and every register endpoint meets hold at FF (+7.8 ps, inside the
partitions), but 85 output ports miss hold at FF by up to 30.2 ps. The port
budgets count from the register nearest the mean clock arrival; read flat,
that mean takes in the partitions' registers, 89% of all, so the reference
lands inside a partition about 75 ps after the top's own. The top's own
sign-off times the same ports against its own registers and passes. Its 736
drivers without parasitics all have nothing on their net.

Other open items and weaknesses:

* The top's clock tree meets its spread (38.8 ps at SS after routing) and
  cuts hold buffers from 15,854 to 2,611, but the partitions' clock pins
  spread 41 ps after routing (aim about 10), so the front end's flops sit up
  to 48 ps (SS) and 55 ps (FF) early against the western partitions. The
  trunk's trim is set on estimates; setting it again on extracted latencies
  after the first detailed route is not yet done.
* drc reads sampled windows: 104 of the partition's 192 over four seeds
  (r15 and `--only drc --seed 2` to `4`, all clean), and 381 of the top's
  1,904 in r19 (one seed).
* A stream before 7ac3e87 wrote timestamps into the GDS, so the GDS that
  sign-off judged in r15, r18 and r19 can be rebuilt as geometry but not
  byte for byte.
* The sign-off bench's runs take 42 s together, over its guide of 40 s.
* The SRAMs are black boxes in drc and lvs, with typical timing views only.
* For `tiu_uniformity`, the change to descending packed rows was not proved
  equal to the RTL before it by the equivalence checker (out of budget); the
  argument is in the run record, and `make equiv` proves each level's final
  netlist equal to the RTL as it stands.
* `u_mem_arbiter.credit_in_q` is not held at the west edge (its reset gate
  stops the floorplan's trace); its path has 22.5 ps at SS.
* One `make signoff` of both revisions from a clean checkout at one commit,
  and `signoff run --release`, were not run: the sign-off runs above are
  separate runs, at the commits named, on layouts whose DEFs rebuild byte for
  byte.

The RTL is frozen at commit ee67d52 (see the plan, RTL freeze). The RTL
changes since, each with its reason from a report: 3786ef7 (invariant
assertions wait for the first reset), 41244ce and 2a607c5 (two register
rows packed and declared descending, for sign-off's register comparison).

## Using it

`make ci` is the test command, and `.ci/run` calls it from a clean checkout.
It runs the own checks' self-tests; sign-off's source checks (lock, design
JSON, testbench, mutants, coverage) at both levels beside the whole flow of
both levels at full size through detailed routing, the ECO stage and GDS;
then, side by side, a gate on each level's final reports (router DRC, slack
at both corners, unrouted nets, supplies, macros, against `signoff/pending`),
sign-off's early check on each placed layout, the floorplan and scan target
check, the reserved-band check, the equivalence of each level's last netlist
with the RTL, and the change order's ECO with its own checks. Each step
prints its time.

Other targets:

* `make layout`: both levels to GDS; `make <stage>-tiu_lane_pair` and
  `make <stage>-atacamite_tiu` for the stages `synth`, `floorplan`, `place`,
  `cts`, `route`, `eco` and `final`, and `make abstract-tiu_lane_pair` for the
  partition's LEF and timing views. A stage runs again only when the content
  of its inputs changes.
* `make change-order`: the change order's revision: the patched RTL, its
  synthesis, the ECO on the routed partition, its views, the bank-pin slack
  before and after, the supply-wiring check and the equivalence proof;
  `make change-order-top` the top of that revision.
* `make signoff`: the layouts, the whole sign-off of the partition and the
  top, then of both levels of the change order, and the own checks.
* `make checks`: the project's own checks (reset X on RTL and netlist, Vt
  mix, utilization and channel density, scan shift through every chain, flat
  timing, reserved bands); `make check-selftest` shows each failing on a bad
  input.
* `make handoff`: each level's hand-off views (GDS, LEF, netlist, Liberty and
  SPEF at SS, TT and FF, stand-alone SDC for each mode, pin order) under
  `build/handoff`; see `doc/integration.rst`.
* `make pictures`: the layout pictures of both levels into `build/pictures`
  (`make pictures-doc` copies them to `doc/images`).
* `make power-sources`: the feed points of both drop analyses, written from
  the final layouts into `signoff/*.power.toml`.
* `make model`: the protocol models (needs the `rumur` package; outside CI).

Tools needed: the `signoff` command (the project's sign-off), a synthesis
tool, a router that takes OpenROAD's commands, the simulator, an equivalence
checker, OpenROAD, KLayout's Python module, Yosys with its SystemVerilog
reader (the RTL proofs of the run record) and Verilator. `tools/README.rst`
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
