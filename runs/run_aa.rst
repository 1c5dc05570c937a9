Runs AA to AC: release 2.2
==========================

Release 2.2 corrects one rule of the sequencer (``rtl/carrier_sequencer.sv``).
A lost marker, or a carrier 0 that the next start cannot take, put out every
enabled branch that was neither active nor absent, where the specification
(section Schedule and latency) puts out only a branch dropped by
skew within the symbol in progress. A branch disabled while active and enabled
again while its tuner lagged the others met the rule with its own carrier 0 of
the symbol in progress: it was put out with ``dropout`` set and stayed out to
the next PRS. The sequencer now keeps the branches dropped by skew within the
symbol in its own state (``dropped``), and only they meet the rule. REVISION
reads 0x0202.

The bench run ``skew_overflow`` ends with a segment of two frames in which
one tuner runs 144 (then 190) carriers late and its branch, disabled in
l = 2, is enabled again in l = 3 before that tuner's carrier 0. On the RTL of
commit 8560135 it failed six checks:

.. code-block:: text

   BENCH FAIL 6980.128 us [skew_overflow]: repetition 0, tuner 1 144 carriers late: STATUS in l = 3: register 0x04 read 0x0200, expected 0x0000 under mask 0xffff
   BENCH FAIL 7277.230 us [skew_overflow]: repetition 0, tuner 1 144 carriers late: SYMBOL in l = 4: register 0x07 read 0x1d04, expected 0x1f04 under mask 0xffff
   BENCH FAIL 7557.177 us [skew_overflow]: repetition 0, tuner 1 144 carriers late: STATUS after l = 4: register 0x04 read 0x0200, expected 0x0000 under mask 0xffff
   BENCH FAIL 8175.437 us [skew_overflow]: repetition 1, tuner 3 190 carriers late: STATUS in l = 3: register 0x04 read 0x0800, expected 0x0000 under mask 0xffff
   BENCH FAIL 8472.540 us [skew_overflow]: repetition 1, tuner 3 190 carriers late: SYMBOL in l = 4: register 0x07 read 0x1704, expected 0x1f04 under mask 0xffff
   BENCH FAIL 8752.487 us [skew_overflow]: repetition 1, tuner 3 190 carriers late: STATUS after l = 4: register 0x04 read 0x0800, expected 0x0000 under mask 0xffff

On the corrected RTL all twelve runs pass. The segment adds about 9 s to
``skew_overflow`` (13.0 s to 22.4 s), and the decoder monitor now keeps
65,536 carriers, since the longer run passed its 32,768.

Every run below is ``make signoff`` on a clean clone, with ``build/`` a link
to an empty folder under ``/var/cache``, on a machine of 15 cores and 47 GiB
with no swap.

Run AA: commit 845d91f
----------------------

Run AA started at 08:30. A rehearsal of ``.ci/run`` on another clean clone of
the same commit ran beside its first 26 minutes at the lowest priority (7
passed, 0 failed).

=====================================  ============  ================================
step                                   time          result
=====================================  ============  ================================
synthesis                              2 min 38 s    sequencer 18,140 um2 (run Z:
                                                     17,456)
global placement                       6 min 38 s
placement repair and legalisation      6 min 5 s     setup +0.13 ns
clock tree and its repair              3 min 3 s     setup -0.10 ns at an SRAM enable
global routing and its repair          20 min 18 s   no overflow; setup -0.21 ns, TNS
                                                     -0.42 ns at global-route
                                                     parasitics
detailed routing, 14 threads,          44 min 14 s   antenna rounds of 68, 3 and 1
with antenna rounds                                  nets, then 1 net left
fill stage                             about 1 min   40 hard placement blockages
                                                     removed; no hole of one site
=====================================  ============  ================================

Detailed routing came to 8,402,834 um of wire and 809,129 vias with no
violation. The routed ECO read the routed database as sign-off extracts it:

.. code-block:: text

   [INFO FLW-0950] routed: setup 0.178 ns, TNS 0.000 ns, hold 0.054 ns
   [INFO FLW-0980] routed: 3472 SRAM input pins, worst at 0.799 of its limit, 0 nets over 0.9 of it.
   [INFO ANT-0002] Found 1 net violations.
   [INFO FLW-0951] No setup, hold or SRAM input slew miss; the routed database is kept.

