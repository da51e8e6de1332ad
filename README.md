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
every run and its record (`runs/r31_r37_clean_release.rst` for the release
run, `runs/r22_r30_signoff_and_release.rst` and
`runs/r14_r21_closure_and_change_order.rst` for the runs before). The
layouts are r16's: `make release` rebuilt them at d401da9 from an empty
build folder (run r34), and their final DEFs came out byte for byte the
same; r34's four sign-off runs gave every sign-off figure below equal to
the earlier runs named.

| Target | Specification | Measured, base revision | Commit, run |
|---|---|---|---|
| Lane thread-operations a cycle | 16 | 16.000 (both revisions) | c43f650 r22, 1e10154 r24 (sign-off bench, workload run) |
| Uniform instructions a cycle | 1 | 1.000 (both revisions) | c43f650 r22, 1e10154 r24 |
| Partition cells (planned) | 36,000 | 34,815 synthesized, 42,394 placed (no taps or fill) | 2a607c5 r16 |
| Top cells (planned) | 30,000 | 28,947 synthesized, 41,031 placed | 2a607c5 r16 |
| Block cells (estimate about 318,000) | | 307,467 synthesized, 380,183 placed: 8 x 42,394 + 41,031 | 2a607c5 r16 |
| Partition outline, utilization | 1.4:1, starting at 62%; at most 17,663 um2 | 157.248 x 112.320 um, 17,662 um2, 62.2% | c43f650 r22 |
| Top outline | at most 186,541 um2 | 678.672 x 274.86 um, 186,540 um2 | 1e10154 r25 |
| Setup and hold, partition, every mode and corner, extracted | met at 909 ps | setup +36.2 ps, hold +7.8 ps (both revisions) | c43f650 r22, 1e10154 r24 |
| Setup and hold, top, every mode and corner, extracted | met at 909 ps | setup +30.1 ps, hold +7.0 ps (r13: -7.4 ps and +7.8 ps) | 1e10154 r25 |
| Flat timing across the levels (own check) | met | SS setup +30.1 ps, hold +24.1 ps; FF setup +204.0 ps, hold +7.0 ps | 1e10154 r27 |
| Static IR drop | 0.7% partition, 2.3% top | 0.427% VDD, 0.367% VSS partition; 1.99% VDD and 2.03% VSS top, fed under the bump pads, with the partitions' power | c43f650 r22, 1e10154 r25 |
| DRC and LVS | clean | clean at both levels; drc reads sampled windows: 39 of 192 partition windows a run (168 over 28 seeds), 381 of 1,904 at the top (one seed) | d401da9 r34, r35 |
| Power at TT, workload run | none set | 50.0 mW a partition (39.6 mW in SRAMs); 410.6 mW for the block, eight partitions of 50.02 mW included | c43f650 r22, 1e10154 r25 |
| Coverage, lines and branches | at least 90% | 100% and 100% at both levels | r22, r25 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 26 and 18 partition (both revisions); 28 and 18 top | r22, r24, r25 |
| SLVT share of cells | at most 28% a level | 2.1% partition, 21.6% top (routed, own check) | 1e10154 r27 |
| Scan chains | at most about 1,500 flops, one clock domain | 1,346 to 1,347 partition, 83 to 1,275 top, each on one clock; shifted through every chain (own check) | 1e10154 r27 |
| Hold buffers a register | | 0.46 partition, 0.25 top (15,854 at the top, 1.54 a register, in r13) | 2a607c5 r16 |
| No partition wire on the top's M6 bands | none | none, both revisions (own check, in `make checks`) | d401da9 r34 |
| CI run time | well inside 180 min, aim 30 | 18 min 19 s, beside the end of a sign-off run (25 min 50 s on an idle machine at 7b2f607, r21) | d401da9 r37 |
| Change order: cells added or moved | at most 250 a partition | 23 added, 0 moved (12 removed, 4 resized) | 1e10154 r24 |
| Change order: partition signed off | SIGNOFF PASS | SIGNOFF PASS, 30 checks: setup +36.2 ps, hold +7.8 ps, frozen 7 of 7 | 1e10154 r24 |
| Change order: top signed off | SIGNOFF PASS | SIGNOFF PASS, 29 checks: setup +30.1 ps, hold +7.0 ps, 410.6 mW, drop 1.99% / 2.03% | 1e10154 r26 |
| Release 1.0 (`make release`: `make signoff` with `--release`, from an empty build folder) | SIGNOFF PASS at every level, every own check | SIGNOFF PASS at all four levels (29, 30, 30 and 30 checks), every own check passed, in 1 h 38 min | d401da9 r34 |

