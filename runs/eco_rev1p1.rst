Release 1.1: the REVISION register as an ECO
============================================

Release 1.1 adds a read-only REVISION register at SPI address 0x08 (0x0101)
to release 1.0's final database, and puts diodes on the nets that lie within
0.5% of the antenna limit. The RTL and bench changes are the patches
``eco/rev1p1/rtl.patch`` and ``eco/rev1p1/bench.patch``, which
``eco/rev1p1/source.sh`` applies to a copy in ``build/rev1p1``. The layout
change is ``eco/rev1p1/eco.tcl`` on release 1.0's ``6_final.odb``. This record
gives release 1.1 as built and signed off by run K (``make signoff`` on a
clean clone of commit 3a8dd52, ``runs/run_k.rst``), and then the two trials
on run I's final database that came before it (commits e75c093 and 136074a).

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

Run K
-----

What the script did, on run K's release 1.0 database
(``build/kariba_bf_rev1p1/logs/.../6_0_eco.log``):

.. code-block:: text

   [INFO FLW-0963] Registers found: 16 of shift_out, 6 of edge_count, 8 of header.
   [INFO ANT-0002] Found 3 net violations.
   [INFO ANT-0001] Found 4 pin violations.
   [INFO FLW-0967] 3 nets within 0.5% of the antenna limit, 4 gate pins.
   [INFO FLW-0978] 8337 nets near the ECO's loads keep their wires; their 107495 Metal2 shapes take sites.
   [INFO FLW-0970] 58 cells added, 201 fillers displaced, 59 fillers added.
   [INFO FLW-0971] Round 1: 71 nets routed again, guides cleared on 7 nets.
   [INFO FLW-0977] Round 1: the rule of 61 fixed nets was lifted while routing.
   [INFO FLW-0973] Round 1: 0 router markers on the nets routed so far, 0 on other nets.
   [INFO FLW-0975] 71 nets routed again: 71 touched by the change and 0 beside them; 61 nets with a lifted rule written back.

The antenna lines count gates within 0.5% of the limit, with the limit
lowered in memory. The 58 cells (``6_eco_cells.txt``) are one
``sg13g2_and4_1``, two ``sg13g2_nor4_1``, one ``sg13g2_nor2b_1`` and two
``sg13g2_and4_2`` for the decode, 16 ``sg13g2_mux2_1``, 16 ``sg13g2_tiehi``,
16 ``sg13g2_tielo`` and 4 ``sg13g2_antennanp``. The diodes sit beside the
gates of three nets:

- ``u_core.u_pipeline/net38504`` (``revision_diode_2`` and ``_3``, at
  2,236.8 and 2,234.9 um, 1,542.2 um), the net that the strict deck flagged
  on run I's GDS; run K's placement and global route equal run I's, so the
  net is the same one
- ``u_core.u_pipeline/net43976`` (``revision_diode_1``, at 1,689.6 um,
  1,757.7 um)
- ``u_core.u_pipeline/u_covariance_unit.sums[240]`` (``revision_diode_0``,
  at 554.9 um, 2,600.6 um)

The 71 nets routed again (``6_eco_routed_nets.txt``) are the 16 old D nets,
16 mux outputs, 16 tie nets, the 14 register outputs that the decode reads, 6
decode nets and the 3 antenna nets. The router needed four passes (134, 10, 4
and 0 markers); the whole stage, with the timing comparison, the final report
and the GDS, took 1,531 s beside release 1.0's sign-off. The register's 54
cells sit in the SPI area below (red, over the cells' Metal1, drawn by
``eco/rev1p1/area_picture.py`` from run K's GDS); the diodes lie beside their
gates elsewhere on the die.

.. image:: eco_rev1p1_area.png

Slack in the flow's check (``eco/rev1p1/timing.tcl``, slow and fast
extraction, ns):

.. code-block:: text

   [INFO FLW-0981] release (slack in ns): setup 0.359, hold 0.086, capacitance_pins 15.000, slew_pins 66.000, revision_setup 3.217, revision_hold 0.235.
   [INFO FLW-0981] eco (slack in ns): setup 0.359, hold 0.086, capacitance_pins 15.000, slew_pins 66.000, revision_setup 2.929, revision_hold 0.307.

