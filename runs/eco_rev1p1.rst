Release 1.1: the REVISION register as an ECO
============================================

Release 1.1 adds a read-only REVISION register at SPI address 0x08 (0x0101)
to release 1.0's final database, and puts diodes on the nets that lie within
1% of the antenna limit. The RTL and bench changes are the patches
``eco/rev1p1/rtl.patch`` and ``eco/rev1p1/bench.patch``, which
``eco/rev1p1/source.sh`` applies to a copy in ``build/rev1p1``. The layout
change is ``eco/rev1p1/eco.tcl`` on release 1.0's ``6_final.odb``. This record
covers two trials on run I's final database (the release 1.0 layout of runs G
to I), each in the order of ``make rev1p1``: trial 1 with the scripts of
commit e75c093 and trial 2 with those of commit 136074a. Neither is a clean
``make signoff``, which has not been run for release 1.1.

The change
----------

In the RTL, ``reg_file`` returns the constant REVISION for address 0x08. In
the layout, each bit of the SPI shift register ``shift_out`` gets a
``sg13g2_mux2_1`` in front of its D pin. The mux passes the old D net, or, on
edge 16 of a read of 0x08, its bit of REVISION. Six gates decode that
condition from ``edge_count`` (15) and ``header`` (0x08, read), with one
``sg13g2_and4_2`` for each byte so that each select drives 8 muxes. Each
mux takes its constant from a ``sg13g2_tiehi`` or ``sg13g2_tielo`` beside it,
and the other tie cell of the pair stands beside it unconnected.

A later minor number is a metal-only change: for each bit that changes, the
mux's A1 input is moved from one tie cell of its pair (``revision_high_B``,
``revision_low_B``) to the other, which takes the wires and vias of net
``revision_value_B`` and nothing else.

The bench patch reads REVISION in the first SPI frame after ``rst_n``, reads
it again among the reset values, writes 0xFEFE to it and reads 0x0101 back,
and checks the neighbours SYMBOL (0x07) and the unmapped 0x09 and 0x48. On the
unpatched RTL (``bash tb/run.sh spi`` with only the bench patch applied) it
fails as it should:

.. code-block:: text

   BENCH FAIL 8.218 us [spi]: REVISION in the first frame after reset: register 0x08 read 0x0000, expected 0x0101 under mask 0xffff
   BENCH FAIL: 4 errors

With both patches the eleven runs pass in 38.0 s. Release 1.0's own bench
fails its ``spi`` run on the patched RTL, since it expects 0 at 0x08.

What the script did
-------------------

Trial 2, the current script:

.. code-block:: text

   [INFO FLW-0963] Registers found: 16 of shift_out, 6 of edge_count, 8 of header.
   [INFO FLW-0967] 1 nets within 0.5% of the antenna limit, 2 gate pins.
   [INFO FLW-0978] 4151 nets near the ECO's loads keep their wires; their 51904 Metal2 shapes take sites.
   [INFO FLW-0970] 56 cells added, 200 fillers displaced, 63 fillers added.
   [INFO FLW-0971] Round 1: 69 nets routed again, guides cleared on 7 nets.
   [INFO FLW-0977] Round 1: the rule of 61 fixed nets was lifted while routing.
   [INFO FLW-0973] Round 1: 0 router markers on the nets routed so far, 0 on other nets.
   [INFO FLW-0975] 69 nets routed again: 69 touched by the change and 0 beside them; 61 nets with a lifted rule written back.

The 56 cells are 6 decode gates, 16 muxes, 32 tie cells and 2 diodes. The 69
nets are the 16 old D nets, 16 mux outputs, 16 tie nets, the 14 register
outputs that the decode reads, 6 decode nets and the antenna net. The router
needed four passes (54, 6, 3 and 0 markers) and 10 minutes on 8 threads, the
whole stage 22 minutes with the design loaded. Every new cell sits in sites
that only fillers held, with one free site on each side, and no existing cell
moved. The new cells of trial 1 are red in the picture of the SPI area below,
over the cells' Metal1 (``eco/rev1p1/area_picture.py``); trial 2 placed the
54 register cells on the same sites, and its diodes lie beside their gates
elsewhere on the die.

.. image:: eco_rev1p1_area.png

Three attempts came before trial 1. With the cells on the nearest filler
sites, the router left 30 to 45 shorts on the ECO's nets. A mux placed under
another net's fixed vertical Metal2 wire (``_02046_`` over the mux of
``shift_out[10]``) could only reach its pin through that wire, and four
rounds that routed both nets again kept the same shorts. The script now
counts the Metal2 of every net near the ECO's loads that keeps its wires as
taken, and a free site on each side of each new cell. A further attempt with
guides drawn round each net's pins in place of the incremental global
route's left 36 markers on the ECO's nets and was stopped.

