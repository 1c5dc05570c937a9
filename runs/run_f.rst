Run F: macro slew copies, clock reach buffers and setup margin on the global routes
====================================================================================

Run F is ``make signoff`` on a clean clone of commit 25aea4f, started at
05:29 and ended at 07:56 (flow and sign-off), with ``build/`` empty. Against
run E it adds the flow's SRAM Liberty copies with input slew limits at 0.7 of
the kit's (``runs/macro_slew.rst``), a buffer beside each group of clock sinks
over 150 um from their driver (``runs/clock_reach.rst``) and 0.1 ns of setup
margin on both repairs on the global routes. The routed ECO stage only
reported in this commit.

Flow
----

Slow corner, flow SDC, fitted wire model (``routed`` is the ECO stage's
report on the extraction read per corner).

==========================  ========  ========  ========  ===========================================
stage                       WNS (ns)  TNS (ns)  hold      notes
==========================  ========  ========  ========  ===========================================
placement                   +0.16     0.00      -0.58     before hold repair
clock tree                  -0.00     -0.00     +0.10     ``FLW-0946``: 78 sinks, 66 buffers
global route                +0.08     0.00      -0.13     no overflow; first repair on 895 endpoints
                                                          to +0.020 ns, second to +0.101 ns; 20 min 46 s
detailed route              n.r.      n.r.      n.r.      0 violations, 39 min 3 s; antenna rounds
                                                          62, 6, 0 nets (115 diodes); 783,095 vias
routed (ECO stage)          +0.211    0.000     -0.006    report only
==========================  ========  ========  ========  ===========================================

Sign-off
--------

2,862 s. Verdict: ``SIGNOFF FAIL kariba_bf (not signed off): 25 passed;
failed: clocks, electrical; open: slack``. Clocks and electrical failed only
because their rows in ``signoff/pending`` had nothing left to hold open: the
worst clock pin read 101.08 ps against 150 ps (0 of 9,328 pins over; run E:
19 over, worst 267.6 ps), and no pin was over its slew or capacitance limit
(run E: 9 SRAM inputs over). Setup +0.211 ns (func and bist, slow). Hold
-0.0063 ns at the fast corner in func, bist and shift on one endpoint,
``u_output_fifo.u_write_gray_sync.stage[2]/Q`` to ``u_output_fifo.read_gray[1]``
``/SCD``; hold at the slow corner +0.22 ns, typical +0.066 ns. IR 8.19 mV,
power 148.3 mW, LVS 25 of 25, DRC 3 of 3 (extra rules left out), and every
project check passed (unit_pipeline, floorplan, scan_flush 107 s, xprop,
bist_final 275 s, signoff_bist 609 s).

What followed: commit 36f85e5 removed the two pending rows and made the
routed ECO repair by default (``runs/eco.rst``), so that the one hold miss is
repaired on the routed database; run G took that commit.