The revision paths are the register's own: from ``edge_count``/``header``
through the decode and the muxes into ``shift_out``. The worst setup and hold
of the die and the counts of pins over their limits are unchanged.

Sign-off of run K, ``signoff run signoff/kariba_bf_rev1p1.toml -j 12
--record`` as ``make signoff`` runs it on a configuration with no committed
rows (3,727 s, beside release 1.0's run for its first 34 minutes):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 670 s
   PASS  lvs          25 of 25 items passed, 3693 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kariba_bf_rev1p1: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check passed as well: lock, design, bench (the patched bench),
size, structure, antenna, crossings, placement, equiv (against the
resynthesised patched RTL), grid, parasitics, electrical, slack, corners,
coverage, clocks, exceptions, constrained, sdc, macros, power, gatesim,
routing, mutants, ir, rtl (against the patched RTL) and drc (main decks,
2,966 s). Its 16 record rows are committed in ``runs/signoff.csv``, and the
next ``make signoff`` compares with them.

Frozen figures against release 1.0's run K database (``frozen`` and
``goals``):

=================  =======  ==========  ===============================================
figure             run K    goal        derivation (``signoff/kariba_bf_rev1p1.toml``)
=================  =======  ==========  ===============================================
ports, pins,       0        0 changes   ``[frozen] keep``
pin order,
outline,
placement,
clock tree
cells_added        38       at most 38  6 decode gates, 16 muxes, 16 tie cells that
                                        drive them (spare ties and diodes not counted)
cells_removed      0        0
cells_moved        0        0
cells_resized      0        0
nets_rerouted      132      at most 159 here 71 nets of the change and 61 clock
                                        nets whose rule was lifted while routing
=================  =======  ==========  ===============================================

Slack of both releases in sign-off (run K, ns; release 1.0 / release 1.1):

=====  ====================  ===================  ===================
mode   corner                setup                hold
=====  ====================  ===================  ===================
func   slow 1.08 V, 125 C    +0.359 / +0.359      +0.256 / +0.255
func   typical 1.2 V, 25 C   +3.468 / +3.468      +0.188 / +0.188
func   fast 1.32 V, -40 C    +4.136 / +4.136      +0.086 / +0.086
bist   slow                  +0.359 / +0.359      +0.256 / +0.255
bist   typical               +3.468 / +3.468      +0.188 / +0.188
bist   fast                  +4.136 / +4.136      +0.086 / +0.086
shift  slow                  +13.475 / +13.478    +0.256 / +0.255
shift  typical               +15.377 / +15.379    +0.188 / +0.188
shift  fast                  +16.478 / +16.479    +0.086 / +0.086
=====  ====================  ===================  ===================

The worst setup path (0.358886 ns in release 1.0, 0.358686 ns in 1.1) is the
same lane operand path in both, and the worst hold path the same
``u_tx_port.beat`` path. The figures come from the two ``report.json`` files
(``python3 scripts/compare_reports.py --figures ... BEFORE AFTER`` prints
them side by side). Power with the patched bench's workload is 148.28 mW in
both releases, the drop 8.19 mV on VDD and 6.82 mV on VSS in both, and the
BIST window 144.71 and 144.72 mW.

The project's checks on release 1.1's final netlist passed: floorplan (45 s),
scan flush of the four chains (173 s), four-state reset (45 s) and BIST by pad
and by SPI (370 s).

Strict antenna deck
^^^^^^^^^^^^^^^^^^^

``bash scripts/antenna_strict.sh build/kariba_bf_rev1p1/results/.../6_final.gds
kariba_bf DIR`` on run K's release 1.1 GDS, started at 23:01 beside the two
sign-off runs (at the lowest priority), ended at 00:37 (1 h 36 min):

.. code-block:: text

   PASS: 0 antenna markers

