Register port's clock limit and CI (r82)
========================================

The register port's limit on the ``clk`` period (Interface, Clocks and
resets) is worked out from reports that earlier runs wrote; no layout,
sign-off or test run was made for it. The figures below were read at
a8e6307 from the build folder of r68, r69, r77 and r79.

Crossing paths at SS
--------------------

Every path between ``clk`` and ``reg_clk``, in either direction, is in the
timing's ``path delay`` group, under the constraints' bound of one ``clk``
period. Sign-off lists the group's five worst paths in
``timing/func/SS/setup.rpt``. The delay with setup is the bound less the
slack:

.. code-block:: text

   atacamite_tiu_1_2 (r77), the same in atacamite_tiu_1_2_eco (r79)
   u_reg_port.wdata_q[1]  -> u_csr.access_wdata_q[1]   arrival 0.2484 setup 0.0350 bound 0.9090 slack 0.6255
   u_reg_port.wdata_q[29] -> u_csr.access_wdata_q[29]  arrival 0.2056 setup 0.0353 bound 0.9090 slack 0.6681
   u_reg_port.wdata_q[4]  -> u_csr.access_wdata_q[4]   arrival 0.2062 setup 0.0346 bound 0.9090 slack 0.6682
   u_reg_port.addr_q[5]   -> u_csr.access_addr_q[5]    arrival 0.2016 setup 0.0348 bound 0.9090 slack 0.6726
   u_reg_port.wdata_q[15] -> u_csr.access_wdata_q[15]  arrival 0.1994 setup 0.0346 bound 0.9090 slack 0.6750

   atacamite_tiu_2_1 (r69)
   u_reg_port.wdata_q[16] -> u_csr.access_wdata_q[16]  arrival 0.2473 setup 0.0360 bound 0.8330 slack 0.5497
   u_reg_port.wdata_q[12] -> u_csr.access_wdata_q[12]  arrival 0.2088 setup 0.0359 bound 0.8330 slack 0.5883
   u_reg_port.wdata_q[1]  -> u_csr.access_wdata_q[1]   arrival 0.2046 setup 0.0363 bound 0.8330 slack 0.5921
   u_reg_port.wdata_q[2]  -> u_csr.access_wdata_q[2]   arrival 0.2013 setup 0.0360 bound 0.8330 slack 0.5957
   u_reg_port.addr_q[7]   -> u_csr.access_addr_q[7]    arrival 0.2005 setup 0.0361 bound 0.8330 slack 0.5964

(flop names shortened by their ``$_DFFE_PP_`` suffix; times in ns). The
longest is 283.5 ps in release 1.2 and 283.3 ps in release 2.1. The request,
acknowledge, reset-status and read-data paths are not among the five, so each
is shorter; the limit counts the longest path for both directions.

Clock spreads over the top's registers at SS, from the ECO's clock reports
(r68, ``eco_clock_final_func_SS.txt``): ``clk`` 38.8 ps (release 1.2) and
40.1 ps (release 2.1), ``reg_clk`` 1.4 ps and 1.3 ps.

With the constraints' setup uncertainty of both clocks (100 ps and 25 ps),
the round trip is 732.2 ps and 733.0 ps, and (5 ns - round trip) / 4 is
1,066.9 ps and 1,066.7 ps. The Interface gives 1.06 ns.

r82: CI
-------

``.ci/run`` in a fresh clone of 66b09a2 with an empty HOME and an empty
build folder, nothing else running, default threads: passed in 21 min 5 s
(flow with the register-port ECO 1,033 s, source checks 1,215 s, checks after
the flow 205 s, run side by side).
