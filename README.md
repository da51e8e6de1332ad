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

Two revisions of the partition are delivered. The base revision is the
frozen design. The change order (`eco/bank_priority.patch`) changes only the
bank arbiters' priority inside the partitions: write-back wins a bank only
when two or more write-backs wait, and otherwise the oldest collector read
wins. It is built as a scripted ECO on the base revision's routed partition.

Release 1.1 changes the front end's RTL (`eco/front_end.patch`) and takes
the change into the routed top of release 1.0 by a scripted functional ECO,
with the partitions, clock tree and power grid as released. It packs two bit
arrays so that sign-off's register match proves the whole top, keeps the
memory arbiter's queue reads within their six entries, resets the broadcast
group, and writes the start count as a sum tree. The ECO adds one cell. The
top of release 1.1 is delivered with either revision of the partition.

Release 2.0 is a speed grade at 1.2 GHz (0.833 ns at the slow corner) for
the chip's top bin: a new implementation of both levels, `tiu_lane_pair_1g2`
and `atacamite_tiu_1g2`, in release 1.1's outline and with its top-level
pins, on release 1.1's front end with the change order's bank priority in
every partition. The RTL is unchanged (both patches); synthesis, placement,
the clock tree and the final extraction were redone for the grade (plan,
Speed grade).

Releases 1.2 and 2.1 mend the register port (`eco/reg_port.patch`) and take
the mend into the routed tops of releases 1.1 and 2.0 by the same scripted
ECO, with partitions, pins, clock tree and power grid as released. After
power-up or scan the register side's handshake could be left in its retry
state with leftover address and data, and after a short core reset the core
performed that write, which no host had made, before the register side's own
reset. The handshake now leaves the retry state when the host does not hold
`reg_req`. Release 2.1 (the speed grade) is what `make signoff` builds;
release 1.2 is delivered with either revision of the partition.

![Top level of the speed grade after routing](doc/images/atacamite_tiu_1g2_final.png)

The routed top level of the speed grade (commit cc01aac, the layout of run
r57, to which release 2.1's ECO adds eight gates and removes one): eight partitions in two rows, the north row R0 and the south row MX,
each with its register banks, instruction buffers (blue) and bank channels
(orange), and its signal pins (red) on the edge that faces the 30.24 um
spine. The spine holds the front end. Cells are drawn as a density map,
wires are not drawn. The routed partition is in
`doc/images/tiu_lane_pair_1g2_final.png`, and the layouts of release 1.1 in
`doc/images/atacamite_tiu_final.png` and `tiu_lane_pair_final.png`. `make
pictures` draws them from the final layouts.

## Targets and results

### Releases 2.1 and 1.2, the register-port ECO

Release 2.1 is release 2.0 with the register-port ECO on its top, and
release 1.2 is release 1.1 with it. At c2262de every level was laid out
again, so that no metal gap falls under the design rule manual's spacing
(Status); the figures below are those of the layouts at 6071fd3, from runs
r87 to r94 (`runs/r87_r94_metal_spacing.rst`), except where a row names an
earlier commit. The grade's partition signed off in r87 (setup +35.3 ps,
hold +7.7 ps, 52.76 mW, drop 0.448%). The register-port mend's record is
`runs/r61_r81_register_port.rst`, with the single-command releases of the
earlier layouts in `runs/r82_r86_clock_limit_and_releases.rst`.

