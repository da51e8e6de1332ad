r46 to r50: drc coverage, release 1.0 signed off again, flat timing of both revisions
=====================================================================================

These runs follow release 1.1 (811a39f, r44). None changes a layout: each
reads the final layouts of r38 to r40, whose DEFs and GDS are byte for byte
those of r44.

=== ===================================================================== ========
Run What                                                                  Commit
=== ===================================================================== ========
r46 the top's drc on seeds 9 to 13 (``--only drc --seed N``)              ca8c2fb
r47 ``make signoff-1.0`` in r44's clean clone: release 1.0's four levels  811a39f
r48 the flat timing check on both partition revisions                     3f1d1fe
r49 the partition's drc on seeds 33 to 47                                 ca8c2fb
r50 CI from a clean clone with an empty HOME                              3f1d1fe
=== ===================================================================== ========

r46: the top's drc over seeds 9 to 13
-------------------------------------

``signoff run signoff/atacamite_tiu_1_1.toml --only drc --seed N -j 3
--out build/drc/top_sN`` for N = 9 to 13, five side by side on an otherwise
idle machine, on the GDS of r39's ECO (md5 33537f3a). Each passed (3 of 3
items) in 66 to 69 minutes; none found a judged marker. Each also noted,
as every seed before, some 266,000 to 285,000 markers in the 13 or 14 rules
that stock blocks break too, which sign-off does not judge.

``runs/drc_windows.py`` (as in r41) placed each seed's windows on the die's
grid of 68 columns and 28 rows, starting from the map of seeds 1 to 8 (r40's
default seed and r41):

.. code-block:: text

   read before (seeds 1 to 8):                                  1198 of 1904 read
   seed 9:  381 windows on 379 cells, 63 not read before,  1261 of 1904 read
   seed 10: 381 windows on 379 cells, 57 not read before,  1318 of 1904 read
   seed 13: 381 windows on 379 cells, 50 not read before,  1368 of 1904 read
   seed 11: 381 windows on 380 cells, 45 not read before,  1413 of 1904 read
   seed 12: 381 windows on 380 cells, 47 not read before,  1460 of 1904 read

(seeds 9, 10 and 13 ended first and were mapped first.) Over thirteen seeds
1,460 of the top's 1,904 windows (76.7%) have been read, all clean: more than
the three quarters (1,428) asked for. Of the 444 windows never read, 151
lie on the die's outer ring (188 windows), which the draw seldom reaches, and
292 in the partitions' area; the spine's four rows miss one window. The map
(north at the top, X read, a dot never read):

