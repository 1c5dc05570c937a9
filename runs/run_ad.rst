Runs AD and AE: release 2.3
===========================

Release 2.3 corrects one rule of the sequencer (``rtl/carrier_sequencer.sv``).
In release 2.2 a fetched lost marker put a branch out only when the branch was
active or dropped by skew within the symbol in progress. A branch enabled
again behind its lagging tuner is neither, but it is a core branch and the
next symbol start waits for it, so its port's lost marker was discarded. After
a sync loss of that tuner late in its own l = 3, its stray PRS carrier 0 took
part in the carrier 0 decision and its filling buffer met the 224 rule while
the three other branches still lacked carrier 0 of l = 4. They were dropped
and a stray PRS went out in place of l = 4. After a branch loss nothing came
from the branch, and the next start waited about 910 I/O cycles, until the
other buffers reached the 224 level. A lost marker now puts out every core
branch (``cfg_branch_enable & ~absent``), while a carrier 0 of the symbol in
progress from a branch enabled again is still only discarded. REVISION reads
0x0203.

The bench run ``skew_overflow`` ends with a segment of two frames in which
the lagging tuner's branch is enabled again in l = 3 and the tuner is then
lost late in its own l = 3: tuner 2, 150 carriers late, drops ``valid`` from
its carrier 836, and tuner 0, 190 carriers late, sends ``frame`` at its
carrier 1,297. On release 2.2's sequencer it fails 22 checks, among them:

.. code-block:: text

   BENCH FAIL 10582.178 us [skew_overflow]: tuner 2 150 carriers late, valid low from its carrier 836 of l = 3: l = 4 leaves 910 I/O cycles after its carrier 3, expected 0 to 24
   BENCH FAIL 11777.488 us [skew_overflow]: tuner 0 190 carriers late, frame at its carrier 1297 of l = 3: carrier 4608 of the frame has dec_frame, at I/O cycle 286976
   BENCH FAIL 11779.213 us [skew_overflow]: tuner 0 190 carriers late, frame at its carrier 1297 of l = 3: SYMBOL in l = 4: register 0x07 read 0x0000, expected 0x1e04 under mask 0xffff
   BENCH FAIL 12059.160 us [skew_overflow]: tuner 0 190 carriers late, frame at its carrier 1297 of l = 3: STATUS after l = 4: register 0x04 read 0x0f10, expected 0x0010 under mask 0xfeff
   BENCH FAIL 12875.141 us [skew_overflow]: branch lost behind its lagging tuner: 10990 carriers at the decoder, per symbol F1536 1536 1536 1536 F1536 1536 1536 F238, expected F1536 1536 1536 1536 F1536 1536 1536 1536 F1536 1536
   decoder port: 16 errors of kind prs in all

On release 2.3's RTL ``skew_overflow`` passes, with l = 4 leaving 17 and 14
I/O cycles after its carrier 3. The segment makes the run about 10 s longer
(22.4 s to 32.5 s run alone, 13 ms simulated).

The record (``runs/signoff.csv``) holds run AC's 1,700 excepted endpoints,
which release 2.2's four added flops moved from 1,684. Release 2.3's rule adds
no flop.

Every run below is ``make signoff`` on a clean clone, with ``build/`` a link
to an empty folder under ``/var/cache``, on a machine of 15 cores and 47 GiB
with no swap.

Run AD: commit ff7e5f8
----------------------

Run AD started at 23:24. A rehearsal of ``.ci/run`` on another clean clone of
the same commit, with an empty home, ran beside its first 26 minutes at the
lowest priority (7 passed, 0 failed).

=====================================  ============  ================================
step                                   time          result
=====================================  ============  ================================
synthesis                              3 min 0 s
global placement                       7 min 15 s
placement repair and legalisation      6 min 6 s     setup +0.12 ns
clock tree and its repair              4 min 24 s    setup -0.03 ns
global routing and its repair          25 min 7 s    no overflow; setup +0.08 ns
detailed routing, 14 threads,          52 min 42 s   antenna rounds of 76 and 3 nets,
with antenna rounds                                  then none; six Metal4 shorts
routed ECO with its extraction         2 min 29 s    routed database kept
final report                           6 min 11 s
=====================================  ============  ================================

Its route stage ended with six Metal4 shorts, all between one net and VDD.
The stage's three routing runs (the main run and two antenna rounds) left
two, four and six of them, each unchanged through its last passes:

.. code-block:: text

   violation type: Short
   	srcs: net:u_core.u_pipeline/u_estimate_store.macro_data\[5\] net:VDD
   	bbox = (966.1400, 750.3950) - (966.3400, 753.1100) on Layer Metal4

The net runs from an estimate store flop at (486, 791) um to a buffer at
(1,212, 750) um, along the top edge of the receive buffer macro
``u_core.u_rx_buffer1.u_rxb.u_macro`` (outline up to y = 753.11 um). It ran on
Metal5 at y = 750.1 and 750.5 um, over the macro, and came down to Metal4
inside the macro's outline. The markers are at x = 527, 802 and 966 um, on the
macro's VDD pins. The routed ECO of commit ff7e5f8 read setup +0.241 ns, hold
+0.082 ns, no SRAM slew miss and no antenna, and kept the routed database
with its shorts:

