Run Q: release 2.1, one make signoff from a clean checkout with the SRAM slew ECO
==================================================================================

Run Q lays out and signs off release 2.1 (REVISION 0x0201), the RTL of run P
(``runs/run_p.rst``). The one change against run P is in the routed ECO: an
SRAM input whose slow slew on the extracted routes is over 0.9 of the kit's
limit gets a buffer beside it (commit 1e76b13). The run is one ``make
signoff`` on a clean clone of commit 1e76b13, with ``build/`` a link to an
empty folder under ``/var/cache``, on a machine of 15 cores and 47 GiB with no
swap, from 18:04.

The cause of run P's miss
-------------------------

Run P failed ``electrical`` on one net: a ``sg13g2_buf_8`` at (2249.3,
1029.9) um drives ``A_BIST_EN`` of ``u_est4``, ``u_est5`` and ``u_inv``, whose
pins sit on the west edge of the east column at y = 1,069.9, 1,323.1 and
1,576.4 um, and three antenna diodes beside them, with 0.41 pF of wire. The
two far pins read 1.046 and 1.033 ns against the kit's 1 ns.

The flow's Liberty copies of the SRAM views (``scripts/flow_sram_lib.py``)
scale each input's ``max_transition`` by 0.6 so that repair aims well inside
the kit's limit. The script scaled only the limits under 1 ns, on the
assumption that 1 ns marked output pins. The kit gives two inputs of each port
1 ns: ``A_BIST_EN`` and ``A_DLY`` (and the ``B_`` pins of the two-port
macro). In the flow these inputs were held to the kit's own limit, not 0.6 of
it. ``flow/scripts/macro_slew.tcl`` with the global-route estimate on run P's
``5_1_grt.odb`` reads 0.896 and 0.828 ns at the two far pins and 0.725 ns at
both enables of ``u_rxb1``: over 0.6 ns, under 1 ns. Run P's record says that
the flow held every SRAM input to 0.6 of the kit's limit; for these inputs it
did not.

Scaling them too changes the repair from placement on, and so the whole
layout. Release 2.1 keeps run P's layout up to the routed database, and the
routed ECO mends the net. The copies are byte-identical to run P's (``cmp`` on
the four files), and the script now also writes the kit's own limit of each
input pin or bus (``sram_input_limits.tsv`` beside the copies), which the ECO
reads. The script stops on a limit that no pin or bus direction precedes. A
hand-made Liberty file with the limit before the direction made it stop
(``max_transition without a direction or cell``).

The routed ECO
--------------

``flow/scripts/eco.tcl`` now times every SRAM input pin at the slow corner
with the per-corner extraction that it reads, and lists a pin over
``ECO_MACRO_SLEW`` (0.9) of its kit limit. For each such net it places an
``ECO_MACRO_BUFFER`` (``sg13g2_buf_4``) at the missing pin nearest the driver.
The buffer takes that pin and every load at least as far from the driver,
less ``ECO_MACRO_REACH_UM`` (50 um); the driver keeps the nearer loads. Then
come setup and hold repair, legalisation and incremental routing, as before.
``insert_buffer`` stopped the stage on run P's database (signal 11 in
``dbBlock::makeNewInstName``), so the stage makes the buffer and its net in
the database. A result that is worse than the routed database in setup, in
hold or in the number of SRAM slew nets is not kept.

A trial on a copy of run P's routed database, with the flow's Liberty copies
of the first version of the change (the 1 ns inputs scaled too, which changes
no timing table), gave the same lines as run Q below.

Flow
----

=====================================  ============  ================================
step                                   time          result
=====================================  ============  ================================
synthesis                              2 min 22 s
floorplan                              15 s
global placement                       4 min 59 s
placement repair and legalisation      5 min 3 s     setup +0.15 ns placed; one cell
                                                     moved out of a channel
clock tree and its repair              2 min 32 s    setup -0.10 ns, hold +0.09 ns
global routing and its repair          16 min 18 s   no overflow; setup -0.09 ns at
                                                     the global-route estimate
detailed routing, 14 threads           43 min 42 s   three antenna rounds, the last
                                                     with 0 nets over the ratio
routed ECO, extraction and timing      12 min 0 s    one buffer, 191 nets routed
final report, seal ring, GDS, fill     about 6 min   built at 19:38
=====================================  ============  ================================

Up to the routed database, run Q gave run P's figures: the same cell moved out
of the channel, the same slack at each stage, the same three antenna rounds,
and the same routed slack and SRAM slews. The routed ECO read:

