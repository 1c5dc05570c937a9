Run T: release 2.1, one make signoff from a clean checkout
===========================================================

Run T is one ``make signoff`` on a clean clone of commit 7ca9395, with
``build/`` a link to an empty folder under ``/var/cache``, on a machine of 15
cores and 47 GiB with no swap, from 03:35. Against run S (``runs/run_s.rst``)
a scan lockup latch counts as a clock sink out of reach, the routed ECO's
setup repair may resize cells and counts a pin swap as a change, and nets that
the ECO routes over the antenna ratio get diodes with every other cell
locked. A rehearsal of ``.ci/run`` on another clean clone of the same commit
ran beside the flow's first 23 minutes at the lowest priority.

Flow
----

Up to the clock tree run T repeated run S: the same synthesis, the same spine
cell area (1,153,967 um2, 75.8%), placed setup +0.18 ns. The clock reach step
found one more sink out of reach, the lockup latch, and put a 69th buffer
beside it. From there the layouts differ.

=====================================  ============  ================================
step                                   time          result
=====================================  ============  ================================
synthesis                              2 min 21 s
global placement                       7 min 39 s
placement repair and legalisation      5 min 7 s     setup +0.18 ns placed
clock tree and its repair              2 min 57 s    setup 0.00 ns, hold +0.09 ns;
                                                     88 sinks out of reach, 69 buffers
global routing and its repair          16 min 29 s   no overflow; setup +0.06 ns,
                                                     hold +0.10 ns at the estimate
detailed routing, 14 threads           29 min 14 s   antenna rounds of 74, 2 and 0
                                                     nets (115 and 2 diodes)
routed ECO                             about 20 min  repair not kept (below)
=====================================  ============  ================================

The routed ECO read:

.. code-block:: text

   [INFO FLW-0950] routed: setup -0.019 ns, TNS -0.023 ns, hold 0.041 ns
   [INFO FLW-0980] routed: 3472 SRAM input pins, worst at 0.646 of its limit, 0 nets over 0.9 of it.
   [INFO RSZ-0043] Swapped pins on 6 instances.
   [INFO FLW-0952] 21 nets touched by the repair, 9 wires removed: ...
   [INFO FLW-0956] 962 neighbour nets within 10 um of the changed cells, by their cells or their guides, lose their wires and keep their guides.
   [INFO FLW-0948] ECO routing: no marker on the 983 nets it routed; 100 markers among wires it did not route.
   [INFO FLW-0986] ECO antenna round 1: 4 nets over the ratio.
   [WARNING FLW-0989] ECO antenna round 1 left 2 markers on the nets it routed (200 more among fixed wires).
   [INFO FLW-0951] 5_route.odb is the routed database before the ECO.

The setup repair again chose pin swaps alone (its estimate +0.050 ns), and
this time their nets were routed again. The ECO's routing of the 983 nets was
clean, but four of them broke the antenna ratio, and the diodes' round left two
markers on those nets, so the stage kept the routed database with its setup
miss of -0.019 ns. The SRAM inputs, the BIST enables among them, were at most
0.646 of the kit's limits on the routed database, so no slew buffer was
needed.

Sign-off
--------

``make signoff`` ran its sign-off at 12 threads with the project's checks
beside it, then the BIST window.

.. code-block:: text

   PASS  unit_pipeline  17 s
   PASS  xprop_synth  35 s
   PASS  floorplan  35 s
   PASS  scan_flush  116 s
   PASS  xprop_final  41 s
   PASS  bist_final  371 s
   FAIL  signoff_kariba_bf  3246 s
   SIGNOFF FAIL kariba_bf (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   FAIL  slack        55 of 57 items passed, 512 s
           fail setup/func/slow_1p08V_125C: -0.019463 ns (at least 0), u_core.u_pipeline/u_inverse_unit.working[187]$_DFFE_PN0P_/Q to u_core.u_pipeline/u_lane_array.g_lane[0].u_lane.product_rows_q[17]$_DFF_PN0_/D; 3 of 20453 endpoints miss, by 0.02326 ns in all
           fail setup/bist/slow_1p08V_125C: -0.019463 ns (at least 0), (the same path)
   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 1684, recorded as 1692 (within 0.02)

The slack miss is the path of run S, 0.04 ns better: ``working[187]`` drives
five loads with a 0.69 ns edge, and an ``a221oi_1`` (0.92 ns), a ``nor4_2``
(0.92 ns) and an ``nand3_1`` (1.05 ns) each drive 46 to 78 fF of wire. The
record's count of excepted endpoints fell by 8 with the change of the shift
constraints in commit 13d0e98; the early run's 1,676 on the placed database
did not show it. Both misses stand in ``signoff/pending``.

Every other check passed: DRC on the main, density, front, back and wells
decks, LVS (25 items), routing with 0 opens, shorts and rule violations,
antennas, electrical (every slew, capacitance and fanout item), clocks (worst
clock slew 77.5 ps, ``scan_lockup_3_1`` now behind its own buffer), power
151.7 mW, static drop 8.18 mV on VDD and 6.85 mV on VSS, coverage 99.5% of
lines and 99.1% of branches, mutants 26 of 30 and 19 of 20 (survivors 6, 11,
19, 25 and 105), the gate-level bench, equivalence, crossings and structure.
The bench's twelve runs took 45 s in all, over the plan's 40 s. The BIST
window (271.1 to 315.9 us of the ``bist_pad`` run) passed power and drop:
189.4 mW, 9.49 mV on VDD and 7.53 mV on VSS. The whole run took 160 minutes,
and the machine's memory peaked at 34.1 GiB.

Open
----

* Setup. The ECO's repair worked on this database (six pin swaps, +0.050 ns in
  its estimate, its 983 nets routed clean), and only the antenna round on four
  of them failed. A trial of the same stage on a copy of run S's routed
  database, where the repair also resized one cell, left one Metal2 short
  between ``operand[5458]``, a fixed wire, and ``net44576`` after ten passes.
  Freeing the fixed wires in such markers and routing again, or more setup
  margin at global routing, is the next step.
* Record. The count is renewed from the run that signs release 2.1 off.

``make views`` on run T's layout passed (``VIEWS PASSED: 22 files``, 457 s).