Router markers among fixed wires
--------------------------------

Release 1.0's routed ECO left 126 router markers among wires it did not
route (86 Metal1 and 40 Metal2 spacing). They are not in the layout. Each
names one of the 61 clock nets to which the tree builder gave a non-default
rule (double spacing, 0.36 um on Metal1 and 0.42 um on Metal2). The router
tapers those nets near their pins to the LEF spacing and writes the tapered
paths without the rule, but a router started on the saved database reads
every shape of such a net as full-rule. The markers sit exactly there:

- On run I's routed database, with no change but one distant two-pin net
  routed again, the router gave the same 126 markers (type, nets, box and
  layer). With the 61 rules removed in memory and no wire changed, it gave 0.
- Every measured gap lies between the LEF minimum and the rule spacing
  (Metal1 0.180 to 0.300 um, Metal2 0.220 to 0.365 um). On Metal1 the other
  side is the driving ``sg13g2_buf_16``'s own supply finger (84) or the VSS
  pin of ``sg13g2_slgcp_1`` (2), never the rail.
- The kit's deck on windows of run I's GDS around all 126 markers (Metal1,
  Metal2 to Metal5 and Via1 rules; the whole deck on 10 of them) flagged
  nothing inside the windows. With one pad moved just under the kit's minimum
  in two windows, the deck flagged M1.b at 0.17 um and M2.b at 0.20 um at
  those spots.

The release 1.1 script lifts the rule of every net that keeps its wires while
the router works and sets it again afterwards, so the fixed clock wires are
held to the LEF spacing, as the deck holds them. Its routing then ended with
no marker at all. The new wires are therefore kept at the LEF spacing, not
the rule's, from the fixed clock wires.

Antennas
--------

OpenROAD leaves the pins' Metal1 out of the cumulative ratio, which took
``u_core.u_pipeline/net38504`` from 199.44 in OpenROAD to 200.16 in the kit's
deck with diodes counted only where they protect. The script lowers the
cumulative limit in memory and runs ``check_antennas``.

- Trial 1 lowered it by 1%, which flagged ``net38504`` (both loads),
  ``net46203``, ``_122451_`` and ``e[216]``, five gate pins, each given an
  ``sg13g2_antennanp`` beside the gate. Routed again, ``_122451_`` went from
  662 um of wire to 1,435 um (0.168 pF to 0.335 pF) and ``e[216]`` from 329
  to 574 um, while ``net38504`` stayed at 805 um against 797.
- Trial 2 lowers it by 0.5%, which covers the 0.36% that the pins' Metal1
  added to ``net38504`` and flags that net alone: two diodes beside
  ``place38503`` and ``place38504``.

``check_antennas`` finds no violation after routing in either trial. The
kit's deck with diodes counted only where they protect
(``scripts/antenna_strict.sh``) was started on trial 1's GDS at 16:25 beside
the sign-off runs and had not ended when the work was landed. Trial 1 has the
same two diodes at ``net38504``'s gates as trial 2, so its result will stand
for that net.

Timing
------

``eco/rev1p1/timing.tcl`` extracts each database and reads the slow and fast
copies of the extraction, as release 1.0's routed ECO does, and stops the
stage if the ECO makes the worst slack negative and worse, misses on its own
paths, or adds pins over their capacitance or slew limit.

.. code-block:: text

   [INFO FLW-0981] release (slack in ns): setup 0.385, hold 0.084, capacitance_pins 15.000, slew_pins 64.000, revision_setup 3.273, revision_hold 0.235.
   trial 1: [INFO FLW-0981] eco (slack in ns): setup 0.055, hold 0.084, capacitance_pins 16.000, slew_pins 71.000, revision_setup 2.967, revision_hold 0.306.
   trial 1: [ERROR FLW-0982] The ECO breaks timing: capacitance_pins 15.000 to 16, slew_pins 64.000 to 71.
   trial 2: [INFO FLW-0981] eco (slack in ns): setup 0.384, hold 0.084, capacitance_pins 15.000, slew_pins 64.000, revision_setup 2.944, revision_hold 0.305.

The release figures equal run G's sign-off setup and hold. The pin counts are
the flow's, with its own Liberty copies and the pads' board load, and only
their change is judged. Trial 1's worst setup path is not one of its own: it
runs from lane 1's operand select register ``select_a_1[13]`` through
``_211869_``, the ``sg13g2_inv_1`` that drives ``_122451_``, into
``product_rows_q[144]``, and went from +0.982 ns to +0.055 ns. The check's
slack rule passed it, and the capacitance and slew rule, added after trial 1,
stops it, which is the failure shown above (trial 1's database run through
the current check). Trial 2 leaves the worst setup at +0.384 ns against
+0.385 ns, hold at +0.084 ns and the pin counts as they were.