.. code-block:: text

   [INFO FLW-0950] routed: setup 0.128 ns, TNS 0.000 ns, hold 0.088 ns
   [INFO FLW-0978] routed: u_core.u_pipeline/u_estimate_store.u_est5.u_macro/A_BIST_EN at 1.033 ns against the kit's 1 ns.
   [INFO FLW-0978] routed: u_core.u_pipeline/u_inverse_unit.u_inv.u_macro/A_BIST_EN at 1.046 ns against the kit's 1 ns.
   [INFO FLW-0980] routed: 3472 SRAM input pins, worst at 1.046 of its limit, 1 nets over 0.9 of it.
   [INFO FLW-0982] Net u_core.u_pipeline/net49018: eco_slew_buf_0 (sg13g2_buf_4) at 2253.0, 1323.1 um drives 4 of its loads on eco_slew_net_0.
   [INFO FLW-0952] 11 nets touched by the repair, 10 wires removed: ...
   [INFO FLW-0956] 180 neighbour nets within 10 um of the changed cells, by their cells or their guides, lose their wires and keep their guides.
   [INFO FLW-0948] ECO routing: no marker on the 191 nets it routed; 109 markers among wires it did not route.
   [INFO FLW-0950] after the ECO: setup 0.128 ns, TNS 0.000 ns, hold 0.088 ns
   [INFO FLW-0980] after the ECO: 3472 SRAM input pins, worst at 0.780 of its limit, 0 nets over 0.9 of it.

The buffer takes ``u_est5`` and ``u_inv`` and their two diodes; ``u_est4``
and its diode stay on the ``sg13g2_buf_8``. The legaliser moved the buffer off
the macro's edge and neighbouring cells to make room for it, whose nets are
the other nine touched nets. The 109 markers among wires the ECO did not route are the
router's reading of fixed wires that it routed clean in the route stage, as in
every ECO since run E (``runs/eco.rst``); sign-off's DRC on the GDS is the
check.

Sign-off
--------

``make signoff`` ran its sign-off at 12 threads with the project's checks
beside it, then the BIST window. The whole run took 141 minutes from an empty
build folder, with nothing else running.

.. code-block:: text

   PASS  unit_pipeline  18 s
   PASS  xprop_synth  30 s
   PASS  floorplan  31 s
   PASS  scan_flush  111 s
   PASS  xprop_final  24 s
   PASS  bist_final  267 s
   FAIL  signoff_kariba_bf  2655 s
   SIGNOFF FAIL kariba_bf (not signed off): 28 passed; failed: antenna, electrical; not applicable: frozen, rebuilt, levels, faults
   PASS  signoff_kariba_bf_bist
   peak used_gib: 32.89 GiB at 116 min (python3 18.3; klayout.bin 12.6; magicdnull 1.8)
   8 passed, 1 failed

``electrical``: every slew, capacitance and fanout item passed in every mode
and corner. The check failed on one item alone, ``pending/*``: "nothing fails
under the pending row kariba_bf:electrical: remove the row". The row was run
P's slew miss, which the ECO mended.

``antenna``: "1 nets break an antenna rule: u_core.u_pipeline/net53414 on
Metal3 at u_core.u_pipeline/u_estimate_store.u_est4.u_gate_bist.u_cell/GATE
(ratio 739.43, at most 200.00)". The net is one of the nine that the
legaliser's moves near the new buffer gave to the ECO's router, and the
stage did not repair antennas after its routing. The stage's own check after
routing had counted it (``Found 1 net violations``). Commit 50d4e49 made the
stage repair antennas in rounds after its routing, as the route stage does.
A trial on a copy of run Q's routed database put in three diodes
and then one, and its third round found 0 nets over the ratio. There was no
marker on the nets that the stage routed, and setup, hold and the SRAM slews
were as above. The router's report then lists the same 109 distinct markers
among fixed wires once per routing pass (327 lines).

Every other check passed: DRC 0 markers, LVS, routing with 0 router
violations, IR 8.31 mV (0.69%), power 151.1 mW, setup +0.128 ns, hold +0.088
ns, clock slew 100.7 ps, coverage 99.4 / 99.0%, mutants 86.7% / 95%, and the
record 20 of 20 (wire 8.50 m, 815,775 vias). The bench's runs took 31.0 s.
The BIST window: 189.25 mW, power and drop pass.

Run R, ``make signoff`` on a clean clone of commit 50d4e49, found that those
rounds left 22 nets open, and commit 9fc8104 took them out again
(``runs/run_r.rst``); the flow at that commit gives run Q's layout.
