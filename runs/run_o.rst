Run O: release 2.0, the first layout of the corrected RTL
=========================================================

Run O lays out the RTL of release 2.0: the receive and combining control
corrected (the sequencer's held carrier 0 words and larger-group vote, the
ports' lost markers, the covariance unit's averaging step and partial sums,
the lanes' masked x, the decoder port's end marker and the I/O reset brought
into the core clock), with REVISION 0x0200 in plain RTL. It ran on a clean
clone with ``build/`` a link to an empty folder under ``/var/cache``, on a
machine of 15 cores and 47 GiB with no swap. Synthesis ran at commit fbef077;
the floorplan stopped there (below), and ``make final`` went on from the
floorplan at commit 6285538, whose only change is the spine limit. The
sign-off then ran as ``make signoff`` in the same folder at commit f0427ae,
whose changes against 6285538 are the bench, its cases, documents and CI
scripts, so its ``make final`` repeated only the fill, final report, seal ring
and GDS steps.

Flow
----

=====================================  ============  ================================
step                                   time          result
=====================================  ============  ================================
synthesis (commit fbef077)             3 min 16 s    87,005 cells, buffers aside
floorplan (commit fbef077)             4 s           stopped, FLW-0903 (below)
global placement                       8 min 18 s
placement repair and legalisation      6 min 18 s    setup +0.16 ns placed
clock tree and its repair              3 min 30 s    setup -0.04 ns, hold +0.09 ns
global routing and its repair          20 min 54 s   no overflow; setup -0.32 ns at
                                                     the global-route estimate
detailed routing, 14 threads           36 min 6 s    0 markers after three antenna
                                                     rounds
routed ECO (8 threads)                 about 15 min  hold miss kept (below)
final report, seal ring, GDS, fill     about 14 min  built
=====================================  ============  ================================

The datapath stopped the floorplan:

.. code-block:: text

   Floorplan: spine 650.86 um wide, columns 1399.30 um high, cells 1148356 um2 of 1142171 um2 at 75%, datapath u_core.u_pipeline u_core.u_sequencer
   [ERROR FLW-0903] Spine cells 1148356 um2 exceed 1142171 um2, 75% of the spine.

A configuration trial of the same day on release 1.0's RTL gave 1,121,590
um2, so the corrected control adds 26,766 um2 (2.4%) to the two spine units,
and 30,085 um2 to all cells. The outline is locked, so the specification's
spine limit became 76% (1,157,400 um2), with the derivation in the
specification's section Macro columns and spine. Global routing then had no
overflow: Metal2 41.1%, Metal3 38.3%, Metal4 19.8%, Metal5 13.6% of their
resources.

The antenna repair after detailed routing took all three of its rounds:

.. code-block:: text

   [INFO FLW-0941] Antenna round 1: 74 nets over the ratio.
   [INFO FLW-0941] Antenna round 2: 4 nets over the ratio.
   [INFO FLW-0941] Antenna round 3: 0 nets over the ratio.

Run N had stopped at the second round with one net left, so the third round
is what cleared this routing. Detailed routing wrote 8.48 m of wire and
808,949 vias; track assignment gave 88,834 vertical and 57,935 horizontal
wires.

The flow's SRAM input slew target is 0.6 of the kit's limit since this run.
The configuration trial, routed with 0.7, failed ``electrical`` on the same
pin as run L (``u_cov`` ``A_DIN[53]``, 0.6218 ns against 0.5952 ns); run O
has no pin over its slew or capacitance limit at any corner.

Hold miss under the monitor keep-out
------------------------------------

The routed ECO found the hold miss and repaired it, but its routing pass left
shorts on the nets it had changed, so the stage kept the routed database:

.. code-block:: text

   [INFO FLW-0950] routed: setup 0.074 ns, TNS 0.000 ns, hold -0.018 ns
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [WARNING FLW-0958] ECO routing left 11 markers on the nets it routed (130 more among fixed wires).
   [INFO FLW-0951] 5_route.odb is the routed database before the ECO.

Sign-off then failed ``slack`` on the same three endpoints:

.. code-block:: text

   FAIL  slack        54 of 57 items passed, 560 s
           fail hold/func/fast_1p32V_m40C: -0.01812 ns (at least 0), u_core.u_tx_port.hold[4]$_DFFE_PN0P_/Q to u_core.u_tx_port.hold[5]$_DFFE_PN0P_/SCD; 3 of 20285 endpoints miss, by 0.04016 ns in all

The three paths are scan links between flops of ``tx_port`` in the east
strip, just below the process monitor keep-out. The capture flop's leaf of
the ``clk_io`` tree is reached through two long wires and arrives 0.36 ns
after the launch flop's (1.89 ns against 1.53 ns at the fast corner), and
the link is a bare flop-to-flop connection of 0.15 ns. All eleven markers
were Metal2 shorts between the new buffers' nets and nets that the stage held
as fixed wires in that crowded corner.

