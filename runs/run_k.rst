Run K: the closing run of releases 1.0 and 1.1
==============================================

Run K is ``make signoff`` on a clean clone of commit 3a8dd52 with ``build/``
empty, 8 flow threads, 14 for detailed routing and 12 threads for each
sign-off run, on a machine with 15 cores and 47 GB. The clone lies beside the
project's lock, so ``lock`` was compared (runs G to I ran in a folder without
it). ``make signoff`` builds release 1.0, signs it off, builds release 1.1 as
the ECO on its final database and signs that off too
(``scripts/signoff_steps.sh``). Commits after 3a8dd52 change run records,
documentation and scripts that the run does not call
(``scripts/compare_reports.py``); the build files, the ECO and the sign-off
configurations are those of 3a8dd52.

Timeline: synthesis started at 20:36, release 1.0's GDS was written at 22:29
(113 minutes), release 1.0's sign-off ran from 22:29 to 23:29 (3,683 s) and
release 1.1's ECO from 22:29 to 22:55 (1,531 s), release 1.1's sign-off from
22:55 to 23:57 (3,727 s), with the BIST-window power runs beside it. The
whole ``make signoff`` took 3 h 21 min and ended ``16 passed, 0 failed``. A CI rehearsal (``.ci/run``) shared the machine from
20:37 to 21:08 at the lowest priority, and the strict antenna deck on release
1.1's GDS from 23:01 (below).

Memory
------

Each sign-off run's own process grew to about 21 GB resident, beside its
DRC, LVS and synthesis children, so the two overlapping runs needed more than
the machine's 47 GB. A swap file of 32 GB was added at 22:45, before release
1.1's sign-off started, and a second of 40 GB at 22:59, when the first was
half used; swap use peaked at 17.9 GB (``free``, sampled each
minute). Without it the kernel would have had to stop one run, as it did to
run D's and to run I's release runs (``runs/run_d.rst``, ``runs/run_i.rst``).
The swap is a setting of this machine, not of the repository; the
integration notes say what ``make signoff`` needs.

Release 1.0
-----------

Slow corner, flow SDC, fitted wire model; the routed rows are the ECO stage
on the extraction read per corner.

==========================  ========  ========  ========  ===========================================
stage                       WNS (ns)  TNS (ns)  hold      notes
==========================  ========  ========  ========  ===========================================
placement                   +0.16     0.00      -0.58     before hold repair; 6 min 9 s global
                                                          placement
clock tree                  -0.00     -0.00     +0.10     ``FLW-0946``: 78 sinks over 150 um get 66
                                                          buffers; 316 hold buffers
global route                +0.08     0.00      -0.13     no overflow; 24 min
detailed route              n.r.      n.r.      n.r.      0 violations, 43 min 38 s with antenna
                                                          repair (66, then 3 nets; 106 diodes);
                                                          782,860 vias
routed (before ECO)         +0.359    0.000     -0.010    hold endpoints repaired by the ECO stage
routed (after ECO)          +0.359    0.000     +0.086    7 nets routed again
==========================  ========  ========  ========  ===========================================

Up to global routing every figure equals runs G to I's. Detailed routing
repeated run J's pass for pass: 40,277, 16,599, 14,738, 412, 40, 24, 24 and 0
markers in the first round, 1,910, 160, 102, 5 and 0 and then 73, 6, 3 and 0
in the two antenna rounds, and 782,860 vias (``runs/run_j.rst``). Run J had
differed from run I on the same machine, from the same global-route guides,
so two rebuilds can give the same routed layout or not, and the cause was not
found here. The release's ECO stage ended with no
marker on the seven nets it routed and 140 markers among wires it did not
route (``FLW-0948``; run I: 126), which are the router's read-back of the
tapered ends of clock nets with a non-default rule (``runs/eco_rev1p1.rst``).

