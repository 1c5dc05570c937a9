Run R: release 2.1, one make signoff from a clean checkout
===========================================================

Run R lays out and signs off release 2.1 (REVISION 0x0201). It is one ``make
signoff`` on a clean clone of commit 50d4e49, with ``build/`` a link to an
empty folder under ``/var/cache``, on a machine of 15 cores and 47 GiB with no
swap, from 20:59. Against run Q (``runs/run_q.rst``) the routed ECO also
repairs antennas on the nets that it routes again, and the pending list is
empty. A rehearsal of ``.ci/run`` on another clean clone of the same commit
ran beside the flow's first 27 minutes at the lowest priority.

Flow
----

=====================================  ============  ================================
step                                   time          result
=====================================  ============  ================================
synthesis                              2 min 53 s
floorplan                              16 s
global placement                       5 min 12 s
placement repair and legalisation      4 min 58 s    setup +0.15 ns placed; one cell
                                                     moved out of a channel
clock tree and its repair              2 min 38 s    setup -0.10 ns, hold +0.09 ns
global routing and its repair          16 min 48 s   no overflow; setup -0.09 ns at
                                                     the global-route estimate
detailed routing, 14 threads           50 min 52 s   three antenna rounds (64, 2, 0
                                                     nets; 118 and 2 diodes)
routed ECO, extraction and timing      about 30 min  one buffer, 191 nets routed,
                                                     two antenna rounds (3 and 1
                                                     diodes), then 0 nets over
final report, seal ring, GDS, fill     about 7 min
=====================================  ============  ================================

Up to the routed database, run R gave the figures of runs P and Q. The routed
ECO read:

.. code-block:: text

   [INFO FLW-0950] routed: setup 0.128 ns, TNS 0.000 ns, hold 0.088 ns
   [INFO FLW-0978] routed: u_core.u_pipeline/u_estimate_store.u_est5.u_macro/A_BIST_EN at 1.033 ns against the kit's 1 ns.
   [INFO FLW-0978] routed: u_core.u_pipeline/u_inverse_unit.u_inv.u_macro/A_BIST_EN at 1.046 ns against the kit's 1 ns.
   [INFO FLW-0980] routed: 3472 SRAM input pins, worst at 1.046 of its limit, 1 nets over 0.9 of it.
   [INFO FLW-0982] Net u_core.u_pipeline/net49018: eco_slew_buf_0 (sg13g2_buf_4) at 2253.0, 1323.1 um drives 4 of its loads on eco_slew_net_0.
   [INFO FLW-0956] 180 neighbour nets within 10 um of the changed cells, by their cells or their guides, lose their wires and keep their guides.
   [INFO FLW-0948] ECO routing: no marker on the 191 nets it routed; 109 markers among wires it did not route.
   [INFO FLW-0984] ECO antenna round 1: 1 nets over the ratio.
   [INFO GRT-0015] Inserted 3 diodes.
   [INFO FLW-0984] ECO antenna round 2: 1 nets over the ratio.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO FLW-0984] ECO antenna round 3: 0 nets over the ratio.
   [INFO FLW-0950] after the ECO: setup 0.128 ns, TNS 0.000 ns, hold 0.088 ns
   [INFO FLW-0980] after the ECO: 3472 SRAM input pins, worst at 0.780 of its limit, 0 nets over 0.9 of it.

The ECO's router report lists the same 109 distinct Metal spacing markers
among wires that it did not route once per routing pass (327 lines). They are
the white crosses of ``runs/run_r_routed.png``. Sign-off's DRC on the GDS is
the check for them.

Sign-off
--------

``make signoff`` ran its sign-off at 12 threads with the project's checks
beside it.

.. code-block:: text

   PASS  unit_pipeline
   PASS  xprop_synth
   PASS  floorplan  30 s
   PASS  scan_flush  108 s
   PASS  xprop_final  32 s
   PASS  bist_final  283 s
   FAIL  signoff_kariba_bf  2713 s
   SIGNOFF FAIL kariba_bf (not signed off): 27 passed; failed: routing, lvs, parasitics; not applicable: frozen, rebuilt, levels, faults

``routing``: "22 of 110469 signal nets open: u_core.u_pipeline/net49043
(macro_antenna_2085/A on Metal1 at 2255.065 1056.495 um does not reach
u_core.u_pipeline/load_slew49044/X), u_core.u_pipeline/net48908
(macro_antenna_2079/A on Metal1 at 2256.505 1056.495 um does not reach
u_core.u_pipeline/load_slew48909/X), net1573 (macro_antenna_2082/A on Metal1
at 2233.945 1056.495 um does not reach
u_core.u_pipeline/u_estimate_store.u_est4.u_macro_1574/L_HI), net52914
(place48769/A on Metal1 at 2240.668 399.000 um does not reach wire52915/X),
net52791 (u_core.u_pipeline/place48635/A on Metal1 at 2233.965 1041.600 um
does not reach wire52792/X) and 17 more". ``lvs`` and ``parasitics`` failed
on the same 22 nets.

Run Q's sign-off, on the database of the same ECO without the antenna rounds,
found no open net, so the opens come from the antenna rounds. Several of them
are near ``u_est4``'s pins, where the diodes went, and others are hundreds of
um away. The stage's marker check reads only the router's DRC report, which
does not list opens. The cause is not found. Commit 9fc8104 takes the
antenna rounds out again, and the flow at that commit is run Q's.

Every other check passed: ``antenna`` (0 nets) and ``electrical`` (no slew,
capacitance or fanout miss in any mode or corner), DRC 0 markers, setup
+0.128 ns, hold +0.088 ns, power 151.1 mW, drop 8.31 mV on VDD, clock slew
100.7 ps, 0 router violations, 8.49 m of wire, 815,541 vias, 115,604 placed
cells, and the record 20 of 20. The bench's runs took 26.7 s.

The BIST window then passed: ``PASS  signoff_kariba_bf_bist  561 s``, power
and drop, 189.16 mW. The whole run ended at 23:54, 175 minutes after it
started.

Views
-----

``make views`` was not run on run R's layout, which failed sign-off.

Not run
-------

The kit's extra DRC rules and the strict antenna deck were not run on run R's
GDS.