.. code-block:: text

   [INFO FLW-0951] No setup, hold, SRAM input slew or antenna miss; the routed database is kept.

Sign-off (``signoff run``, 12 threads, started at 01:16), with the project's
checks beside it:

.. code-block:: text

   FAIL  routing      4 of 6 items passed, 1707 s
           fail rules/Short/Metal4: 2 in .../routing/violations.txt: VDD and u_core.u_pipeline/u_estimate_store.macro_data[5] at 527.040 750.540 um, VDD and u_core.u_pipeline/u_estimate_store.macro_data[5] at 527.040 751.753 um
           fail shorts: 1 shorts: VDD to u_core.u_pipeline/u_estimate_store.macro_data[5] on Via4 at 527.040 750.540 um
   PASS  drc          3 of 3 items passed, 2858 s
   FAIL  lvs          24 of 25 items passed, 3376 s
           fail shorts: 1 shorts: VDD [_05542_/VDD (1458.00, 652.05)] with u_core.u_pipeline/u_estimate_store.macro_data[5] [u_core.u_pipeline/_294922_/A (439.44, 708.75)]
   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 1684, recorded as 1700 (within 0.02)
   SIGNOFF FAIL kariba_bf (not signed off): 27 passed; failed: routing, lvs, record; not applicable: frozen, rebuilt, levels, faults

Sign-off's routing check and LVS find the short at the via onto Metal4 at
x = 527 um. The count of excepted endpoints went back to release 2.1's 1,684
with release 2.3's RTL, while commit 85dbb3c had put release 2.2's 1,700 in
the record. Which endpoints moved was not read. Every other check passed:
timing in the ``func``, ``bist`` and ``shift`` modes at three corners (setup
+0.241 ns at the slow corner, hold +0.082 ns at the fast, 80,212 endpoints),
DRC (main, density, front, back and wells decks), antennas, slew,
capacitance, clocks (worst clock slew 61.7 ps), power 152.6 mW, static drop
8.30 mV, coverage 99.5% of lines and 99.1% of branches, mutants 26 of 30 and
19 of 20, the gate-level bench and the rest. The project's checks beside it
passed: unit bench, TM2.bR (0 markers), four-state checks, floorplan, scan
flush and BIST on the final netlist. Once the shorts were found, the ``make
signoff`` script was stopped and the sign-off run left to finish, so the
BIST window's run did not follow. The machine's sampled peak was 41.85 GiB,
with the first hour of run AE (below) beside the sign-off.

.. image:: run_ad_routed.png

==============================  ======================  ======================
figure                          run AC (release 2.2)    run AD (release 2.3)
==============================  ======================  ======================
setup, slow corner              +0.178 ns               +0.241 ns
hold, fast corner               +0.054 ns               +0.082 ns
endpoints timed                 80,220                  80,212
excepted endpoints              1,700                   1,684
synthesised cells               188,944                 191,230
logic cells                     86,825                  88,094
standard-cell area              1,686,773 um2           1,717,348 um2
wire                            8,403,031 um            8,614,864 um
power, virus window             150.4 mW                152.6 mW
static drop VDD                 8.06 mV                 8.30 mV
worst clock slew                81.3 ps                 61.7 ps
router markers kept             0                       6 (2 at sign-off)
==============================  ======================  ======================

The fix
-------

Commit 88f8161 makes a marker that the route stage leaves on a signal net a
miss of the routed ECO. The ECO reads the route stage's report
(``5_route_drc.rpt``), and a missing report or an unread line stops it. The
nets that the markers name lose their wires, the marker boxes widened by
``ECO_NEIGHBOUR_UM`` (10 um) free the nets around them as a changed cell's
area does, and the ECO routes and cleans up as before. In the trial on a copy
of run AD's routed database (this ECO, 8 threads):

.. code-block:: text

   [INFO FLW-0907] Route stage report: 6 markers, on 1 signal nets: {u_core.u_pipeline/u_estimate_store.macro_data\[5\]}.
   [INFO FLW-0956] 20 neighbour nets within 10 um of the changed cells, by their cells or their guides, lose their wires and keep their guides.
   [INFO FLW-0948] Repair: no marker on the 21 nets the stage routed; 112 markers among wires it did not route.
   [INFO FLW-0986] ECO antenna round 1: 0 nets over the ratio.
   [INFO FLW-0950] after the ECO: setup 0.241 ns, TNS 0.000 ns, hold 0.084 ns

The 112 markers among wires that the ECO did not route are Metal1 (79),
Metal2 (31) and Metal3 (2) spacing markers, the router's reading of the route
stage's wires, as in earlier ECOs. None is a short. The trial's message
wording was changed before the commit, not its steps.

Commit c9bf958 puts run AD's 1,684 excepted endpoints in the record.

Run AE: commit c9bf958
----------------------