.. code-block:: text

   ...X..X....X..X.....X..X....X..........X....X..X.....X..X....X..X...
   .XXXXXXXXXXX.XXXXXXX.XXXX.XXXXXXXX.X.XXXXXXXXXXXXXXXXXXXXXXXXXXXXXX.
   .XXXXX.XXX.XX.XXXXXXXXXXXX..XXX.XXX..XXXXX..XX.XXXXXXXXXXXXXXXXXX.X.
   .XXXX.XX..X.XXX.XXXXXXXXXXXX.XXXXXXXXXXXXXXXXXXXX.X...XXXXXXX..X.XX.
   .XXXXXX..XXX..XXXXXXXXX..XXXXXXX..X...XX..XXXXX.XX.XX.XXXXXXXXXXXXX.
   .XXXXXXXX.XX.XX..X.X.XXXXXXXXX..XXXXX..XX.X.XXXXX..XXXXXXXX.XX.XXXX.
   .XXXXXXX.XXXXXXXXXXXX...XX.XXX.X.XX.XXXXXX..X..XXXXXXXXXX.XXX.XXXXX.
   XXXXXXX.XXX.XXXXXXXXXXX.XXX.X.XX.XXXXXXX.XXXXXXXXXX.XXXX.XXXXXX.X.X.
   .XXXXX....X.XX..XXX...XXXXX.XXXXXXXX.XX.X.XXXXX.XXXXX.XXX.XXXXXXXXX.
   .XX.X.XX.XXXXXXXXXX..XX.X.XXX.XXXXXXXX.XXXXXXXXXXXXXX.XX.XXXXXXXXXX.
   .XXXXX.XXXXXXXXXXXXXXXX.XXX.X.XX.XXX.XXXXX.XXX.XXXXX.XX.XXX.XXXX.XX.
   .XXXXXXX.XXXXXXXXXXXXXXXX..XXX.XXXXXXXXX.XXXXXXXX.XX..XXXXXXXX.XXXX.
   XXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXX
   XXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXX
   X.XXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXX
   XXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXX
   .X.X.XXXXXXXX.XXXX.XXXXXXXXX.XXX..XXXXX..XXXXXXXXXXXXXXXX.XXXXXXX.X.
   .XXXXXXXXXXX.XXX..X.XXXXXX.XXXXX..XXXXXXXX.XXX.X.XXXX.X.XX.X.XXXXXX.
   .XX.X.XXXX.X..XXXXX.X.XXXXXXXX....XX.X..XXX.XX..XX.XXXX.XXXX.XXX.XX.
   .XXXXXX.XXXXXXXX.XXXX.XXXX.XXX.XXXX.XXXXXXXX.XXXXXXXX.XX.XXXXXXXXXX.
   .XX.XX.XXXXXXXX.XXX..X.XXXXXXXXXXXXXXX.XX.XXX..XXXXXXXX.XXXXX..XXXX.
   XX.XXXXX..XXX.XXXXXXXXXXXX..XXXXXXXXXX...X.XX.XXXXXXXX....X..XXX.XX.
   .XX.X..XX..X.X.XXXX..XX..X.XXX..XXX.X.XXXXX.XX.X.XXXXXXXXXXXXXXXX.X.
   .X.XXXXXXXX.XXXXXXXXXXXXXX.XX.X.XXXXXXX.XXXXXXXXXXXXXXXXXXXX.X..XXX.
   .X.XXX..XX..XX.XXXXX..XXXXXXXXXXXX.XX.XXXX.XX..XXXX.X.XX...XXXXXXXX.
   .XXXXXX.X.XXXX.XXXXX.XXX.XXXXX.XX.X.XXXX.XX.XXX.XX.XXXX.XX..XXXX..X.
   .XXXXXXXXX..XXXX.XXXXXXXX.XX.XXXXXXXXXXXXXXXXXX.XXXXXXXXXXXXXXXXXXX.
   ......X....X..X........X....X..X.......X....X..X.....X..X....X..X...

r47: release 1.0 signed off again
---------------------------------

``make signoff-1.0 SIGNOFF_JOBS=12 THREADS=8`` in r44's clean clone of
811a39f, on r44's build folder (every layout rule found its stamps current
and rebuilt nothing), beside the partition's drc seeds of r49: 90 min 6 s,
exit 0. It signs off release 1.0's levels (``signoff/atacamite_tiu.toml`` and
``_eco``, whose tops are release 1.0's routed tops without the front-end
ECO) with the same partitions:

.. code-block:: text

   SIGNOFF PASS tiu_lane_pair: 29 passed; not applicable: frozen, antenna,
           rebuilt, levels, faults
   PASS  rtl          7 of 7 items passed, 1063 s
           note: not a full proof: 278 of 24483 compare points rest on 20000
           random cycles (u_pair7/ur_data[0], u_pair7/ur_data[1],
           u_pair7/ur_data[2] and 275 more)
           (the same note at atacamite_tiu_eco)
   SIGNOFF PASS atacamite_tiu: 30 passed; not applicable: frozen, antenna,
           rebuilt, faults
   SIGNOFF PASS tiu_lane_pair_eco: 30 passed; not applicable: antenna,
           rebuilt, levels, faults
   SIGNOFF PASS atacamite_tiu_eco: 30 passed; not applicable: frozen,
           antenna, rebuilt, faults

The figures are release 1.0's (r34) and r40's: setup +36.25 / +36.19 ps and
hold +7.83 / +7.83 ps at the two partitions, setup +30.10 ps and hold +7.03
ps at both tops, 410.61 and 410.57 mW at TT, drop 2.03% at the top and
0.43% at the partition, 23 cells added and 0 moved by the change order.
Release 1.0's tops still carry their ``[[retimed]]`` entry, whose 278 compare
points rest on random cycles as the note says; release 1.1's configurations
carry none. The run was without ``--record`` and ``--release``.

r48: flat timing on both partition revisions
--------------------------------------------

The flat timing check (``make check-flat``) read only the base partition
before. It now runs for each revision: release 1.1's top with the released
partition (``base``), and release 1.1's top of the change order with the
change order's partition (``eco``), each from the netlists and SPEF of its
sign-off runs. ``make check-flat CHECK_THREADS=2`` on r40's sign-off folders,
4 min 18 s:

.. code-block:: text

   revision  mode   corner  setup      hold      result
   base      func   SS      +30.1 ps   +24.1 ps  PASS
   base      func   FF      +204.0 ps  +7.0 ps   PASS
   base      shift  SS      +625.6 ps  +24.1 ps  PASS
   base      shift  FF      +774.4 ps  +7.0 ps   PASS
   eco       func   SS      +28.6 ps   +24.1 ps  PASS
   eco       func   FF      +204.0 ps  +7.0 ps   PASS
   eco       shift  SS      +625.6 ps  +24.1 ps  PASS
   eco       shift  FF      +774.4 ps  +7.0 ps   PASS

The base figures are r40's and r44's. With the change order's partition,
setup at func SS is 1.5 ps less than with the base partition (which path
was not read); hold is the same. Each run found every loaded driver annotated (736 drivers without
parasitics in the base run and 760 in the eco run, none with a load). The
script and its self-test are unchanged; r50's self-test step ran it, and it
failed on each bad input as it should.

The partitions' timing views, one corner a session
--------------------------------------------------

Read, not run: with several corners loaded in one session, a partition's fast
view can take the slow corner's delays and hide hold misses at the top. The
layout's abstract script and the hand-off's Liberty script each load the one
corner that they write (``flow/scripts/load.tcl`` reads one corner's
libraries unless a stage lists several), and the make rules call them once a
corner. In r38's views of the partition the clock-to-output arcs (the first
entry of each rising-edge cell_rise table, 278 arcs) run from 162 to 227 ps
in the FF view, 206 to 292 ps in the TT view and 283 to 406 ps in the SS
view, so the fast view carries the fast corner's delays. Nothing was changed.

r49: the partition's drc over seeds 33 to 38
--------------------------------------------

``signoff run signoff/tiu_lane_pair.toml --only drc --seed N -j 1 --out
build/drc/pair_sN`` for N = 33 to 47, up to four side by side beside r47
and r50, on the partition's GDS of release 1.0 (md5 e7b33e02). Each
passed (3 of 3 items) in 21 to 26 minutes, and none found a judged marker
(each noted 24,988 to 27,119 markers in rules that stock blocks break too).
Starting from the 172 windows of seeds 1 to 32 (r42):

.. code-block:: text

   seed 33: 39 windows on 39 cells, 3 not read before, 175 of 192 read
   seed 34: 39 windows on 39 cells, 1 not read before, 176 of 192 read
   seeds 35 to 37: no window not read before,          176 of 192 read
   seed 38: 39 windows on 39 cells, 2 not read before, 178 of 192 read
   seeds 39 to 45: no window not read before,          178 of 192 read
   seed 46: 39 windows on 39 cells, 1 not read before, 179 of 192 read
   seed 47: no window not read before,                 179 of 192 read

179 of the partition's 192 windows have been read over 47 seeds, all clean.
Seeds 39 to 47 found one new window between them, so the 13 left (dots)
were not chased further. The map:

.. code-block:: text

   XXXXX..XXXXXX.X.
   XXXXX.XXXXXXX.XX
   XXXXX.XXXXXXX.XX
   XXXXXXXXXX.XX.XX
   XXXXXXXXXXXXXXXX
   XXXXXXXXXXXXXXXX
   .XXXXXXXXXXXXXX.
   XXXXXXXXXXXXXXXX
   XXXXXXXXXXXXXXX.
   XXXXXXXXXXXXXXXX
   XXXXXXXXXXXXXXXX
   XXXXXXXXXXXXXXXX

r50: CI
-------

``.ci/run`` in a fresh clone of 3f1d1fe with an empty HOME, beside four
drc seeds of r49: passed in 21 min 9 s. The commits after it change only
records and documents, which CI does not read.

.. code-block:: text

   ci step ci-selftest: 7 s, exit 0
   ci step ci-flow: 586 s, exit 0
   ci step ci-source: 1131 s, exit 0
   ci step ci-checks-after-flow: 676 s, exit 0
     ci step ci-gate: 4 s, exit 0
     ci step ci-targets: 44 s, exit 0
     ci step ci-equiv: 31 s, exit 0
     ci step ci-early: 215 s, exit 0
     ci step ci-change-order: 260 s, exit 0
     ci step ci-front-end-eco: 416 s, exit 0
   ci: 21 min 9 s