The fix is in the ECO stage (``flow/scripts/eco.tcl``, section NEIGHBOUR
NETS): the signal nets of the cells within ``ECO_NEIGHBOUR_UM`` (10 um) of a
changed cell, and the nets whose guides pass through that area, lose their
wires and keep the route stage's guides, so the router can move them. Both
trials ran on a copy of run O's routed database (``make eco`` then ``make
final``):

========================================  =========  ===========  ==========================
ECO trial                                 rerouted   own markers  result
========================================  =========  ===========  ==========================
run O, neighbours held                    13 nets    11           routed database kept
neighbour cells' nets (4 threads)         117 nets   4            routed database kept
neighbour cells' nets and passing nets    245 nets   0            repaired, hold +0.043 ns
(6 threads)
========================================  =========  ===========  ==========================

In the second trial the four markers left were two Metal2 shorts each with
``u_core.u_pipeline/net34775`` and ``u_core.u_pipeline/net35401``, nets that
only pass through the area, which the third trial adds.

Sign-off of the repaired database
---------------------------------

The third trial's database (``make eco`` and ``make final`` at commit 4c117ff,
in a copy of run O's build folder) was signed off with the steps that
``scripts/signoff_steps.sh`` runs after ``make final``, started by hand: the
sign-off run at 12 threads with the project's netlist checks beside it, then
the BIST window. Run O's own ``make signoff`` had ended:

.. code-block:: text

   SIGNOFF FAIL kariba_bf (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

The repaired database gave:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        17 of 17 items passed, 50 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  antenna      1 of 1 items passed, 109 s
   PASS  placement    3 of 3 items passed, 171 s
   PASS  crossings    16 of 16 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 196 s
   PASS  grid         11 of 11 items passed, 322 s
   PASS  parasitics   3 of 3 items passed, 382 s
   PASS  electrical   28 of 28 items passed, 383 s
   PASS  slack        57 of 57 items passed, 388 s
   PASS  corners      15 of 15 items passed, 394 s
   PASS  macros       11 of 11 items passed, 604 s
   PASS  clocks       27 of 27 items passed, 617 s
   PASS  constrained  26 of 26 items passed, 617 s
   PASS  exceptions   3 of 3 items passed, 618 s
   PASS  sdc          31 of 31 items passed, 618 s
   PASS  gatesim      24 of 24 items passed, 788 s
   PASS  power        5 of 5 items passed, 976 s
   PASS  routing      6 of 6 items passed, 1039 s
   PASS  mutants      2 of 2 items passed, 1124 s
   PASS  ir           2 of 2 items passed, 1274 s
   PASS  rtl          6 of 6 items passed, 1302 s
   PASS  drc          3 of 3 items passed, 2764 s
   PASS  lvs          25 of 25 items passed, 3293 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compare
   SIGNOFF PASS kariba_bf: 29 passed; not applicable: frozen, rebuilt, levels,

================================  ==================  ==================
figure                            run O               after the ECO
================================  ==================  ==================
setup, slow corner                +0.074 ns           +0.075 ns
hold, fast corner                 -0.018 ns (3 ends)  +0.043 ns
power, virus window               151.2 mW            151.2 mW
IR drop VDD / VSS                 8.36 / 6.73 mV      8.36 / 6.73 mV
placed cells                      115,759             115,762
vias                              808,949             809,191
bench simulation in sign-off      39.4 s              28.0 s
================================  ==================  ==================

Its 18 figures are the first rows of ``kariba_bf`` in ``runs/signoff.csv``,
written by this run. The project's checks passed: unit bench, four-state
checks of the synthesised and final netlists, floorplan check, scan flush and
BIST on the final netlist (309 s). The BIST window (44.9 us from the pin's
rise to done) gave 188.8 mW, 9.12 mV on VDD and 7.41 mV on VSS, 11.4 mV at
1.25 times. The sign-off took 3,327 s and the machine's memory peaked at
36.1 GiB (python3 19.0 GiB, KLayout 11.6 GiB), with no swap.

The configuration trial (release 1.0's flow and RTL, built the same day in
another folder) showed the settings of release 2.0 before run O's database
existed: power over the virus window 149.8 mW with 8.21 mV on VDD, the BIST
window 188.1 mW with 9.24 mV, and the crossings check passing with
``bist_mode`` held to its synchroniser.

Not run: a whole ``make signoff`` of commit 4c117ff from a clean checkout,
the kit's extra DRC rules, the strict antenna deck and ``make views`` on this
GDS.
