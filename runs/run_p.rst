Run P: release 2.1, one make signoff from a clean checkout
===========================================================

Run P lays out and signs off release 2.1: release 2.0's RTL with the
sequencer's carrier 0 decision corrected, so that at a data symbol start only
the branches that the chip waits for vote and reach the 224 rule, and an out
branch joins only with that symbol's carrier 0. REVISION reads 0x0201. The
run is one ``make signoff`` on a clean clone of commit 10908d0, with
``build/`` a link to an empty folder under ``/var/cache``, on a machine of 15
cores and 47 GiB with no swap.

First attempt: a cell in a macro channel
----------------------------------------

The first ``make signoff``, on a clean clone of commit de054b5, was stopped in
placement, because CI's placed flow on the same commit had failed the
floorplan check:

.. code-block:: text

   FAIL: 1 cells in the macro channels outside their macro's pin-strip group, such as u_core.u_pipeline/_288380_
   FLOORPLAN CHECK FAILED: 1

The cell is a ``sg13g2_nor4_2`` of the lanes, with no path of three steps or
fewer to a macro. Global placement left it at (1856.8, 1291.1) um, across the
hard end of the east column's channel and the start of its soft part, and the
detailed placer legalised it to x = 1857.6 um, inside the soft blockage that
only repeaters and the macros' own logic may use. The same check passed
on run O's final database of release 2.0.

The placement hook after the placed repair (``flow/scripts/place_timing.tcl``)
now finds such cells by the check's rule, moves each past the channel's nearer
end and legalises again, in up to three rounds. On the CI clone's database one
round moved the cell, the floorplan check passed, and the placed slack stayed
at +0.15 ns:

.. code-block:: text

   [INFO FLW-0938] Channel round 1: 1 cells moved out of the macro channels, such as u_core.u_pipeline/_288380_.
   ok: 10 macro channels hold only the 2502 pin-strip cells of their macros, 672 repeaters and 2 cells of the two macros' own logic below the strips, and 0 antenna diodes

Second attempt: the repair after the margin antenna repair
-----------------------------------------------------------

The second ``make signoff``, on a clean clone of commit d1f3588, moved the
cell as above and stopped in global routing after 19 minutes of the stage:

.. code-block:: text

   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0302] Inserted 0 jumpers for 0 nets.
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO ANT-0002] Found 1 net violations.
   Perform buffer insertion and gate resizing...
   [ERROR EST-0104] inconsistent parasitics state

