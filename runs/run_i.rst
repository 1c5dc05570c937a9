Run I: the closing run
======================

Run I is ``make signoff`` on a clean clone of commit 8a9861a with ``build/``
empty, 8 flow threads, 14 for detailed routing and 12 sign-off threads, on a
new machine (15 cores, 47 GB). Its build files are those of run H (632094b);
against release 1.0's run G (36f85e5) they differ only in a comment of the
ECO script. Synthesis started at 21:16 and the final GDS was written at
00:05 (169 minutes). A rehearsal of ``.ci/run`` shared the machine from
21:18 to 22:01, so placement and global routing (33 minutes) were slowed;
detailed routing took 62 minutes on an otherwise quiet machine, against run
G's 31 on the earlier machine. From 00:06 the strict antenna deck ran beside
sign-off on one thread.

Every stage read the same figures as runs G and H. Detailed routing took the
same two antenna rounds (58 and 3 nets, 98 and 6 diodes), the route log
counted 783,112 vias before the ECO, and the ECO repaired the same hold
endpoint with one buffer on the same seven nets. Sign-off read the same
783,095 vias, slack to the picosecond, power and drop as runs G and H. So the
flow repeated from a clean clone three times at these thread counts, on two
machines; only run F's detailed routing, before run G, differed.

Flow
----

Slow corner, flow SDC, fitted wire model; the routed rows are the ECO stage
on the extraction read per corner.

==========================  ========  ========  ========  ===========================================
stage                       WNS (ns)  TNS (ns)  hold      notes
==========================  ========  ========  ========  ===========================================
floorplan                   n/a       n/a       n/a       3,045 um die; 26 port registers in the
                                                          edge strips (``FLW-0933``)
placement                   +0.16     0.00      -0.58     before hold repair
clock tree                  -0.00     -0.00     +0.10     ``FLW-0946``: 78 sinks over 150 um get 66
                                                          buffers
global route                +0.08     0.00      -0.13     no overflow; 33 min beside the CI rehearsal
detailed route              n.r.      n.r.      n.r.      0 violations, 62 min with antenna repair
                                                          (58, then 3 nets; 104 diodes); 8.15 m of
                                                          wire, 783,095 vias after the ECO
routed (before ECO)         +0.384    0.000     -0.013    one hold endpoint
routed (after ECO)          +0.385    0.000     +0.084    one hold buffer; 7 nets routed again
==========================  ========  ========  ========  ===========================================

As in runs G and H, the ECO's router ended with no marker on the seven nets
it routed and 126 markers among wires it did not route (``FLW-0948``). The
crosses in the picture below are those markers, which the final report draws.

Sign-off
--------

Verdict: ``SIGNOFF PASS kariba_bf: 28 passed; not applicable: lock, frozen,
rebuilt, levels, faults, record`` in 5,381 s, with ``signoff`` 1.6d.
``lock`` is not applicable in a clone outside the project's folder, where
there is no lock to compare against. Every figure of ``report.json`` named in
run G's record reads the same here, and so does the worst path of each kind,
mode and corner (``runs/run_g.rst``). The main figures:

=====================================  ============================================
figure                                 run I
=====================================  ============================================
setup, func and bist, slow             +0.385 ns (0.384586), ``g_three.select_a_0[5]``
                                       to ``g_lane[0].u_lane.product_rows_i[15]``
hold, every mode, fast                 +0.084 ns (0.084474), ``u_tx_port.beat[3]``
                                       to ``beat[1]/SCD``
shift setup, slow                      +13.52 ns
timed endpoints                        79,631, 27 exceptions with their reasons
clock slew, typical                    97.6 ps, 0 of 9,328 clock pins over 150 ps;
                                       clk_io port skew 0.464 ns
slew and capacitance                   0 pins over
power, typical, workload               148.3 mW (clock 78.9 mW)
static drop, workload                  8.19 mV on VDD, 6.82 mV on VSS (19.2 mV limit)
routing, antennas, DRC, LVS            0 router violations, 0 nets over, main
                                       decks pass (4,912 s), LVS passes (5,330 s)
size                                   84,729 logic cells, 113,291 placed
                                       instances, utilisation 59.4%
bench, coverage, mutants               36.0 s, 99.2% of lines, 98.9% of
                                       branches, 27 of 30 and 18 of 20
=====================================  ============================================

BIST window (``signoff/kariba_bf_bist.toml``, ``--only`` power and ir, by
design ``SIGNOFF PARTIAL``): 144.7 mW, 8.00 mV on VDD and 6.65 mV on VSS, as
in run G.

Project checks (``scripts/signoff_steps.sh``): unit_pipeline 36 s, floorplan
76 s, scan_flush 284 s, xprop_synth 65 s, xprop_final 70 s, bist_final 479 s,
signoff 5,381 s, signoff_bist 1,158 s: 8 passed, 0 failed. The run ended at
01:54.

The checks took longer than run G's (2,782 s for sign-off) on this machine,
where LVS's extraction alone took 89 minutes, and with the strict antenna
deck beside them.

After sign-off
--------------

- ``make views`` passed on run I's database (22 files, 928 s, every view
  read back; ``runs/views.rst``). Its netlists, LEF, Liberty models, mode
  SDCs and drop reports are byte for byte those of run G's views.
- The macro clock balance was measured at the three corners: every macro
  leads its capture registers by 0.81 to 1.44 ns at the slow corner
  (``runs/macro_clock.rst``).
- The pad table generated from run I's final database
  (``scripts/pad_table.tcl``) equals ``doc/pad_ring.rst``.
- The release run (``signoff run signoff/kariba_bf.toml --release --out
  build/release_signoff_i``) was started three times on run I's database on
  the next day, each time beside the extra DRC rules below, and the kernel's
  out-of-memory handler stopped signoff's own process each time (17.8 to
  19.4 GB resident, with the extra decks holding up to 19 GB of the
  machine's 47 GB): at 04:19 with ``-j 6`` beside a mutants run, after the
  grid and parasitics checks; at 05:04 with ``-j 4``, after the corners
  check; at 07:16 with ``-j 8``, after the IR, gate-level simulation and
  routing checks. Every check that ended before each stop passed, and no
  start reached a verdict. The release run did not end on run I; it passed
  on run G's database (``runs/run_g.rst``).

Extra DRC rules
---------------

``signoff run signoff/kariba_bf_extra.toml --only drc --out
build/extra_drc_i -j 6`` on run I's GDS, started at 03:36 on the day after
the run, beside the release run starts above and a CI rehearsal. Each deck's
own log:

==========  =============  ========================================
deck        ended          result
==========  =============  ========================================
front       04:47 (986 s)  0 markers
density     04:47          0 markers
wells       04:49          0 markers
back        05:09          980 ``Pad.fR`` markers, the kit's bond pads
                           against its I/O cells, as on run C's
                           GDS (sign-off notes them and counts none)
extra 1     04:24          0 errors
extra 2     04:30          0 errors
extra 5     05:18          0 errors
extra 3     05:47          0 errors
extra 0     not ended      running at 09:12, after 5 h 20 min
extra 4     08:50          0 errors (17,875 s)
==========  =============  ========================================

The check gave no verdict: deck extra 0 had not ended when the work was
landed, and the stop ended it. Nine of the ten decks ended with no counted
marker on run I's GDS; extra 0 stays open there. On run C's GDS every extra
deck ended with no marker, the last after 4 h 4 min on the earlier, faster
machine.

.. image:: run_i_routed.png
   :width: 600

The picture is the final report's full-layout image of run I
(``final_all``), scaled to 700 pixels.