Sign-off: ``SIGNOFF PASS kariba_bf: 30 passed; not applicable: frozen,
rebuilt, levels, faults`` in 3,683 s, with ``signoff`` 1.6d. ``lock``
passed, and ``record`` passed with 18 of 18 figures within 2% of the
committed record (run I's figures).

=====================================  ============================================
figure                                 run K (run I)
=====================================  ============================================
setup, func and bist, slow             +0.359 ns (+0.385), ``g_three.select_a_0[5]``
                                       to ``g_lane[0].u_lane.product_rows_i[15]``
hold, every mode, fast                 +0.086 ns (+0.084), ``u_tx_port.beat[3]``
                                       to ``beat[1]/SCD``
shift setup, slow                      +13.48 ns (+13.52)
timed endpoints                        79,631, 27 exceptions (the same)
clock slew, typical                    97.0 ps, 0 of 9,328 clock pins over 150 ps
                                       (97.6 ps); clk_io port skew 0.499 ns
power, typical, workload               148.3 mW, clock 78.9 mW (the same)
static drop, workload                  8.19 mV on VDD, 6.82 mV on VSS (the same)
routing, antennas, DRC, LVS            0 router violations, 0 nets over, main
                                       decks pass (2,990 s), LVS passes (3,594 s)
size                                   84,729 logic cells, 113,293 placed
                                       instances (113,291), utilisation 59.4%
wire                                   8.15 m, 782,873 vias (783,095)
bench, coverage, mutants               49 s, 99.2% of lines, 98.9% of
                                       branches, 27 of 30 and 18 of 20
=====================================  ============================================

BIST window (``signoff/kariba_bf_bist.toml``, ``--only`` power and ir, by
design ``SIGNOFF PARTIAL``): 144.7 mW, as in run I, in 691 s.

Project checks on release 1.0's netlists: unit_pipeline 21 s, xprop_synth
42 s, floorplan 53 s, scan_flush 148 s, xprop_final 53 s, bist_final 441 s,
all passed.

Release 1.1
-----------

The ECO and its figures are recorded in ``runs/eco_rev1p1.rst`` (section
Run K). Summary: 58 cells added (6 decode gates, 16 muxes, 32 tie cells and
4 diodes on three nets within 0.5% of the antenna limit), 71 nets routed
again with no router marker, the flow's slack unchanged (setup +0.359 ns,
hold +0.086 ns, no new pin over its capacitance or slew limit).

Sign-off: ``SIGNOFF PASS kariba_bf_rev1p1: 30 passed; not applicable:
rebuilt, levels, faults, record`` in 3,727 s. ``frozen`` and ``goals``
passed (38 cells added, none removed, moved or resized, 132 nets routed
again). ``record`` is not applicable on this first run of the configuration:
the run wrote its 16 figures to ``runs/signoff.csv`` (``--record``, since the
file had no row for it), and they are committed as release 1.1's record.
BIST window (``signoff/kariba_bf_rev1p1_bist.toml``): 144.72 mW, in 631 s.

Project checks on release 1.1's netlists: floorplan 45 s, scan_flush 173 s,
xprop_final 45 s, bist_final 370 s, all passed.

Step summary
------------

From ``make signoff``'s output (each line is a step and its own time):

.. code-block:: text

   PASS  rev1p1_synth  6790 s        (started with the flow; its synthesis took 3 min)
   PASS  unit_pipeline  21 s
   PASS  xprop_synth  42 s
   PASS  floorplan  53 s
   PASS  scan_flush  148 s
   PASS  xprop_final  53 s
   PASS  bist_final  441 s
   PASS  rev1p1_eco  1531 s
   NOTE  runs/signoff.csv has no row for kariba_bf_rev1p1: its sign-off records its first rows
   PASS  floorplan_rev1p1  45 s
   PASS  scan_flush_rev1p1  173 s
   PASS  xprop_final_rev1p1  45 s
   PASS  bist_final_rev1p1  370 s
   PASS  signoff  3683 s
   SIGNOFF PASS kariba_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  signoff_bist  691 s
   PASS  signoff_bist_rev1p1  631 s
   PASS  signoff_rev1p1  3727 s
   SIGNOFF PASS kariba_bf_rev1p1: 30 passed; not applicable: rebuilt, levels, faults, record
   16 passed, 0 failed

``rev1p1_synth`` counts from its start beside the flow until ``make final``
ended, when the script waits for it.

After the run
-------------

- ``make views-rev1p0`` and ``make views-rev1p1`` (the two halves of ``make
  views``) on the clone after the run: ``VIEWS PASSED: 22 files in
  build/views, 415 s`` and ``VIEWS PASSED: 22 files in build/views_rev1p1,
  576 s``. Each read its views back and ran BIST by pad and by SPI and the
  scan flush on its hand-off netlist; by their manifests, the LEF and the three mode SDCs are byte for
  byte the same in both releases, and the GDS, netlists, SPEF, Liberty
  models, logs and drop reports differ.
- The strict antenna deck and the extra DRC rules ran on release 1.1's GDS
  after the run (``runs/eco_rev1p1.rst``).
- The figures of both sign-off runs side by side were printed with
  ``scripts/compare_reports.py``.