Sign-off
--------

Trial 1, a whole ``signoff run signoff/kariba_bf_rev1p1.toml -j 12 --record``
on its database (frozen table with a filler ``except``, no goals yet), had
given these lines when the work was landed:

.. code-block:: text

   PASS  lock design bench size structure placement antenna crossings equiv grid coverage parasitics
   PASS  slack corners macros gatesim clocks exceptions constrained sdc power mutants routing ir
   FAIL  electrical   22 of 28 items passed, 648 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_pipeline/_211869_/Y 335.3 fF (at most 300)
   FAIL  frozen       6 of 7 items passed, 863 s
           fail listed: 1 frozen.except names that match no change: FILLER_*

``rtl``, ``drc``, ``lvs``, ``goals`` and ``record`` had not ended. The
electrical miss is trial 1's antenna net, above. The frozen miss is the
configuration's: sign-off does not count filler cells, so the ``except`` was
removed. A run of ``frozen`` alone on the same database gave ``cells_added=38
cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=133``, from which
the goals in the configuration are set (its comments give the derivation).
The power of the patched bench's workload was judged, and the drop. The
project's netlist checks passed on trial 1's final netlist: floorplan (62 s),
scan flush of the four chains (190 s), four-state reset on the final (60 s)
and synthesised (69 s) netlists, and BIST on the final netlist by pad and by
SPI (558 s). The BIST-window power run was not made.

Trial 2, ``signoff run signoff/kariba_bf_rev1p1.toml -D results=... --only
bench,size,placement,frozen,goals,routing,antenna,parasitics,corners,slack,electrical,clocks``
on its database, with the configuration of commit 136074a:

.. code-block:: text

   PASS  size         2 of 2 items passed, 90 s
   PASS  bench        16 of 16 items passed, 104 s
   PASS  placement    3 of 3 items passed, 164 s
   PASS  antenna      1 of 1 items passed, 297 s
   PASS  frozen       6 of 6 items passed, 570 s
   PASS  parasitics   3 of 3 items passed, 1014 s
   PASS  electrical   28 of 28 items passed, 1016 s
   PASS  slack        57 of 57 items passed, 1028 s
   PASS  corners      15 of 15 items passed, 1042 s
   PASS  clocks       27 of 27 items passed, 1314 s

   PASS  routing      (ended after the lines above)
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... setup_slack_ns=0.38438 hold_slack_ns=0.084474
   SIGNOFF PARTIAL kariba_bf_rev1p1 (not signed off): 12 passed

Sign-off's setup and hold on trial 2 are +0.384 ns and +0.084 ns against
release 1.0's +0.385 ns and +0.084 ns.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run I)
     - trial 1
     - trial 2
   * - read of 0x08
     - 0x0000
     - 0x0101 (gatesim)
     - 0x0101 (bench)
   * - cells added, moved, removed (sign-off)
     -
     - 38, 0, 0
     - frozen and goals pass
   * - diodes added
     -
     - 5 on 4 nets
     - 2 on ``net38504``
   * - nets routed again (script)
     -
     - 72
     - 69
   * - router markers after routing
     - 126 among fixed wires (release 1.0's ECO)
     - 0
     - 0
   * - setup, hold in the flow's check (ns)
     - +0.385, +0.084
     - +0.055, +0.084
     - +0.384, +0.084
   * - pins over capacitance (sign-off)
     - 0
     - 1 (``_211869_/Y``, 335.3 fF)
     - 0
   * - strict antenna deck
     - 4 gates at 200.16
     - not ended
     - not run

Not run or open
---------------

- ``make signoff`` on a clean checkout, which builds both releases and signs
  off each, was not run. Release 1.1 has no committed record, so its
  ``record`` check has no rows to compare.
- Trial 2 had no whole sign-off run: DRC, LVS, ``rtl``, ``gatesim``,
  ``mutants``, power and drop were run on trial 1 only, whose logic is the
  same and whose layout differs in the three dropped diodes and their nets.
  The project's netlist checks ran on trial 1's final netlist only.
- The kit's extra DRC rules were not run on either trial's GDS.
- The lift of the clock rules makes the router write all 61 rule nets back
  with the same shapes (compared shape by shape on three of them) but
  without the rule on their paths, so sign-off counts them as rerouted. An
  attempt to lift only the rules near the routed nets left 106 markers on
  other nets and 36 on the ECO's.
- Release 1.1's views (``make views-rev1p1``) were not written.
