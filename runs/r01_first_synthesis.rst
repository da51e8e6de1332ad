r01: first synthesis and the size parameter
===========================================

The first complete RTL (lane pair, front end and multiply-add, before commit
08d80eb, so not a committed state) was synthesized at full size at SS with
LVT and SLVT cells, scan-ready flops and the instantiated clock gates kept.

============== ======= ======= =======================
Level          Planned Cells   Registers
============== ======= ======= =======================
tiu_lane_pair  36,000  35,598  10,641 (172 clock gates)
atacamite_tiu  30,000  32,596  11,394
============== ======= ======= =======================

The partition with two lanes came to 99% of the 36,000 planned, so the size
parameter ``LANES_PER_PAIR`` stays at 2. With one lane the partition would
carry about 18,000 cells and miss the plan by half.

The top's 11,394 ``clk`` flops gave about 1,900 flops a chain over the six
top chains that the ports then had, against the limit of about 1,500. The
top's own ``clk`` chains went to eight (commit 45ef4c0), which r03 measures
at 1,274 or 1,275 a chain.

The largest parts of the top, from its own trial synthesis with the
partition as a black box: memory arbiter 8,850 cells (six-deep request
queues for the credit round trip of eight partitions), scalar path 6,604
(its multiply-add alone 5,944), uniformity 4,743, tracker 2,152.