Neither the stage's own antenna repair nor the margin repair of
``flow/scripts/grt_report.tcl`` (30% below the rule's ratio) could mend one
net, the write enable of ``u_est5``'s BIST port (``A_BIST_WEN``, cumulative
Metal3 ratio 368.9 against the rule's 200 on the global routes). Its pin lies in the
macro's pin strip, which already holds the pin's diode, and every round put
one more diode outside the strip without effect. The repair then ended with
the nets of its last diodes marked for new parasitics, and the global-route
estimate that follows does not clear the marks, so the next repair refused
to start. Every earlier run ended this repair with no violation.

We reproduced the stop on run P's clock-tree database with a repair of one
round against a 60% margin, which ended on five nets: the repair after it
stopped with EST-0104, also with an incremental route around the antenna
repair, and started normally (its progress table printed) when a placement
estimate ran before the global-route estimate. That run was stopped before
its end. The placement estimate is now in ``grt_report.tcl``. A net that the
repairs on the global routes cannot mend is left to the antenna rounds after
detailed routing and to sign-off's antenna check.

Run P then started again from an empty build folder at commit 10908d0.

Flow
----

=====================================  ============  ================================
step                                   time          result
=====================================  ============  ================================
synthesis                              3 min 3 s     188,322 cells
floorplan                              13 s          spine 1,134,296 um2 of 1,157,400
global placement                       6 min 7 s
placement repair and legalisation      5 min 28 s    setup +0.15 ns placed; one cell
                                                     moved out of a channel
clock tree and its repair              3 min 12 s    setup -0.10 ns, hold +0.09 ns
global routing and its repair          18 min 58 s   no overflow; setup -0.09 ns at
                                                     the global-route estimate
detailed routing, 14 threads           53 min 19 s   0 markers after three antenna
                                                     rounds (64, 2, 0 nets)
routed ECO, extraction and timing      2 min 6 s     no miss, routed database kept
final report, seal ring, GDS, fill     about 7 min   built at 15:17
=====================================  ============  ================================

Global routing used 40.9% of Metal2, 38.9% of Metal3, 19.6% of Metal4 and
13.5% of Metal5. Both the stage's antenna repair and the margin repair ended
with the ``A_BIST_WEN`` net of ``u_est5`` over the ratio, as in the second
attempt, and the placement estimate let the repair after them run. The routed
ECO read:

.. code-block:: text

   [INFO FLW-0950] routed: setup 0.128 ns, TNS 0.000 ns, hold 0.088 ns
   [INFO FLW-0951] No setup or hold miss; the routed database is kept.

Sign-off
--------

``make signoff`` ran its sign-off at 12 threads with the project's checks
beside it, then the BIST window. The whole run took 160 minutes from an empty
build folder.

.. code-block:: text

   PASS  unit_pipeline  18 s
   PASS  xprop_synth  34 s
   PASS  floorplan  35 s
   PASS  scan_flush  112 s
   PASS  xprop_final  36 s
   PASS  bist_final  338 s
   FAIL  electrical   25 of 28 items passed, 502 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_pipeline/u_inverse_unit.u_inv.u_macro/A_BIST_EN 1.046 ns (at most 1), u_core.u_pipeline/u_estimate_store.u_est5.u_macro/A_BIST_EN 1.033 ns (at most 1)
   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 1692, recorded as 1684 (within 0.02)
   SIGNOFF FAIL kariba_bf (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults
   PASS  signoff_kariba_bf_bist  612 s
   peak used_gib: 39.26 GiB at 121 min (python3 17.9; openroad.bin 11.8; klayout.bin 7.8)
   8 passed, 1 failed

The same slew items failed in the ``bist`` and ``shift`` modes. The peak
memory includes the ECO trial below (``openroad.bin`` 11.8 GiB), which ran
beside the sign-off.

==========================  ==================  ==================
figure                      run O, after ECO    run P
==========================  ==================  ==================
setup, slow (ns)            +0.075              +0.128
hold, fast (ns)             +0.043              +0.088
shift setup (ns)            +13.24              +13.39
clock slew, typical (ps)    81.6                100.7
power, virus window (mW)    151.2               151.1
drop VDD / VSS (mV)         8.36 / 6.73         8.31 / 6.77
BIST window (mW, mV VDD)    188.8, 9.12         189.2, 9.18
logic cells                 86,662              86,237
placed instances            115,762             115,599
wire (m), vias              8.48, 809,191       8.50, 815,495
bench runs (s)              28.0                40.0
excepted endpoints          1,684               1,692
==========================  ==================  ==================

The slew miss
-------------

One net from ``u_core.u_pipeline/wire49019`` (``sg13g2_buf_8`` at 2247.6,
1028.8 um) drives ``A_BIST_EN`` of ``u_est4``, ``u_est5`` and ``u_inv``,
whose pins sit at y = 1,069.7, 1,323.0 and 1,576.3 um in the east column,
and three antenna diodes. Sign-off's slow extraction gives 0.41 pF of wire and
a driver slew of 0.23 ns, so the ramp is the wire's. ``flow/scripts/macro_slew.tcl``
on run P's final database with sign-off's slow SPEF lists every SRAM input
pin: only these two are over 0.6 ns, and the next are ``u_rxb1``'s BIST
enables at 0.542 ns. The flow holds SRAM inputs to 0.6 of the kit's limit, but
not these: its Liberty copies left every 1 ns limit unscaled, and the kit
gives the BIST enables 1 ns, so the flow's target for them was the kit's own
limit (found after this run, ``runs/run_q.rst``). The routed ECO repaired setup
and hold only.

The miss stands in ``signoff/pending``. A trial on a copy of run P's routed
database ran the routed ECO with one change, not taken into the flow: slew and
capacitance misses on the extracted routes also start ``repair_design``
against the flow's views.

.. code-block:: text

   [INFO FLW-0979] routed: 60 pins over their slew limit and 15 over their capacitance limit.
   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0035] Found 5 fanout violations.
   [INFO RSZ-0038] Inserted 11 buffers in 12 nets.
   [INFO FLW-0956] 1053 neighbour nets within 10 um of the changed cells, by their cells or their guides, lose their wires and keep their guides.
   [WARNING FLW-0958] ECO routing left 1 markers on the nets it routed (109 more among fixed wires).
   [INFO FLW-0951] 5_route.odb is the routed database before the ECO.

The repair reaches far beyond the one net, since the flow's views and SDC
count pins that sign-off does not (the board-facing pads among them) and
diodes as fanout, and the routing of its 1,080 nets left one Metal2 short
between two neighbour nets (``operand[4298]`` and ``net44864``).

A second trial held every other net (do-not-touch) and repaired only the nets
into SRAM inputs that ``report_check_types -max_slew -violators`` lists on the
extracted routes. It found four such nets, ``net49018`` among them, inserted
one buffer and resized a driver elsewhere, and routed 155 nets with no marker.
The result was worse:

.. code-block:: text

   [INFO FLW-0979] routed: 4 nets into SRAM inputs over their slew limit: u_core.u_pipeline/net48973 u_core.u_pipeline/net49018 net53322 net53339.
   [INFO RSZ-0038] Inserted 1 buffers in 4 nets.
   [INFO FLW-0948] ECO routing: no marker on the 155 nets it routed; 109 markers among wires it did not route.
   [INFO FLW-0950] after the ECO: setup -1.989 ns, TNS -1.989 ns, hold 0.088 ns

``macro_slew.tcl`` on the trial's database and its final extraction gave
2.42 ns at ``u_inv`` ``A_DIN[25]``, now driven by a ``sg13g2_buf_1``, and
1.143 and 1.094 ns at the two BIST enables, which the repair left as they
were. ``repair_design`` rates a net with its own wire estimate rather than the
extracted one, so it does not see this net's miss, and the stage does not
compare its result with the routed database before it keeps it. Neither
change is in the flow. The next step is a buffer placed by the script beside
the far macros' pins (``insert_buffer`` with the slow pins as its loads), and
a comparison that keeps the routed database when the repaired one is worse.

The record miss
---------------

``excepted_endpoints`` counts the endpoints under a timing exception, and a
count must equal its record. The sequencer change moved it from 1,684 to
1,692. ``signoff run signoff/kariba_bf.toml --only exceptions --record`` on run
P's database wrote 1,692 into ``runs/signoff.csv`` and left every other row as
release 2.0's run recorded it.

Views
-----

``make views`` on run P's database and sign-off folders, at commit 10908d0:

.. code-block:: text

   ok: constraints, benches and simulation scripts of HEAD (10908d0)
   ok: kariba_bf.v: 115691 instances, every signal pin on the database's net
   ok: ir_bist_VDD.log: worst drop 9.18e-03 V, 0.76 %
   VIEWS PASSED: 22 files in /var/cache/run_p/build/views, 489 s

Not run
-------

The kit's extra DRC rules and the strict antenna deck were not run on run P's
GDS.