The route stage's three antenna rounds had put one diode a round beside the
one load (a ``buf_2``) of ``net51091``, 295 um of wire from a hold buffer at
(352.8, 2377.6) um. With the three diodes the check still held Metal2 to a
ratio of 200 and read 232.81, while Metal3's limit rose with them. The ECO
kept the routed database, since it repaired only timing and slew misses, and
the sign-off run failed ``antenna`` on that net:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 286 s
           fail nets: 1 nets break an antenna rule: net51091 on Metal2 at place47901/A (ratio 232.81, at most 200.00)
   FAIL  slack        57 of 58 items passed, 1396 s
           fail pending/*: nothing fails under the pending row kariba_bf:slack: remove the row

The sign-off process was then killed by the kernel for want of memory (``Out
of memory: Killed process 22950 (python3)``, 19.8 GB resident) after 1,589 s,
with lock, design, size, bench, structure, crossings, equiv, coverage,
placement, grid, gatesim, parasitics, electrical, power, corners and macros
passed and routing, DRC, LVS, clocks, IR, mutants and record not reported.
The trial of the ECO below ran beside it and took 18 GB; the machine's
sampled peak was 47.17 GiB. The project's checks beside the sign-off passed
(unit bench, TM2.bR, four-state checks, floorplan, scan flush, BIST on the
final netlist in 580 s), and so did the BIST window's power and drop run.

Two fixes followed, each tried on a copy of run AA's routed database:

* Commit 8215413: a net over the antenna ratio on the routed database is a
  miss of the routed ECO, like setup, hold and SRAM slew. It is cut half way
  between its driver and its farthest load by an ``sg13g2_buf_4``, which
  takes every load beyond that point, and the ECO routes and repairs as
  before. In the trial the buffer went to (356.5, 2228.4) um, the repair
  pass left no marker on its 56 nets, and the antenna rounds put in six
  diodes, after which no net was over the ratio. But four signal nets had no
  wires, and the stage kept the routed database:

  .. code-block:: text

     [INFO FLW-0990] 6 ECO diodes; after the ECO 0 nets over the antenna ratio and 4 signal nets without wires, against 1 and 0 on the routed database.
     [INFO FLW-0944] Signal nets without wires: u_core.u_pipeline/_054587_ u_core.u_pipeline/_054617_ u_core.u_pipeline/_054619_ u_core.u_pipeline/net36534.

  The four are every net of the ``o21ai_1`` ``_156063_`` at (360.0, 2475.9)
  um, which had not moved, beside two of the new diodes. In the rejected
  database they had neither wires nor guides, so no pass could route them.
* Commit 09ddf8c: a net that had wires on the routed database and has none
  after a pass is freed and routed again along its kept global route, as a
  net named by a marker is, within the clean-up rounds. The same commit
  removes the pending row of the setup miss of runs T and Z.

Run AB, a clean clone of commit 8215413 started at 10:45, was stopped in
placement once the trial had shown the open nets.

Run AC: commit 09ddf8c
----------------------

Run AC started at 10:56, with the second trial of the ECO beside its first
hour, and a rehearsal of ``.ci/run`` on a clean clone of the same commit, at
the lowest priority, beside its routed ECO and final stage (7 passed, 0
failed, 31 min 33 s). Its
placed and clock tree databases are run AA's byte for byte (the flow's
``sha1sum`` column), its global routes (``route.guide``) too, and detailed
routing gave the same counts: antenna rounds of 68, 3 and 1 nets, 8,402,834 um
of wire and 809,129 vias.

=====================================  ============  ================================
step                                   time          result
=====================================  ============  ================================
synthesis                              3 min 43 s
global placement                       10 min 19 s
placement repair and legalisation      7 min 7 s     setup +0.13 ns
clock tree and its repair              3 min 43 s
global routing and its repair          25 min 44 s   no overflow; setup -0.21 ns
detailed routing, 14 threads,          53 min 36 s   antenna rounds of 68, 3 and 1
with antenna rounds                                  nets, then 1 net left
fill stage                             34 s          no hole of one site
routed ECO, extraction and repair      43 min 33 s   antenna buffer, six diodes, 0
                                                     nets over the ratio
=====================================  ============  ================================

The routed ECO, as in the trial of commit 09ddf8c:

.. code-block:: text

   [INFO FLW-0982] Net net51091: eco_antenna_buf_0 (sg13g2_buf_4) at 356.5, 2228.4 um drives 4 of its loads on eco_antenna_net_0.
   [INFO FLW-0948] Repair: no marker on the 56 nets the stage routed; 86 markers among wires it did not route.
   [INFO FLW-0986] ECO antenna round 1: 5 nets over the ratio.
   [INFO FLW-0995] Antenna round 1: 4 signal nets without wires after the pass: u_core.u_pipeline/_054587_ u_core.u_pipeline/_054617_ u_core.u_pipeline/_054619_ u_core.u_pipeline/net36534.
   [INFO FLW-0994] Antenna round 1: 1 markers on the nets the stage routed; round 1 frees 6 nets: net47897 u_core.u_pipeline/_054010_ u_core.u_pipeline/_054587_ u_core.u_pipeline/_054617_ u_core.u_pipeline/_054619_ u_core.u_pipeline/net36534.
   [INFO FLW-0948] Antenna round 1: no marker on the 61 nets the stage routed; 86 markers among wires it did not route.
   [INFO FLW-0986] ECO antenna round 2: 0 nets over the ratio.
   [INFO FLW-0990] 6 ECO diodes; after the ECO 0 nets over the antenna ratio and 0 signal nets without wires, against 1 and 0 on the routed database.
   [INFO FLW-0950] after the ECO: setup 0.178 ns, TNS 0.000 ns, hold 0.054 ns
   [INFO FLW-0980] after the ECO: 3472 SRAM input pins, worst at 0.799 of its limit, 0 nets over 0.9 of it.

The 86 markers among wires that the ECO did not route are the router's
reading of the route stage's wires, as in every earlier ECO; sign-off's DRC
on the GDS is the check.

The final report draws the ECO router's markers among fixed wires as white
crosses in the layout picture (``runs/run_ac_routed.png``); run AA's picture,
whose ECO did not route, has none.

.. image:: run_ac_routed.png

Sign-off (``signoff run``, 12 threads, 3,516 s), with the project's checks
beside it:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 144 s
   PASS  slack        57 of 57 items passed, 465 s
   PASS  drc          3 of 3 items passed, 3096 s
   PASS  lvs          25 of 25 items passed, 3487 s
   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 1700, recorded as 1684 (within 0.02)
   SIGNOFF FAIL kariba_bf (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The count of excepted endpoints rose by 16 with the RTL change, as it moved
by 8 with release 2.1's (``runs/run_p.rst``). The sequencer's new register
adds four flops (the scan chains hold 2,350, 2,350, 2,350 and 2,349 flops,
four more than run Z's), but which endpoints the exceptions now cover was not
read. The miss stands in ``signoff/pending``, and the record is renewed by
``make record`` on the layout that signs release 2.2 off.

==============================  ======================  ======================
figure                          run Z (release 2.1)     run AC (release 2.2)
==============================  ======================  ======================
setup, slow corner              -0.019 ns               +0.178 ns
hold, fast corner               +0.041 ns               +0.054 ns
endpoints timed                 80,180                  80,220
excepted endpoints              1,684                   1,700
synthesised cells               190,050                 188,944
logic cells                     87,254                  86,825
standard-cell area              1,710,645 um2           1,686,773 um2
wire                            8,527,693 um            8,403,031 um
power, virus window             151.7 mW                150.4 mW
static drop VDD, VSS            8.18, 6.85 mV           8.06, 6.69 mV
worst clock slew                77.5 ps                 81.3 ps
bench runs                      53 s                    56 s
==============================  ======================  ======================

Project checks: unit bench 23 s, TM2.bR check 0 markers in 8 s, four-state
checks 45 s and 49 s, floorplan check 43 s (utilisation 59.9%), scan flush
155 s, BIST on the final netlist 447 s, all passed. The BIST window's run passed:
188.7 mW, 9.32 mV on VDD and 7.25 mV on VSS (615 s). The whole ``make
signoff`` took 229 min, with a peak of 33.51 GiB used (python3 18.4,
klayout.bin 12.8, magicdnull 2.2).

``make views`` in run AC's clone after its ``make signoff`` read every view
back:

.. code-block:: text

   kariba_bf.gds                         248670484  25d27d3ea6052cc7589f0cc71150eeb861815b7fe35647d4783ee512e770c543
   kariba_bf.lef                             19671  de79fffe67e5ffb322b2641b9172f6943673c4fd065f582143cfa52f21ca8c4d
   kariba_bf.v                            23374714  42c05e050c96a36c255ccecf937dfb6e7cdad291be651d84489fe401ec50ffae
   kariba_bf_slow_1p08V_125C.spef        135214101  853c680e00061d6cdabc931d95a52cd71eb5fd9859966a31a57e4f43c7c4b0d4
   VIEWS PASSED: 22 files in /var/cache/run_ac/build/views, 413 s

Not run on release 2.2's GDS: the kit's extra DRC rules (over four hours on
the whole die) and the strict antenna deck.

