Routed ECO on run C
===================

Trials of the routed ECO stage (``flow/scripts/eco.tcl``) on run C's routed
database (``5_route.odb`` before its ECO, ``runs/run_c.rst``), each in a build
folder of its own on 4 threads, beside run C's sign-off.

The stage's view of the slack
-----------------------------

Run C's ECO read ``[INFO FLW-0950] routed: setup 1.713 ns, TNS 0.000 ns, hold
-0.679 ns`` where sign-off read setup -2.0336 ns (func, slow). The worst
sign-off path, ``u_inverse_unit.working[88]`` to lane 0's
``product_rows_q[8]``, timed in OpenROAD on run C's final database:

========================================================  ==========
session                                                   slack (ns)
========================================================  ==========
slow Liberty only, flow SDC, the flow's ``6_final.spef``  -1.30
slow Liberty only, flow SDC, sign-off's slow SPEF         -2.03
flow's two-corner load, ``6_final.spef`` by read_spef     -1.30
flow's two-corner load, ``extract_parasitics`` in place   +5.03
same, written with ``write_spef``, read per corner        -1.30
========================================================  ==========

With two corners loaded, ``extract_parasitics`` annotated one of them only;
in the slow corner the path's ``sg13g2_nand3_1`` drove 0.01 pF instead of
0.17 pF. Sign-off extracts with the same rules and scales capacitance by 1.12
at the slow corner and 0.88 at the fast one (its ``*C_UNIT`` line). The stage
now writes its extraction, makes a slow and a fast copy with those units, and
reads each for its corner: ``[INFO FLW-0950] routed: setup -2.034 ns, TNS
-640.035 ns, hold -0.354 ns``, equal to sign-off's setup, TNS and fast-corner
hold.

Router's read-back (DRT-1010)
-----------------------------

Run C's ECO routing stopped on ``[ERROR DRT-1010] Unsupported non-orthogonal
wire begin=(411.36, 815.22) end=(413.04, 816.61), layer Metal2 on net
net928`` and 101 more lines on 94 nets. Decoding ``net928``'s wire shows only
orthogonal segments: (411.36, 815.22) to (413.04, 815.22), then a path from
(413.04, 815.22) to (413.04, 816.61) whose last point carries an extension.
The router paired the first segment's start with the second's end. All 94
named nets have such an extended point; 3,505 nets of the design have one. A
rule for a turn onto an extended point flagged 815 nets and missed 70 of the
94; a rule for an extended segment meeting a perpendicular one flagged 2,842
and missed 3. The stage therefore removes every wire with an extended point
before routing: with 3,451 such wires removed beside the repaired nets, the
router read the database without DRT-1010.

Repair trials
-------------

1. ``repair_timing -setup -repair_tns 100``: -2.034 ns to -1.313 ns in 300
   passes (TNS -640.0 to -203.8 ns; 202 cells resized, 4 buffers), then
   ``Signal 11`` in ``Resizer::stitchTrees`` under ``UnbufferMove``.
2. With ``-skip_buffer_removal``: the same passes, then ``[ERROR RSZ-0074]
   Failed to build tree from global routes`` for a net that the repair had
   buffered (pass 302). The stage now keeps what the repair did by then.
3. As 2, going on: hold repair on 193 endpoints ended at +0.020 ns; 1,577 nets
   touched (781 wires removed) and 3,451 extended wires removed. The router's
   track assignment then took every net (288,596 vertical and 445,796
   horizontal wires), and its first pass counted 1,021,241 violations at 90%;
   it was stopped after 20 minutes.
4. The stage as committed (``ECO_REPAIR`` off): ``routed: setup -2.034 ns,
   TNS -640.035 ns, hold -0.354 ns``, then ``ECO_REPAIR is off; the routed
   database is kept with the slack above`` (5 minutes).

So the stage now reports the routed slack as sign-off reads it, and repairs
only with ``ECO_REPAIR = 1``; a routing pass that leaves violations in its
report keeps the routed database as well. Not yet known: why the router takes
up every net after an incremental global route on this database. The setup
loss from the tree (+0.01 ns) to sign-off (-2.03 ns) is not repaired by any
stage yet.

Repair at global route
----------------------

One trial of the stock repair at global route (``SKIP_INCREMENTAL_REPAIR=0``
on the make line) from run C's clock tree database, 4 threads: the global
route as in run C, then ``repair_design`` resized 95 cells and inserted 451
buffers on 346 nets, and the detailed placement after it stopped with
``[ERROR DPL-0036] Detailed placement failed`` on 26 of those buffers
(``wire40582``, ``fanout40567`` and others), 19 minutes in. The setup repair
never ran. Not yet read: where the 26 buffers were put; the pin strips are
exclusive regions, and new buffers join no group.