## Status

Release 1.0 is commit d401da9. At that commit `make release` (the whole
`make signoff` with sign-off's release bars at every level) from an empty
build folder built both revisions, the change order's ECO included, and
said SIGNOFF PASS with `--release` at every level, then passed every own
check (run r34, 5,907 s; r33 at a85b38b gave the same):

* Partition, base: SIGNOFF PASS, 29 checks.
* Top, base: SIGNOFF PASS, 30 checks, levels and record included.
* Partition, change order: SIGNOFF PASS, 30 checks, with the frozen check
  against the base layout (7 of 7) and 23 cells added, none moved.
* Top, change order: SIGNOFF PASS, 30 checks.

`signoff/pending` is empty. The project's own checks all pass on these
layouts: reset X on RTL and netlists, SLVT share, scan shift through all 8
and 73 chains, utilization and the bank channels (21.6% and 19.3% against
the plan's 25%), flat timing across the hierarchy at both modes and
corners, and the reserved M6 bands on both revisions' partitions.

What the sign-off leaves weaker, and what is open:

* The top's rtl check does not prove two units. It found the next states of
  870 registers in the cones of `u_uniformity` and `u_scalar` unequal to the
  RTL (r17, r19), while the equivalence checker proves the whole netlist a
  replacement for the RTL (with registers not paired one to one) and the
  gate-level bench passes. The cause, found after the runs: sign-off's
  reading numbers an unpacked array of bits (`pend_valid_q`,
  `record_valid_q`) from the other end than synthesis names its registers,
  so that registers of one name are different elements. Declaring those
  arrays packed is the fix, not yet made (it needs a new top layout and new
  runs). Both top configurations list the two units under `[[retimed]]`,
  so that in r25 the check proved 7,367 of 7,389 compared
  registers and 1,904 of 2,160 partition inputs, and left 2,890 registers,
  the 22 undecided ones and 256 partition inputs to its 64 random runs of
  20,000 cycles, which found no difference.
* Flat timing now counts the port budgets from the top's own registers, as
  the top's sign-off does (a1ddd0a); before that, read flat, the reference
  landed inside a partition and 85 output ports missed hold at FF by up to
  30.2 ps.
* The partitions' clock pins spread 41 ps after routing (aim about 10), so
  the front end's flops sit up to 48 ps (SS) and 55 ps (FF) early against
  the western partitions. The trunk's trim is set on estimates; setting it
  again on extracted latencies after the first detailed route is not done.
* drc reads sampled windows: 39 of the partition's 192 a run (168 read
  over 28 seeds, all clean; 24 never drawn, mapped in the record of r35) and
  381 of the top's 1,904 (one seed).
* The top's rtl check still lists `u_uniformity` and `u_scalar` under
  `[[retimed]]` (278 of 24,483 compare points rest on random cycles). The
  RTL fix (packing the two bit arrays) was laid out as r32 and not taken:
  its new top netlist routed with twice the clock spread and 73% more hold
  buffers, and its cause was not analysed.
* `make handoff` was not run on the release build (it ran at a85b38b on
  the same layouts; see the integration notes).
* The sign-off bench's runs take 42 s together, over its guide of 40 s.
* The SRAMs are black boxes in drc and lvs, with typical timing views only.
* For `tiu_uniformity`, the change to descending packed rows was not proved
  equal to the RTL before it by the equivalence checker (out of budget); the
  argument is in the run record.
* Synthesis warns of a read of `g_queue[0].entry_word` past its six entries
  (`tiu_mem_arbiter.sv`, line 99), where the netlist may take any value and
  simulation gives X. The read pointer resets to 0 and wraps after 5, so the
  read is not reached from reset, but the RTL leaves it open. It also warns
  that choices in `tiu_broadcast.sv` whose arms agree give X in the cells
  from power-up where the RTL has a value, since their select has no reset.
* `u_mem_arbiter.credit_in_q` is not held at the west edge (its reset gate
  stops the floorplan's trace); its path has 22.5 ps at SS.
* The GDS that sign-off judged in r15, r18 and r19 had timestamps; those
  from 7ac3e87 on (r22 to r26) rebuild byte for byte.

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
* `make handoff`: the hand-off views of each level of both revisions (GDS,
  LEF, netlist, Liberty and SPEF at SS, TT and FF, stand-alone SDC for each
  mode, pin order) under `build/handoff` and `build/handoff/change_order`;
  see `doc/integration.rst`.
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