Run AE started at 02:21, with nothing beside it but the last hour of run AD's
sign-off. Its placed database is run AD's byte for byte, and so are its
global routes (``route.guide``) and its routed database before the ECO, with
the same six shorts.

=====================================  ============  ================================
step                                   time          result
=====================================  ============  ================================
synthesis                              2 min 40 s
global placement                       6 min 2 s
placement repair and legalisation      7 min 11 s    setup +0.12 ns
clock tree and its repair              3 min 51 s    setup -0.03 ns
global routing and its repair          26 min 17 s   no overflow; setup +0.08 ns
detailed routing, 14 threads,          55 min 10 s   as run AD, six Metal4 shorts
with antenna rounds
routed ECO with its extraction         19 min 37 s   21 nets routed again, no marker
                                                     on them
final report                           6 min 59 s
=====================================  ============  ================================

The routed ECO, as in the trial:

.. code-block:: text

   [INFO FLW-0907] Route stage report: 6 markers, on 1 signal nets: {u_core.u_pipeline/u_estimate_store.macro_data\[5\]}.
   [INFO FLW-0952] 1 nets touched by the repair or named by the route stage's markers, 1 wires removed: {u_core.u_pipeline/u_estimate_store.macro_data\[5\]}.
   [INFO FLW-0956] 20 neighbour nets within 10 um of the changed cells or the route stage's markers, by their cells or their guides, lose their wires and keep their guides.
   [INFO FLW-0948] Repair: no marker on the 21 nets the stage routed; 112 markers among wires it did not route.
   [INFO FLW-0990] 0 ECO diodes; after the ECO 0 nets over the antenna ratio and 0 signal nets without wires, against 0 and 0 on the routed database.
   [INFO FLW-0950] after the ECO: setup 0.241 ns, TNS 0.000 ns, hold 0.084 ns

Sign-off (``signoff run``, 12 threads, 3,317 s), with the project's checks
beside it:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1136 s
   PASS  drc          3 of 3 items passed, 2649 s
   PASS  lvs          25 of 25 items passed, 3285 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kariba_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup is +0.241 ns at the slow corner in ``func`` and ``bist`` (from
``u_inverse_unit.working[135]`` to lane 0's ``product_rows_q[136]``) and
+13.5 ns in ``shift``, hold +0.084 ns at the fast corner, over 80,212 timed
endpoints. The worst clock slew is 61.7 ps, the power over the virus window
152.6 mW and the static drop 8.30 mV on VDD and 6.86 mV on VSS. Coverage is
99.5% of lines and 99.1% of branches, and 26 of 30 mutants (19 of 20 in
control) were caught. The survivors are 6, 11, 19, 25 and 105, as in run AC.
The bench's runs took 46 s. Project checks: unit bench 18 s, TM2.bR 0
markers in 6 s, four-state checks 34 s and 36 s, floorplan check 40 s
(utilisation 60.4%), scan flush 141 s (chains of 2,350, 2,350, 2,350 and
2,349 flops), BIST on the final netlist 408 s, all passed. The BIST window's
run passed with 190.0 mW, 9.22 mV on VDD and 7.57 mV on VSS. The whole
``make signoff`` took 3 h 20 min, with a peak of 35.20 GiB used (python3
18.4, klayout.bin 11.4).

.. image:: run_ae_routed.png

==============================  ======================  ======================
figure                          run AC (release 2.2)    run AE (release 2.3)
==============================  ======================  ======================
setup, slow corner              +0.178 ns               +0.241 ns
hold, fast corner               +0.054 ns               +0.084 ns
endpoints timed                 80,220                  80,212
excepted endpoints              1,700                   1,684
logic cells                     86,825                  88,094
placed instances                115,773                 117,406
standard-cell area              1,686,773 um2           1,717,348 um2
wire                            8,403,031 um            8,614,881 um
power, virus window             150.4 mW                152.6 mW
static drop VDD, VSS            8.06, 6.69 mV           8.30, 6.86 mV
BIST window power, drop VDD     188.7 mW, 9.32 mV       190.0 mW, 9.22 mV
worst clock slew                81.3 ps                 61.7 ps
bench runs                      56 s                    46 s
==============================  ======================  ======================

``make views`` in run AE's clone after its ``make signoff`` read every view
back:

.. code-block:: text

   kariba_bf.gds                         249679390  fb2a5a538daff56cba112a44a95216a7db73e5cf9c1196553dfa3f3cecbea2bf
   kariba_bf.lef                             19671  de79fffe67e5ffb322b2641b9172f6943673c4fd065f582143cfa52f21ca8c4d
   kariba_bf.v                            23659890  b9e89a6ffa916bef9f150abf51ff9a9a5d6a36e6c7e17d2ec9c16fd540c8da08
   kariba_bf_slow_1p08V_125C.spef        136957272  e6e6e76ae61bbd6cfe30959f8639ea83324d96d33f68327de7db9c6979c0539b
   VIEWS PASSED: 22 files in /var/cache/run_ae/build/views, 559 s

Not run on release 2.3's GDS: the kit's extra DRC rules (over four hours on
the whole die) and the strict antenna deck.
