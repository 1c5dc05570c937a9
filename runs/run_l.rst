Run L: make signoff with one sign-off at a time, and release 1.1's ECO on a new routing
=======================================================================================

Run L is ``make signoff`` on a clean clone of commit fc1bf48 with ``build/``
empty, on a machine with 15 cores, 47 GiB and no swap, in a folder beside the
project's lock. It is the first run of the schedule that runs one sign-off at
a time (``scripts/signoff_steps.sh``): the flow with the patched RTL's two
syntheses beside it, then release 1.0's sign-off (10 threads) with the two
ECOs (4 threads) and the project's checks of release 1.0 beside it, then
release 1.1's and release 1.2's sign-offs in turn. At 04:14, before any
sign-off had started, ``signoff/pending`` of commit ba51c8e was put into the
clone (``git checkout ba51c8e -- signoff/pending``), which adds the two rows
of release 1.2's goals and touches no other configuration; every other file
is fc1bf48's.

Timeline
--------

Run L started at 02:57:11. The flow of release 1.0, with the syntheses of
releases 1.1 and 1.2 beside it, took 5,428 s; release 1.0's sign-off then ran
on 10 threads with the ECO step beside it. The ECO step stopped in release
1.1's ECO (below), so releases 1.1 and 1.2 were neither built nor signed
off. The machine was stopped at about 05:37, during release 1.0's BIST-window
power run, so run L has no end time and no final line of
``scripts/signoff_steps.sh``; its logs were on that machine and are not kept,
and the figures here are those read from them while it ran.

Release 1.0
-----------

Release 1.0's sign-off ended with

.. code-block:: text

   SIGNOFF FAIL kariba_bf: 29 passed; failed: electrical

The one item over its limit was the slew at pin ``A_DIN[53]`` of the
``u_cov`` macro, 0.6221 ns against the limit of 0.5952 ns at the slow corner,
in every mode. Run K's routing had this pin within its limit. The other
checks passed: ``record`` with 18 of 18 figures within 2% of the committed
rows, setup +0.44058 ns (slow) and hold +0.086459 ns (fast), ``drc`` in
2,948 s and ``lvs`` in 3,512 s.

Release 1.1's ECO stops on run L's routing
------------------------------------------

Release 1.1's ECO (``eco/rev1p1/eco.tcl``, released with run K and not
changed since) stopped on run L's release 1.0 database before it placed its
first mux:

.. code-block:: text

   [INFO FLW-0963] Registers found: 16 of shift_out, 6 of edge_count, 8 of header.
   [INFO FLW-0967] 1 nets within 0.5% of the antenna limit, 2 gate pins.
   [INFO FLW-0978] 4151 nets near the ECO's loads keep their wires; their 51819 Metal2 shapes take sites.
   [ERROR FLW-0968] No free span of 5760 near (1402320, 595350).

The script places each new cell on filler sites that no other net's Metal2
wire crosses (0.3 um wider on each side), within 12 rows and 80 um of its
load. Near the ``shift_out`` register at (1,402.3 um, 595.4 um) run L's
routing left no such span of 12 sites for a ``sg13g2_mux2_1`` with a free site
on each side. With release 1.1 not built, ``make signoff`` did not build or
sign off release 1.2 either, and ended with ``rev1p1_rev1p2_eco`` failed.

The cause is that release 1.0's detailed routing is not the same from one
rebuild to the next. Up to global routing run L equals runs G to K (10,169,697
um of global wire and 825,784 vias in both run K's and run L's logs). The
first line of the detailed router's log that differs is its track
assignment: 85,571 vertical and 56,242 horizontal wires in run K, 85,591 and
56,129 in run L, from the same guides on the same 14 threads. From there the
first pass gave 40,277 markers in run K and 40,159 in run L, and the routed
database 782,860 vias in run K and 782,672 in run L. Runs G, H and I gave
one routing, runs J and K another and run L a third. During run L's
detailed routing a sign-off run of release 1.2 (on run K's database,
``runs/eco_rev1p2.rst``)
shared the machine on 4 threads; during run K's, a CI rehearsal did at the
start of the flow only. Run N, whose detailed routing had nothing beside
it, gave yet another routing (``runs/run_n.rst``), so the load is not the
cause.

So release 1.1, as its released script builds it, depends on which routing a
rebuild of release 1.0 gets: on run K's it places its 58 cells and routes
them with no marker, on run L's it stops. Release 1.1's files stay as they
are (they are released), so ``make signoff`` on a clean checkout builds
releases 1.1 and 1.2 only when release 1.0's routing leaves those sites free.
This is open in the README.

Memory
------

``build/signoff_steps/memory.csv`` sampled the machine every 10 s. From the
start of release 1.0's sign-off, the peak of used memory was 35.05 GiB, at
7,056 s, with the ECO step and release 1.0's project checks beside it. The
peak over the whole run, 36.2 GiB, came during the flow, while the sign-off
run of release 1.2 on run K's database shared the machine. Swap was off and none was
used; no process was stopped for memory.