| Target | Specification | Release 2.1 top (1.2 GHz) | Release 1.2 top, base partitions | Release 1.2 top, change order's partitions | Commit, run |
|---|---|---|---|---|---|
| After power-up or scan and both resets, no access that no host made (unit bench from every leftover state) | required by the Interface | 106,348 power-ups, every register at its reset value, no access before the host's first; the RTL without the patch fails 23,413 of them | the same, on release 1.2's RTL | same top | eb5222c r66 |
| Whole sign-off of the changed level | SIGNOFF PASS | PASS, 30 checks (`--record`) | PASS, 30 checks (`--record`); its partition PASS, 28 checks (`--record`, setup +36.1 ps, hold +8.1 ps) | PASS, 30 checks (`--record`), on the change order's partition (PASS, 29 checks, `--record`, setup +34.8 ps, hold +8.1 ps) | 6071fd3 r89, r94 |
| Metal spacing over the whole die, M1 to M5, by the design rule manual's edge classes (own check) | no gap under its rule | 0 at the top and 0 in the partition (9f6f921: 29,346 and 3,396) | 0 at the top and 0 in the partition | 0 and 0 | 6071fd3 r93, r94 |
| DRC and LVS | clean | clean (drc on its default 381 of 1,904 windows; seed 2, the draw that the report of the 14 nm gap named, clean too) | clean (drc on its default windows) | clean (drc on its default windows) | 6071fd3 r89, r90, r94 |
| ECO: cells added or moved | at most 250 | 9 added, 0 moved (1 removed, 1 resized in place) | 9 added, 0 moved (2 removed, 0 resized) | same top | 6071fd3 r89, r94 |
| ECO: frozen against the base top (ports, pins, pin order, outline, clock tree, placement) | unchanged | 7 of 7, the one removed gate listed | 7 of 7, the removed gate and the inverter it left dead listed | 7 of 7 | 6071fd3 r89, r94 |
| ECO netlist equal to the patched RTL (equivalence checker) | proved | EQUIVALENT | EQUIVALENT (`make reg-port-eco-equiv-1.2`) | same top | 6071fd3 r93, r94 |
| Register match against the RTL (sign-off) | proved | 10,279 of 10,279 registers | 10,279 of 10,279 registers | 10,279 of 10,279 registers | 6071fd3 r89, r94 |
| Setup and hold, top, every mode and corner, extracted | met at the period | setup +18.6 ps, hold +9.1 ps | setup +15.7 ps, hold +4.0 ps | setup +15.7 ps, hold +4.0 ps | 6071fd3 r89, r94 |
| Setup, hold and clock spread before and after the ECO, by mode and corner | unchanged | unchanged within 0.2 ps | unchanged within 0.2 ps | same top | 6071fd3 r92 |
| Top cells | 30,000 planned | 29,366 synthesized (patched RTL), 41,357 placed | 29,107 synthesized (patched RTL), 41,700 placed | same top | 6071fd3 r89, r94 |
| Power at TT, workload run; static IR drop | drop at most 2.3% | 433.45 mW, 2.14% | 410.56 mW, 2.03% | 410.52 mW, 2.03% | 6071fd3 r89, r94 |
| Coverage, lines and branches | at least 90% | 99.8% and 99.8%: the bench never reaches the new exit from the retry state (3 lines) | 99.8% and 99.8%, the same 3 lines | 99.8% and 99.8% | 6071fd3 r89, r94 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 28 and 18 | 28 and 18 | 28 and 18 | 6071fd3 r89, r94 |
| Four-state reset runs (own check) | no control output unknown after reset | from time zero: pass on RTL and netlist; both resets together: pass on the RTL; three runs pending (Status) | the same on RTL and netlist | | 6071fd3 r93, r94 |
| Own checks: SLVT share, utilization, scan shift, flat timing, reserved bands | as release 2.0 and 1.1 | 14.2% and 20.1%; 73 chains shifted; flat SS setup +18.6 ps, hold +23.4 ps, FF +177.7 and +7.7 ps; bands clear | 2.1% and 17.7%; 73 chains shifted; bands clear in both revisions; flat timing SS setup +15.6 ps, hold +24.8 ps, FF +178.1 and +4.3 ps, the same with the change order's partitions | | 6071fd3 r93, r94 |
| Hand-off views read in timing by an integrator (own check) | agree with sign-off | PASS at both levels (23 items each); largest setup difference 21.5 ps below sign-off, on an output path of the partition at TT, within 35.3 ps; at the top 1.4 ps within 6.6 ps | PASS at all four levels (23 items each); largest setup difference 33.1 ps below sign-off, on the change order's partition, within 49.8 ps | | 6071fd3 r93, r94 |
| Release from a clean clone with an empty build folder, one command | SIGNOFF PASS at every level, every own check, the hand-off check | not run on these layouts; on the layouts before, `make release` passed in 51 min 53 s (8a37dfc r83) | not run on these layouts; `make release-1.2` passed in 117 min 54 s (9215122 r85) | same run | 8a37dfc r83; 9215122 r85 |
| CI run time | well inside 180 min | 60 min 6 s from a clean clone with an empty HOME, with 4 threads and 3 sign-off jobs beside the sign-off runs r89, r90 and r94; 40 min 26 s at c2262de beside r87 (r88) | | | 6071fd3 r91 |

### Release 2.0, speed grade at 1.2 GHz

