Run N: make signoff of three releases on a machine with no swap
================================================================

Run N is ``make signoff`` on a clean clone of commit 90485cc with ``build/``
empty (a link to an empty folder under ``/var/cache``), on a machine with 15
cores, 47 GiB and no swap, in a folder beside the project's lock. It started
at 05:42:59 and ran the schedule of ``scripts/signoff_steps.sh``: the flow of
release 1.0 with the patched RTL's two syntheses beside it, release 1.0's
sign-off (10 threads) with the two ECOs (4 threads) and release 1.0's project
checks beside it, then release 1.1's and release 1.2's sign-offs (14 threads
each) in turn, each with its project checks beside it and its BIST-window
power run after it. A CI rehearsal (``.ci/run`` on another clean clone, with an
empty ``HOME``) shared the machine from 05:43 to 06:10, during synthesis and
placement; nothing else ran beside run N's global and detailed routing.

Timeline
--------

=========================================  ========  =======================
step                                       time      result
=========================================  ========  =======================
flow of release 1.0, to the filled GDS     6,133 s   built
 of which global routing                   1,183 s   no overflow
 of which detailed routing                 2,388 s   0 markers
release 1.1 ECO, then release 1.2 ECO      2,365 s   built, beside the
(4 threads)                                          sign-off
release 1.0 sign-off (10 threads)          2,881 s   SIGNOFF FAIL (antenna)
release 1.0 project checks                 549 s     6 passed
release 1.0 BIST window                    516 s     power and drop pass
release 1.1 sign-off (14 threads)          2,902 s   SIGNOFF PASS
release 1.1 BIST window                    588 s     power and drop pass
release 1.2 sign-off (14 threads)          3,031 s   SIGNOFF OPEN (goals)
release 1.2 BIST window                    581 s     power and drop pass
whole run                                  277 min   22 passed, 1 failed
=========================================  ========  =======================

A fourth detailed routing of release 1.0
----------------------------------------

Run N's global routing equals that of runs G to L (10,169,697 um). Its
detailed router differs from the first line that the track assigner prints,
as run L's did, although nothing shared the machine this time:

=============================  ===============  ===============  ===============
detailed router (14 threads)   run K            run L            run N
=============================  ===============  ===============  ===============
track assignment (DRT-0186),   85,571 / 56,242  85,591 / 56,129  85,612 / 56,286
vertical / horizontal wires
first pass markers             40,277           40,159           40,548
vias in the routed database    782,860          782,672          782,958
=============================  ===============  ===============  ===============

So the machine's load is not what makes rebuilds differ (run L's record left
that open). Runs G, H and I gave one routing, runs J and K a second, and
runs L and N a third and a fourth, from the same committed files, the same
tools and the same thread counts.

Where the difference arises was looked for on run N's files, beside run N's
sign-off runs:

- ``bash scripts/route_repeat.sh 5_1_grt.odb 14 2 DIR`` started the detailed
  router twice on run N's global-routed database at 14 threads and stopped it
  after track assignment: both starts printed run N's pin access counts (2,545
  pins, 108 unique patterns, 66,558 groups) and track assignment counts
  (85,612 / 56,286) again (``same``).
- The global-routing stage (``do-5_1_grt``, 14 threads) was run again from
  run N's ``4_cts.odb`` in a folder of its own. Its log equals run N's line
  for line, times aside, but the database's sha1 differs (``71e4c749...``
  against ``0c25a96f...``), and one start of the router on it gave the same
  pin access and track assignment counts again.

So on this machine run N repeats from the clock tree at least to track
assignment; its first routing pass and the routed database were not compared.
What made runs K, L and N differ (an earlier stage, or the machine) was not
found.

Release 1.0's sign-off on run N's routing
------------------------------------------

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 114 s
           fail nets: 1 nets break an antenna rule: u_core.u_pipeline/net47785 on Metal3 at u_core.u_pipeline/fanout47567/A (ratio 300.18, at most 200.00)
   SIGNOFF FAIL kariba_bf (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults

Release 1.0's flow (``flow/scripts/drt_antennas.tcl``, frozen with release
1.0) repairs antennas after detailed routing for at most two rounds: on run
N's routing it found 64 nets over the ratio after the first routing, 4 after
the first round and 1 after the second, and the stage went on with that one,
as the script allows; the ``eco`` stage read the same net at its start and
end. Sign-off found no antenna net in runs G to L. Every other check passed, ``record`` with 18 of 18 figures within
2% of the committed rows (setup and hold in the table of the README). Run L's
routing had failed ``electrical`` instead (a slew at ``u_cov/A_DIN[53]``,
``runs/run_l.rst``). Release 1.0's files are frozen, so this stays as it is:
a rebuild of release 1.0 is signed off only when its routing leaves none of
these misses, and the signed-off release 1.0 is run G's database.