Guides and a separate extraction (run E's routed database)
-----------------------------------------------------------

Two causes were found after run E, and the stage was changed for both:

- Every net of the routed database carries the global route's guides and
  its wires (run E's ``5_route_pre_eco.odb``: 107,824 nets, each with both).
  The router takes up every net that has guides, which is why the run C
  trial's track assignment and first pass took the whole design. The stage
  now clears the guides of every net that keeps its wires, after the
  incremental global route, so that only the nets that lost their wires are
  routed (``[INFO FLW-0959]``).
- ``extract_parasitics`` changes the routed wires in memory (the dropped
  patches above), so a database routed again in the same session would carry
  that change. Extraction now runs in a session of its own
  (``flow/scripts/eco_extract.tcl``), which writes the routed database and
  the per-corner SPEF; the repair session (``flow/scripts/eco.tcl``) reads
  both.

Trial on run E's routed database with ``ECO_REPAIR=1``, 4 threads, beside
run F's flow: ``[INFO FLW-0950] routed: setup -0.056 ns, TNS -0.056 ns, hold
0.094 ns``; the repair swapped the pins of one gate (``[INFO FLW-0952] 6 nets
touched by the repair, 6 wires removed``); ``[INFO FLW-0956] 3708 further
nets with extended points lose their wires``; ``[INFO FLW-0959] Guides kept
on 3716 unrouted nets and cleared on 104108 routed ones``. The router read
31,758 guides (against the whole design in the run C trial), took 5 min 40 s
for pin access and about 5 minutes a pass, and counted 12,316 violations
after its first pass (1,021,241 in the run C trial), then 584, 483, 110, 99,
99, 98, 98, 98, 98: it stayed at 98 (65 Metal1 spacing, 31 Metal2 spacing,
one short) and was stopped in its eleventh pass. A second trial that stopped
after two passes to write its report left 483 violations (271 spacing, 212
shorts, many between a rerouted net and one that kept its wires), and the
stage then kept the routed database as designed (``[WARNING FLW-0958] ECO
routing left 483 violations``).

So the routed ECO now routes only what it changed, but the 3,708 nets that
lose their wires to the router's read-back fault (``DRT-1010``; OpenROAD
tracker issue "Detailed Router complains about non orthogonal routes even
though there aren't any", still open) must be routed among fixed wires, and
98 violations stay. Not yet tried: giving the fixed neighbours of the
remaining markers their guides back, or rewriting the extended points instead
of removing the wires. ``ECO_REPAIR`` stays 0.

Extended points left in place (run E, run F and run G)
-------------------------------------------------------

A third trial on run E's routed database kept the wires with extended points
(the removal above was switched off for the trial): no ``DRT-1010`` came, the
router read 149 guides and ended at 100 markers. A baseline on the same
database, with one two-pin net's wires removed and nothing repaired, ended at
104 markers (65 Metal1 spacing, 34 Metal2 spacing, 2 Metal3, 3 shorts). The
markers therefore come with reading the routed wires back, whatever is
routed; the routed stage's own report (``5_route_drc.rpt``) is empty. Commit
36f85e5 dropped the removal of extended wires and sorts the router's markers
(``flow/scripts/eco.tcl``):

- a marker that names a net the stage routed keeps the routed database
  (``[WARNING FLW-0958]``);
- markers among wires the stage did not route are counted
  (``[INFO FLW-0948]``) and the ECO database is kept; sign-off's DRC decks
  judge the GDS;
- a line of the marker report that the stage cannot read stops it
  (``[ERROR FLW-0949]``). Seen once on a damaged copy of a marker report:
  the stage stopped with ``FLW-0949``.

``ECO_REPAIR`` is now 1 and the router stops after ten passes
(``ECO_ROUTE_END_ITERATION``).

Run G's ECO (``make signoff`` on a clean clone of 36f85e5, 8 threads), from
its log ``5_4_eco.log``:

.. code-block:: text

   [INFO FLW-0950] routed: setup 0.384 ns, TNS 0.000 ns, hold -0.013 ns
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-0952] 7 nets touched by the repair, 5 wires removed: ...
   [INFO FLW-0959] Guides kept on 7 unrouted nets and cleared on 108087 routed ones.
   [INFO DRT-0199]   Number of violations = 198.     (first pass)
   [INFO DRT-0199]   Number of violations = 127.     (second pass)
   [INFO DRT-0199]   Number of violations = 126.     (third pass on)
   [INFO FLW-0948] ECO routing: no marker on the 7 nets it routed; 126 markers among wires it did not route.
   [INFO FLW-0950] after the ECO: setup 0.385 ns, TNS 0.000 ns, hold 0.084 ns

The 126 markers: 86 Metal1 spacing between a signal wire and a VDD or VSS
rail, and 40 Metal2 spacing between two signal nets, none on a net the stage
routed. Their effect on the layout is read by sign-off's DRC decks (run G's
record).