The grade's figures are those of the whole sign-off runs r56 (partition)
and r57 (top) on the layouts that `make grade` builds from cc01aac (the
partition's DEF is unchanged since 7b6c9bf); flow figures come from the same
layouts' reports. Release 1.1's figures beside them are those of r40
(761de6f), with the change order's partition, whose function the grade
carries. The grade's record is `runs/r51_r60_speed_grade.rst`.

| Target | Specification | Release 2.0 (1.2 GHz, 0.833 ns) | Release 1.1 (1.1 GHz, 0.909 ns), change order's partition | Commit, run |
|---|---|---|---|---|
| Lane thread-operations and uniform instructions a cycle | 16 and 1 | 16.000 and 1.000 (workload run, 5,838 cycles) | 16.000 and 1.000 (5,812 cycles) | r56, r57 |
| Setup and hold, partition, every mode and corner, extracted | met at the period | setup +36.5 ps, hold +7.8 ps | setup +36.2 ps, hold +7.8 ps | r56 |
| Setup and hold, top, every mode and corner, extracted | met at the period | setup +10.0 ps, hold +11.4 ps | setup +30.1 ps, hold +7.0 ps | r57 |
| Flow's final setup at SS against sign-off's, worst path | within a few ps | partition +36.4 against +36.5 ps, top +9.9 against +10.0 ps (the routing and ECO stages read 5 to 11 ps less, on the router's own extraction) | partition +25.3 against +36.2 ps | cc01aac (flow), r56, r57 |
| Partition cells | 36,000 planned | 35,492 synthesized, 42,779 placed | 35,116 synthesized, 42,456 placed | r56 |
| Top cells | 30,000 planned | 29,227 synthesized, 41,471 placed | 29,035 synthesized, 41,105 placed | r57 |
| Block cells | about 318,000 | 313,033 logic cells, 383,703 placed | 309,833 logic cells, 380,753 placed | r56, r57 |
| SLVT share of cells (own check) | at most 28% a level | 14.2% partition, 24.9% top | 2.1% partition, 21.6% top | cc01aac r58 |
| Outline | partition 1.4:1 within 17,663 um2; top at most 186,541 um2 | 157.248 x 112.320 um (17,662 um2, 62.2%); 678.672 x 274.86 um (186,540 um2), ports, pins and pin order as release 1.1 (frozen check) | the same | r56, r57 |
| Static IR drop | 0.7% partition, 2.3% top | 0.448% partition, 2.14% top | 0.427% and 0.367%, 1.99% and 2.03% | r56, r57 |
| Power at TT, workload run at the period | none set | 52.76 mW a partition, 433.58 mW for the block | 50.01 mW, 410.57 mW | r56, r57 |
| Clock spread at the partitions' clock pins (own report, routed) | about 10 ps | 22.7 ps at SS, 20.6 ps at FF | 40.6 ps at SS | cc01aac |
| Front end's flops next to each partition against its pin plus insertion | about 10 ps | -9.4 to +22.3 ps at SS, -28.1 to -0.8 ps at FF | up to 47.6 ps (SS) and 55.3 ps (FF) early | cc01aac |
| Hold buffers a register | | 0.39 partition (4,176), 0.20 top (2,092) | top 2,611 | cc01aac |
| DRC and LVS | clean | clean at both levels (drc on its default windows) | clean | r56, r57 |
| Coverage, lines and branches | at least 90% | 100% and 100% at both levels | 100% and 100% | r56, r57 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | partition 26 and 19, top 28 and 18 | partition 26 and 19 | r56, r57 |
| Netlist equal to the grade's RTL (equivalence checker) | proved | EQUIVALENT at both levels | | cc01aac r58 (CI) |
| Flat timing across the levels (own check, flow's extraction) | met | SS setup +9.7 ps, hold +26.5 ps; FF setup +173.6 ps, hold +7.8 ps | | cc01aac r58 |
| CI run time | well inside 180 min, aim 30 | 24 min 36 s, beside two sign-off runs | 21 min 9 s | cc01aac r58 |
| Hand-off views read in timing by an integrator (own check) | agree with sign-off | PASS at both levels (23 items each); partition setup 3.8 ps from sign-off's within 16.0 ps, top 0.3 ps within 11.9 ps | largest 21.5 ps within 32.6 ps | r59 |
| Release (`make release` from an empty build folder) | SIGNOFF PASS at every level, every own check, the hand-off check | SIGNOFF PASS with `--release` at both levels (29 and 31 checks), every own check, both proofs, hand-off views and check, in 69 min | release 1.1: 811a39f r44 | 02eca88 and d4277ef r59 |

### Release 1.1

The table is kept true to the latest measured run; `runs/README.rst` has
every run and its record (`runs/r38_r45_release_1_1.rst` for release 1.1,
`runs/r46_r50_drc_coverage_and_release_1_0.rst` for the runs after it,
`runs/r31_r37_clean_release.rst` for release 1.0 and the records before it).
The partitions' layouts are r16's, rebuilt byte for byte; the top is release
1.0's routed top with the front-end ECO. The figures are those of the
sign-off runs of r40 (761de6f), and `make release` from a clean clone at
811a39f (r44) gave the same. Where the two revisions of the partition
give one figure, one is written.

| Target | Specification | Release 1.1, base partition | Release 1.1, change order's partition | Commit, run |
|---|---|---|---|---|
| Lane thread-operations a cycle | 16 | 16.000 | 16.000 | 761de6f r40 (sign-off bench, workload run) |
| Uniform instructions a cycle | 1 | 1.000 | 1.000 | 761de6f r40 |
| Partition cells (planned) | 36,000 | 34,815 synthesized, 42,445 placed | 35,116 synthesized, 42,456 placed | 761de6f r40 |
| Top cells (planned) | 30,000 | 29,035 synthesized (patched RTL), 41,105 placed | same top | 761de6f r40 |
| Block cells (estimate about 318,000) | | 307,425 logic cells (8 x 34,806 + 28,977), 380,665 placed (8 x 42,445 + 41,105) | 309,833 logic cells, 380,753 placed | 761de6f r40 |
| Partition outline, utilization | 1.4:1, starting at 62%; at most 17,663 um2 | 157.248 x 112.320 um, 17,662 um2, 62.2% | same | c43f650 r22 |
| Top outline | at most 186,541 um2 | 678.672 x 274.86 um, 186,540 um2 | same | 761de6f r40 |
| Setup and hold, partition, every mode and corner, extracted | met at 909 ps | setup +36.25 ps, hold +7.83 ps | setup +36.19 ps, hold +7.83 ps | 761de6f r40 |
| Setup and hold, top, every mode and corner, extracted | met at 909 ps | setup +30.10 ps, hold +7.03 ps (release 1.0: the same) | setup +30.10 ps, hold +7.03 ps | 761de6f r40 |
| Flat timing across the levels (own check) | met | SS setup +30.1 ps, hold +24.1 ps; FF setup +204.0 ps, hold +7.0 ps | SS setup +28.6 ps, hold +24.1 ps; FF setup +204.0 ps, hold +7.0 ps | 761de6f r40; 3f1d1fe r48 (both revisions, on r40's sign-off runs) |
| Static IR drop | 0.7% partition, 2.3% top | 0.427% VDD, 0.367% VSS partition; 1.99% VDD, 2.03% VSS top | the same | 761de6f r40 |
| DRC and LVS | clean | clean at every level; drc reads sampled windows: the top 1,460 of 1,904 (76.7%) over 13 seeds, the partition 179 of 192 over 47 seeds | clean | 761de6f r40, r41, r42; ca8c2fb r46, r49 |
| Power at TT, workload run | none set | 50.02 mW a partition; 410.61 mW for the block | 50.01 mW a partition; 410.57 mW for the block | 761de6f r40 |
| Coverage, lines and branches | at least 90% | 100% and 100% at both levels | 100% and 100% | 761de6f r40 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | partition 26 and 18; top 28 and 18 | partition 26 and 19 | 761de6f r40 |
| Top's register match against the RTL | proved | 10,279 of 10,279 next states and 2,160 of 2,160 partition inputs proved, no `[[retimed]]` entry (release 1.0: 278 of 24,483 compare points on random cycles) | the same top | 761de6f r40 |
| SLVT share of cells | at most 28% a level | 2.1% partition, 21.6% top (own check) | | 761de6f r40 |
| Scan chains | at most about 1,500 flops, one clock domain | 1,346 to 1,347 partition, 83 to 1,275 top; shifted through all 8 and 73 chains (own check) | | 761de6f r40 |
| No partition wire on the top's M6 bands | none | none | none | 761de6f r40 (own check) |
| CI run time | well inside 180 min, aim 30 | 21 min 9 s from a clean clone with an empty HOME, beside four drc runs | | 3f1d1fe r50 |
| Change order: cells added or moved | at most 250 a partition | | 23 added, 0 moved (12 removed, 4 resized) | 761de6f r40 |
| Front-end ECO: cells added or moved | at most 250 | 1 added, 0 moved, none removed or resized; frozen 6 of 6 | the same; frozen 6 of 6 | 761de6f r40 |
| Front-end ECO: clock spread and port-register skew, before and after | a few ps at most | 38.8 and 23.2 ps at SS before and after (no change) | same top | f1b63c5 r39 |
| Front-end ECO: netlist equal to the patched RTL | proved | EQUIVALENT, every unknown of the RTL matched | same top | f1b63c5 r39, 7fa3388 r45 |
| Hand-off views read in timing by an integrator (own check) | agree with sign-off | PASS at all four levels (23 items each); the largest setup difference is 21.5 ps, on the change order's bank path, within its allowance of 32.6 ps | | 306a00d r43 |
| Release 1.1 (`make release` from an empty build folder) | SIGNOFF PASS at every level, every own check, the hand-off check | SIGNOFF PASS with `--release` at all four levels (29, 31, 30 and 31 checks), every own check, the hand-off views and check, in 1 h 44 min | | 811a39f r44 |

## Status

Releases 2.1 and 1.2 are laid out again at 6071fd3. A whole-die check of
metal spacing by the design rule manual's edge classes (`make check-metal`,
`scripts/metal_spacing.py`, an own check) found on the earlier layouts
3,396 gaps of 21 nm on M3 in each partition and 2,177 more in the top's own
metal, each between the 34 nm side of a power via's M3 pad and a signal wire
(the manual asks 25 nm), and one of 14 nm at (511.785, 122.334) um, where a
top-level via met a partition's M3 pad that reaches 17 nm past the
partition's outline. Sign-off's drc showed none of them: its deck drops a
gap at an edge of 36 nm or less, and it reads a fifth of the top's windows.
Two changes mend them (c2262de, plan, Power): the router reads M3's
line-end rule as the manual gives it, and the partition's LEF covers its
rails and power vias beyond its outline. Every level was laid out again from
the RTL; the check now finds no gap on M1 to M5 in any of the six GDS files
of the two releases (r93, r94). On the new base the register-port ECO first
resized and moved ten hold buffers, which the frozen check refused (r87);
6071fd3 gives the ECO a hold margin of 0, as its setup margin was, and names
in release 1.2's frozen table the inverter that the patch leaves dead.

At 6071fd3 release 2.1 signed off with `--record` at both levels (the grade's
partition in r87, unchanged by 6071fd3; the ECO top in r89, SIGNOFF PASS,
30 checks), and drc with seed 2 passed at the top (r90). Its own checks, both
equivalence proofs, hand-off views and hand-off check ran in r93.
Release 1.2 signed off with `--record` at all four levels in r94 (`make
signoff-1.2`, 117 min: SIGNOFF PASS at `tiu_lane_pair` 28 checks,
`atacamite_tiu_1_2` 30, `tiu_lane_pair_eco` 29, `atacamite_tiu_1_2_eco` 30),
with its own checks, the hand-off views and the hand-off check at all four
levels. CI passed at 6071fd3 (r91, 60 min 6 s with 4 threads and 3 sign-off jobs, beside sign-off runs). `make release` and
`make release-1.2` from a clean clone were not run on these layouts.

What is open or weaker in releases 2.1 and 1.2:

* Three of the four-state reset runs fail, and stand in `signoff/pending`,
  where the check reports them as pending. On the RTL, with the core reset
  first, `trk_hold` is unknown for one cycle after a core reset of one sampled
  low, because the skew tracker's thresholds load `WINDOW` at the reset edge,
  before it holds its reset value (no lane has work then; not mended, since it
  is not the register port's fault). On the netlists, both new orders leave
  the registers unknown: the register side's request flop is unknown until
  its own reset, and in four states the core takes that unknown value. The
  two-state unit bench shows from every leftover state that the core serves
  nothing before the host's first access.
* The register port's limit on the `clk` period (1.06 ns with the 5 ns
  `reg_clk`, Interface, Clocks and resets) is worked out from the crossing
  paths that sign-off timed (r89, r94) and the ECO's clock spreads (r92);
  no test runs the port near it. The constraints bound each crossing path by
  one `clk` period, which alone would leave about 0.75 ns (0.79 ns in the
  speed grade), below the rated periods: a new layout needs the limit worked
  out again from its sign-off timing.
* Sign-off's coverage of the ECO top is 99.8% (3 lines): the testbench never
  takes the retry state's new exit, which only a leftover state reaches. The
  unit bench takes it.
* The first whole sign-off of release 2.1's top (r65) failed only frozen
  placement, on the one gate that the patch removes. The configurations now
  list it under `except`, and r69 passed.
* The metal spacing check measures only spacing on M1 to M5 (on M1 to M3
  the manual's side-to-side, tip-to-side, tip-to-tip and corner rules; on M4
  and M5 24 nm across and 40 nm along the routing direction). Every other
  rule, the M4 and M5 tips on neighbouring tracks, their run length and M6 to
  M9 included, is read only by sign-off's drc in its sampled windows (381 of
  the top's 1,904 for each seed).
* Releases 1.0, 1.1 and 2.0 are laid out differently at this commit (their
  tables below record the earlier layouts) and were not signed off again.
  On the new release 1.0 top the front-end ECO of release 1.1 resizes nine
  base cells and moves one (its reports at 6071fd3), which release 1.1's
  frozen check would refuse; `make signoff-1.1`, `make signoff-1.0` and `make
  signoff-atacamite_tiu_1g2` were not run.
* On the new layouts release 1.2's partition clock pins spread 36.2 ps at SS
  (40.6 before), and the front end's flops next to them run up to 51.1 ps
  (SS) and 59.2 ps (FF) early (47.6 and 55.3 before; integration notes). The
  grade's pins spread 21.5 ps at SS (22.7 before).
* The router's M3 rule is the manual's tip-to-side rule on a 1 nm grid:
  edges under 37 nm keep 25 nm, which also asks 25 nm of an edge of 36 to
  37 nm, and end to end it keeps 31 nm where the manual allows 27 nm between
  two ends of 24 to 36 nm.
* What is open for release 2.0 below holds for release 2.1 too, and what is
  open for release 1.1 for release 1.2.

Release 2.0, the speed grade, was signed off by `make signoff` (and `make
release`) at a7a109a. Both levels passed their whole
sign-off with `--record` (r56, r57), and CI passed at cc01aac (r58). `make
release` in a fresh clone with an empty build folder (r59, 69 min, started at
02eca88, with d4277ef's record of the top pulled in before the top's
sign-off) said SIGNOFF PASS with `--release` at `tiu_lane_pair_1g2` (29
checks) and `atacamite_tiu_1g2` (31), passed every own check and both
equivalence proofs, built the grade's hand-off views and passed the hand-off
check at both levels (23 items each, largest setup difference 3.8 ps within
16.0 ps), with the final DEFs of the layout of record. It changes from
release 1.1:

* Both levels are laid out anew at 0.833 ns (`flow/grade.mk`, settings in
  `flow/tiu_lane_pair_1g2` and `flow/atacamite_tiu_1g2`, constraints in
  `constraints/*_1g2`), from a patched copy of the RTL with both patches. No
  RTL change was needed: synthesis at the shorter clock met every class of
  the plan's budget (plan, Speed grade), and the design review's rows 35 to
  37 are on the plan's fallbacks and cycle counts.
* The top's port registers behind a synchronous reset are held at their
  edge, so `u_mem_arbiter.credit_in_q` sits 38 um from the west edge (375 um
  in release 1.1).
* The top's clock trunk keeps its doubled spacing after routing (the doubled
  width had been dropped by the router), and the trim aims the front end 20
  ps after the partitions: the pins spread 22.7 ps at SS against 40.6 ps,
  and hold buffers fell to 2,092 from 4,410 in the grade's first run.
* The final layout of each grade level is extracted as sign-off extracts it,
  so the handed-off SPEF and the partition's views agree with sign-off; the
  hand-off check's allowance for the grade is 2% of the path plus 3 ps.
* The top's sign-off configuration freezes its ports, pins, pin order and
  outline against release 1.1's top, which the frozen check proves.

What is open or weaker in release 2.0:

* The clock aims of about 10 ps are not met. The pins spread 22.7 ps at SS
  and 20.6 ps at FF, because the trunk's west half jogs through M7 in the
  crowded west end of the spine. The front end's flops next to the
  partitions sit -9.4 to +22.3 ps from them at SS and -28.1 to -0.8 ps at
  FF: the trunk's 80 ps or so of wire delay does not shrink at FF while the
  front end's tree is cells, so no one trim centres both corners. A trunk
  with lanes of its own closed the within-side gaps to about 1 ps but did not
  route (runs record).
* The routing and ECO stages still time on the router's own extraction, 5 to
  11 ps more pessimistic than sign-off; only the final report and the views
  use sign-off's extraction.
* drc at the grade's levels read only its default windows (39 of 192 in the
  partition).
* The plan's class table gives the top's figures of the first grade run
  (r51); the signed-off top (r57) differs, as the table above shows.
* The return bus register sits at the west edge, not at the centre as the
  plan's cycle table says; its longest hop is about 500 um.
* Of release 1.1, `make signoff-1.1` was run in part after the grade's
  changes to shared scripts: its layouts came out byte for byte r44's (r53),
  and the partition, the top (r55) and the change order's partition (r60)
  signed off again, but the change order's top was not, and `make
  signoff-1.0` was not run. CI no longer builds releases 1.0 and 1.1.
* `make release` ran from an empty build folder but not at one commit: the
  top's record (d4277ef, `runs/signoff.csv` only) came into the clone while
  the partition was being signed off (r59).
* Synthesis still warns about unknowns from power-up behind the broadcast
  group on the grade's top, as on release 1.1 (see `tools/README.rst`).

Release 1.1 is commit 811a39f. It changes from release 1.0 (d401da9):

* The front end's RTL, by `eco/front_end.patch` (the plan, Release 1.1):
  two bit arrays packed, the memory arbiter's queue reads kept within their
  six entries, the broadcast group reset, the start count written as a sum
  tree. Nothing changes at the ports or in the registers of the interface.
* The top is release 1.0's routed top with a scripted functional ECO
  (`make front-end-eco`): one cell added, none moved, the partitions, clock
  tree, power grid and scan chains as released. Setup, hold, the clock
  spread and the port registers' skew are the same before and after (r39).
* Its sign-off configurations (`signoff/atacamite_tiu_1_1.toml` and
  `_eco`) carry a `[frozen]` table on release 1.0's top and no
  `[[retimed]]` entry: the register match proves all 10,279 registers and
  2,160 partition inputs. The equivalence checker proves the ECO netlist
  equal to the patched RTL with every unknown of the RTL matched.
* `make signoff-1.1` (`make signoff` at 811a39f) signs off the four levels
  of release 1.1, runs the own checks on the new top, builds the hand-off views of every level and runs
  the hand-off check; the tops of release 1.0 are signed off by `make
  signoff-1.0`. The rules of the change order, the front-end ECO and the
  hand-off are keyed on content.
* The bench adds a queue that fills and wraps (`memory` case 5) and
  broadcasts from the first `in_ready` after a reset (`resets` cases 10 to
  13), and the four-state reset check reads the partitions' control inputs.
  The review of the patch is row 34 of the design review.

At 811a39f `make release` from a clean clone with an empty build folder
(r44, 104 min) said SIGNOFF PASS with `--release` at the partition (29
checks), the top of release 1.1 (31), the change order's partition (30) and
its top (31), passed every own check, built the hand-off views and passed
the hand-off check at all four levels. A first attempt at 9ecb94a stopped on
a missing prerequisite of the ECO's timing reports, fixed in 811a39f. In the
same clone `make signoff-1.0` then signed off release 1.0's four levels
again (r47, 90 min): SIGNOFF PASS at all four, with release 1.0's figures.
The flat timing check now runs on both partition revisions (3f1d1fe, r48);
that commit was not given a `make release` of its own.

`signoff/pending` is empty. What is open or weaker:

* drc reads sampled windows. Over thirteen seeds the top's drc has read
  1,460 of its 1,904 windows (76.7%, three quarters asked); 444 were never
  read, 151 of them on the die's outer ring, which the draw seldom reaches
  (r41, r46). The partition: 179 of 192 over 47 seeds, the last
  15 seeds adding 7 (r42, r49). Every run was clean.
* Synthesis still warns (from power-up, on drawn inputs) that the cells give
  unknowns where the RTL has a value, naming the broadcast group although it
  is now reset (see `tools/README.rst`). The four-state reset check finds
  every control output and partition input known from the eighth cycle of
  reset on, on the RTL and the netlist.
* The partitions' clock pins spread 40.6 ps at SS (aim about 10), and the
  front end's flops sit up to 47.6 ps (SS) and 55.3 ps (FF) early against
  the western partitions (integration notes). The ECO froze the tree, so
  these are release 1.0's figures.
* Timed by an integrator with the handed-off views, the change order's
  partition shows +14.7 ps at SS against sign-off's +36.2 ps on its bank
  path: the handed-off SPEF carries about 10% more wire capacitance than
  sign-off's extraction (r43).
* The review's weaknesses (design review, after row 34): the queue's choice
  reads entry 0 for an unknown pointer, so RTL runs would hide a reset fault
  on it; `record_valid_q` and `record_seq_q` are packed words written bit by
  bit from many processes.
* `u_mem_arbiter.credit_in_q` is not held at the west edge (22.5 ps at SS).
* The SRAMs are black boxes in drc and lvs, with typical timing views only.
* The locked cell limits (72,000 and 60,000) are twice the statement's
  planned 36,000 and 30,000; the project reports against the latter.
* For `tiu_uniformity`, the change to descending packed rows (release 1.0)
  was not proved equal to the RTL before it by the equivalence checker.

The RTL is frozen at commit ee67d52 (see the plan, RTL freeze). The RTL
changes since, each with its reason from a report: 3786ef7 (invariant
assertions wait for the first reset), 41244ce and 2a607c5 (two register
rows packed and declared descending, for sign-off's register comparison),
and the patches in `eco/`.

## Using it

`make ci` is the test command, and `.ci/run` calls it from a clean checkout.
It runs the own checks' self-tests, then sign-off's source checks (lock,
design JSON, testbench, mutants, coverage) on the speed grade's partition and
release 2.1's top beside the grade's whole flow of both levels at full size
through detailed routing, the ECO stage and GDS, and the register-port ECO on
the grade's top. On the finished layouts it then runs, side by side, a gate
on each level's final reports (router DRC, slack at both corners, unrouted
nets, supplies, macros, against `signoff/pending`; the ECO's reports at the
top), sign-off's early check on each placed layout, the floorplan and scan
target check, the reserved-band check, the equivalence of the partition's
last netlist and of the ECO top's with their RTL, the register port's unit
bench and the grade's own checks, the whole-die metal spacing check among them. Flat timing reads the flow's own
extraction there, for both corners, since CI makes no sign-off run. Each step
prints its time.

CI does not build releases 1.0, 1.1 and 1.2. Their flow, the change order's
ECO and the tops' ECOs with their proofs took 21 minutes of each CI run, and
beside the grade's flow they would double the layout work of a run. These
releases are frozen, and the grade is built from the same RTL, patches and
flow scripts, so most landings that would break them fail in CI as well. Of
the other releases CI keeps sign-off's lock, design and testbench checks on
their nine configurations. A change to what only they use (the settings in
`flow/tiu_lane_pair`, `flow/atacamite_tiu` and their constraints, the hand-off
of release 1.2) needs `make signoff-1.2` by hand.

Other targets:

* `make grade`: the speed grade's two levels to GDS, from a patched copy of
  the RTL in `build/grade/rtl`; `make <stage>-tiu_lane_pair_1g2` and `make
  <stage>-atacamite_tiu_1g2` for each stage.
* `make layout`: release 1.0's levels to GDS; `make <stage>-tiu_lane_pair`
  and `make <stage>-atacamite_tiu` for the stages `synth`, `floorplan`,
  `place`, `cts`, `route`, `eco` and `final`, and `make
  abstract-tiu_lane_pair` for the partition's LEF and timing views. A stage
  runs again only when the content of its inputs changes.
* `make change-order`: the change order's revision: the patched RTL, its
  synthesis, the ECO on the routed partition, its views, the bank-pin slack
  before and after, the supply-wiring check and the equivalence proof;
  `make change-order-top` the top of that revision.
* `make front-end-eco`: release 1.1's top: the patched RTL, its synthesis,
  the ECO on release 1.0's routed top, timing and clock figures before and
  after (`reports/eco_timing.txt`), the supply-wiring check, the equivalence
  proof, and the same top with the change order's partitions.
* `make reg-port-eco`: the register-port ECO (`flow/reg_port_eco.mk`) on
  release 1.1's top (release 1.2, `build/reg_port_eco/atacamite_tiu`, and
  the same top with the change order's partitions) and on release 2.0's top
  (release 2.1, `build/reg_port_eco/grade/atacamite_tiu_1g2`), each with its
  supply-wiring check; `make reg-port-eco-timing` gives the timing and clock
  figures before and after, and `make reg-port-eco-equiv-1.2` and
  `reg-port-eco-equiv-2.1` the proofs against the patched copies.
* `make signoff`: release 2.1: the grade's layouts and the register-port ECO
  on its top, the whole sign-off of the grade's partition and then of the ECO
  top, whose `[frozen]` table starts from release 2.0's top. Then the own
  checks, the equivalence proofs of the partition and of the ECO top, and the
  hand-off views and hand-off check. `make release` is the same with
  sign-off's release bars. `make signoff-atacamite_tiu_1g2` signs off release
  2.0's top.
* `make signoff-1.2`: the four levels of release 1.2 one after another
  (partition, top, change order's partition, its top), release 1.2's own
  checks, its hand-off views and the hand-off check; `make release-1.2` is
  the same with the release bars. `make signoff-1.1` and `make signoff-1.0`
  sign off the tops of releases 1.1 and 1.0.
* `make checks`: the project's own checks on release 2.1 (reset X on RTL and
  netlist, Vt mix, utilization and channel density, scan shift through every
  chain, flat timing on sign-off's parasitics, reserved bands, and `make
  check-metal`, the metal spacing of each GDS over the whole die); `make
  checks-1.2` the same on release 1.2; `make check-reg-port` the register
  port's unit bench on both releases' RTL; `make check-selftest` and `make
  check-reg-port-selftest` show each failing on a bad input.
* `make equiv-grade`: the grade's final netlists (release 2.0) proved equal to
  its RTL; `make equiv` does the same for release 1.0's levels.
* `make handoff`: the hand-off views of the four levels of release 1.2 (GDS,
  LEF, netlist, Liberty and SPEF at SS, TT and FF, stand-alone SDC for each
  mode, pin order) under `build/handoff/<level>`; `make handoff-check` reads
  them in timing as an integrator would and compares them with sign-off's
  reports; see `doc/integration.rst`. `make handoff-grade` and `make
  handoff-check-grade` do the same for release 2.1.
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
| `tb/`, `tests/` | the top testbench, generated cases, unit benches of the FMA, the partition, the front end and the register port |
| `model/` | the reference model and the protocol models |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | the layout scripts and settings, and what names the tools |
| `signoff/`, `designs/` | sign-off configurations, the locked limits, the open items, design JSON |
| `scripts/` | the project's own checks |
| `doc/` | the plan (specification), interface, integration notes, design review, verification plan, protocol models |
| `runs/` | the run table and run records |
| `eco/` | the RTL patches of the change order, of release 1.1's front end and of the register port (releases 1.2 and 2.1) |