On run I's GDS the same deck had flagged the two loads of ``net38504`` at
200.16 (``runs/antenna_strict.rst``). Run K's release 1.0 layout was not run
through the deck; its placement and global route equal run I's, and the ECO
found the same net within 0.5% of the limit there, so the diodes at
``place38503`` and ``place38504`` are the repair. Sign-off's own ``antenna``
check passed on both releases.

Extra DRC rules
^^^^^^^^^^^^^^^

``signoff run signoff/kariba_bf_rev1p1_extra.toml --only drc -j 6 --out
build/extra_drc_k`` on run K's release 1.1 GDS, started at 00:08 after both
sign-off runs had ended, with only the strict antenna deck (until 00:37) and
the views beside it. It was not the first job of a session, since the GDS
first had to be built. Each deck's own log:

==========  ===========  ==========  ==============================
deck        started      run time    result
==========  ===========  ==========  ==============================
extra0      00:17                    not ended at 01:33
extra1      00:17        21 min      0 errors
extra2      00:17        25 min      0 errors
extra3      01:04        19 min      0 errors
extra4      00:17                    not ended at 01:33
extra5      00:54        14 min      0 errors
==========  ===========  ==========  ==============================

In short, decks extra1, extra2, extra3, extra5 ended with 0 errors; extra0, extra4 had not ended after 1 h 16 min, at 01:33, when the work was landed, and the stop ends them. The check gave no verdict on this GDS.

Trials on run I's database
--------------------------

What the script did
^^^^^^^^^^^^^^^^^^^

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
moved. The picture above is drawn from run K's GDS; the one committed with
the trials showed trial 1's cells, whose sites were not compared with run K's.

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

Timing of the trials
--------------------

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

Sign-off of the trials
----------------------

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
     - release 1.0 (run K)
     - release 1.1 (run K)
     - trial 1 (run I's database)
     - trial 2 (run I's database)
   * - read of 0x08
     - 0x0000
     - 0x0101 (bench, gatesim)
     - 0x0101 (gatesim)
     - 0x0101 (bench)
   * - sign-off verdict
     - PASS, 30 passed
     - PASS, 30 passed
     - 26 passed, 2 failed when landed
     - 12 passed (``--only``)
   * - cells added, moved, removed, resized (sign-off)
     -
     - 38, 0, 0, 0
     - 38, 0, 0, 0
     - frozen and goals pass
   * - diodes added
     -
     - 4 on 3 nets
     - 5 on 4 nets
     - 2 on ``net38504``
   * - nets routed again (script; sign-off)
     -
     - 71; 132
     - 72; 133
     - 69; not counted
   * - router markers after the ECO's routing
     - 140 among fixed wires (release 1.0's ECO)
     - 0
     - 0
     - 0
   * - setup, hold in sign-off (ns)
     - +0.359, +0.086
     - +0.359, +0.086
     - not ended
     - +0.384, +0.084
   * - pins over capacitance (sign-off)
     - 0
     - 0
     - 1 (``_211869_/Y``, 335.3 fF)
     - 0
   * - placed instances, vias
     - 113,293, 782,873
     - 113,351, 783,213
     -
     -
   * - power (workload), drop on VDD
     - 148.28 mW, 8.19 mV
     - 148.28 mW, 8.19 mV
     -
     -
   * - strict antenna deck
     - not run (run I's GDS: 4 gates at 200.16)
     - 0 markers
     - not ended
     - not run
   * - extra DRC rules
     - not run (run I's GDS: extra 0 not ended)
     - decks extra1, extra2, extra3, extra5 ended with 0 errors
     - not run
     - not run

Not run or open
---------------

- The strict antenna deck and the extra DRC rules on run K's release 1.1
  GDS: see their sections above.
- The lift of the clock rules makes the router write all 61 rule nets back
  with the same shapes (compared shape by shape on three of them in trial 1)
  but without the rule on their paths, so sign-off counts them as rerouted
  (61 of run K's 132). An attempt to lift only the rules near the routed nets
  left 106 markers on other nets and 36 on the ECO's.
- Release 1.1's record check had no rows to compare on run K, which wrote
  them. The next ``make signoff`` is the first to compare release 1.1 with a
  record.
- The two trials were not run through every check (see their sections); they
  stand as history of the script, not as release figures.