Release 1.1's ECO on run N's routing
------------------------------------

Release 1.1's released ECO placed its cells on run N's database, where run
L's routing had left it no free span:

.. code-block:: text

   [INFO FLW-0963] Registers found: 16 of shift_out, 6 of edge_count, 8 of header.
   [INFO FLW-0967] 5 nets within 0.5% of the antenna limit, 6 gate pins.
   [INFO FLW-0978] 11898 nets near the ECO's loads keep their wires; their 150320 Metal2 shapes take sites.
   [INFO FLW-0970] 60 cells added, 207 fillers displaced, 65 fillers added.
   [INFO FLW-0971] Round 1: 73 nets routed again, guides cleared on 7 nets.
   [INFO FLW-0977] Round 1: the rule of 61 fixed nets was lifted while routing.
   [INFO FLW-0973] Round 1: 0 router markers on the nets routed so far, 0 on other nets.
   [INFO FLW-0975] 73 nets routed again: 73 touched by the change and 0 beside them; 61 nets with a lifted rule written back.
   [INFO FLW-0981] eco (slack in ns): setup 0.342, hold 0.082, capacitance_pins 15.000, slew_pins 64.000, revision_setup 2.921, revision_hold 0.302.
   [INFO FLW-0981] release (slack in ns): setup 0.343, hold 0.084, capacitance_pins 15.000, slew_pins 64.000, revision_setup 3.246, revision_hold 0.234.

``net47785``, the antenna net that fails release 1.0, is one of the five
nets within 0.5% of the limit: the ECO puts a diode beside its gate and
routes it again, and its antenna check then reads 0 nets.

.. code-block:: text

   SIGNOFF PASS kariba_bf_rev1p1: 31 passed; not applicable: rebuilt, levels, faults

with ``frozen`` (6 items), ``goals`` (38 cells added, 0 removed, moved or
resized, 134 nets routed again) and ``record`` (18 figures within 2% of run
K's rows) passing: setup +0.342 ns, hold +0.082 ns, 148.28 mW, 8.194 mV.

Release 1.2 on run N's release 1.1
----------------------------------

``make rev1p2-eco`` (``runs/eco_rev1p2.rst``) ran on a release 1.1 database
that differs from run K's in placement and wiring round the REVISION muxes,
and gave the same result as on run K's:

.. code-block:: text

   [INFO FLW-0985] REVISION as built: 0x0101; start revision 0x0101, new revision 0x0102.
   [INFO FLW-0987] Bit 0: revision_value_0 moves from revision_high_0 to revision_low_0; its wire is destroyed.
   [INFO FLW-0987] Bit 1: revision_value_1 moves from revision_low_1 to revision_high_1; its wire is destroyed.
   [INFO FLW-0991] 108130 nets held as special wiring: 773898 wire boxes and 783313 vias.
   [INFO DRT-0199]   Number of violations = 2.        (first pass; 0 after the fifth)
   [INFO FLW-0993] 0 router markers, 0 of them on the changed nets.
   [INFO FLW-1006] revision_value_0: 8 paths written, on Metal1 Metal2 Metal3 Via1 Via2.
   [INFO FLW-1006] revision_value_1: 8 paths written, on Metal1 Metal2 Metal3 Via1 Via2.
   [INFO FLW-0981] eco (slack in ns): setup 0.342, hold 0.082, capacitance_pins 15.000, slew_pins 64.000, revision_setup 2.921, revision_hold 0.302.
   [INFO FLW-0981] release (slack in ns): setup 0.342, hold 0.082, capacitance_pins 15.000, slew_pins 64.000, revision_setup 2.921, revision_hold 0.302.

The antenna check after the splice reads 0 nets. Sign-off:

.. code-block:: text

   fail cells_added: 2 (at most 0) [open: tool: 2 (goal 0). frozen counts a cell only while one of its pins is connected, ...]
   fail cells_removed: 2 (at most 0) [open: tool: 2 (goal 0). frozen counts a cell only while one of its pins is connected, ...]
   SIGNOFF OPEN kariba_bf_rev1p2 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

``runs/eco_rev1p2.rst`` gives its figures.

Memory
------

``scripts/memory_sampler.py`` sampled the machine every 10 s (1,661
samples over 4.62 h):

.. code-block:: text

   time from start to end: 277 min
   peak used_gib: 35.43 GiB at 182 min (python3 21.0; klayout.bin 12.5; magicdnull 1.8)
   peak tree_gib: 35.28 GiB at 182 min (python3 21.0; klayout.bin 12.5; magicdnull 1.8)
   peak swap_gib: 0.00 GiB at 0 min
   PASS  memory  0 s
   22 passed, 1 failed

The peak came during release 1.1's sign-off, with its DRC deck in KLayout and
Magic running under the sign-off run's own process. The router trials above
started after it (at 215 min and later).
