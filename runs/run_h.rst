Run H
=====

Run H is ``make signoff`` on a clean clone of commit 632094b with ``build/``
empty, 8 flow threads, 14 for detailed routing and 12 sign-off threads. Its
build files differ from run G's (36f85e5) only in a comment of the ECO
script. Synthesis started at 16:07 and the final GDS was written at 19:00
(173 minutes). The run shared the machine with a mutation run on four threads
(16:09 to 16:28) and scratch bench simulations on up to four threads (about
16:40 to 17:50), so global routing took 36 minutes and detailed routing 64,
against run G's 19 and 31 on a quiet machine. From 19:01 the extra DRC rules
and the strict antenna deck ran beside sign-off on the same GDS.

The machine stopped at about 20:40, while sign-off's BIST window, the release
run, the extra DRC rules, the strict antenna deck and the macro clock report
were running. None of them left a result, and the run's database was lost
with the machine, so no views were written from it. Run I repeats the run on
a new machine.

Every stage read the same figures as run G. Detailed routing took the same
two antenna rounds (58 and 3 nets, 104 diodes) and ended with 0 violations,
and sign-off read the same 783,095 vias, setup and hold slack to the
picosecond, power and drop as in run G. So run G repeated here, while run F's
detailed routing (62 and 6 antenna nets) had not repeated in run G. Why run
F's differed is still not found.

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
global route                +0.08     0.00      -0.13     no overflow; 133 buffers in setup repair,
                                                          6 hold buffers, 237 diodes; 36 min
detailed route              n.r.      n.r.      n.r.      0 violations, 64 min with antenna repair
                                                          (58, then 3 nets; 104 diodes); 8.15 m of
                                                          wire, 783,095 vias after the ECO
routed (before ECO)         +0.384    0.000     -0.013    one hold endpoint
routed (after ECO)          +0.385    0.000     +0.084    one hold buffer; 7 nets routed again
==========================  ========  ========  ========  ===========================================

As in run G, the ECO's router ended with no marker on the seven nets it
routed and 126 markers among wires it did not route (``FLW-0948``). The
crosses in the picture below are those markers, which the final report draws.

Sign-off
--------

Verdict: ``SIGNOFF PASS kariba_bf: 28 passed; not applicable: lock, frozen,
rebuilt, levels, faults, record`` in 5,220 s. ``lock`` is not applicable in
a clone outside the project's folder, where there is no lock to compare
against. Every figure of ``report.json`` named in run G's record reads the
same here, and so do the worst path of each kind, mode and corner
(``runs/run_g.rst``). The main figures:

=====================================  ============================================
figure                                 run H
=====================================  ============================================
setup, func and bist, slow             +0.385 ns, ``g_three.select_a_0[5]`` to
                                       ``g_lane[0].u_lane.product_rows_i[15]``
hold, every mode, fast                 +0.084 ns, ``u_tx_port.beat[3]`` to
                                       ``beat[1]/SCD``
shift setup, slow                      +13.52 ns
clock slew, typical                    97.6 ps, 0 of 9,328 clock pins over 150 ps
slew and capacitance                   0 pins over
power, typical, workload               148.3 mW (clock 78.9 mW)
static drop, workload                  8.19 mV on VDD, 6.82 mV on VSS (19.2 mV limit)
routing, antennas, DRC, LVS            0 router violations, 0 nets, main decks
                                       pass, 25 of 25 LVS items
size                                   84,729 logic cells, 113,291 placed
                                       instances, utilisation 59.4%
bench, coverage, mutants               35.5 s, 99.2% of lines, 98.9% of
                                       branches, 27 of 30 and 18 of 20
=====================================  ============================================

Project checks (``scripts/signoff_steps.sh``): unit_pipeline 31 s, floorplan
80 s, scan_flush 278 s, xprop_synth 91 s, xprop_final 82 s, bist_final 697 s,
signoff 5,220 s. The BIST window's sign-off run (``signoff_bist``) had not
ended when the machine stopped.

The checks took longer than run G's (2,782 s for sign-off) because the extra
DRC rules and the strict antenna deck ran beside them.

.. image:: run_h_routed.png
   :width: 600

The picture is the final report's full-layout image of run H
(``final_all``), scaled to 700 pixels.
