Run E: the predicted PRS residual through layout
=================================================

Run E is ``make signoff`` on a fresh clone, with the RTL of commit fc27182
(the predicted PRS residual, ``runs/short_frame.rst``), the shift-mode
crossing exceptions, the split of wide clock-tree nets, the slew repair after
the global-route diodes and a hold margin of 0.1 ns.

It started at 02:06 on commit 4b6f730. Its first global route read -0.77 ns
(TNS -29.7 ns) against run D's -0.31 ns: the slew repair after the diodes had
put single-strength fanout buffers on timed nets, since the router's diodes
count as fanout there (the worst path's ``fanout49751``, a ``sg13g2_buf_1``,
drove 234 fF with a 1.48 ns edge), and no timing repair followed it. The run
was stopped in detailed routing, commit a0309b4 added timing repair after that
slew repair, the clone was brought to a0309b4, and the global-route stage and
everything after it were built again. Synthesis, floorplan, placement and the
tree are those of 4b6f730; none of their inputs differs between the two
commits.

Flow
----

Slow corner, flow SDC, the fitted wire model; the routed row is the routed ECO
stage on the extraction read per corner.

==========================  ========  ========  ========  ===========================================
stage                       WNS (ns)  TNS (ns)  hold      notes
==========================  ========  ========  ========  ===========================================
floorplan                   n/a       n/a       n/a       utilisation 52.3%; spine 73.7% of its limit
placement                   +0.15     0.00      -0.60
clock tree                  -0.06     -0.07     +0.09     no tree net over a fanout of 8 this time
global route (first)        -0.77     -29.73    +0.01     stopped; see above
global route                -0.04     -0.05     +0.01     no overflow; 196 endpoints repaired after
                                                          the post-diode slew repair
detailed route              n.r.      n.r.      n.r.      0 violations; 8.16 m of wire, 781,281 vias;
                                                          84 diodes in two antenna rounds
routed (ECO stage)          -0.056    -0.056    +0.094    one endpoint; the stage only reports
==========================  ========  ========  ========  ===========================================

Global route took 20 min 32 s and detailed routing with antenna repair
33 min 58 s.

Sign-off
--------

From 03:58 to 04:51, ``signoff run`` with 12 cores beside the project's
checks, with no other job on the machine. Its verdict: ``SIGNOFF FAIL
kariba_bf (not signed off): 25 passed; failed: slack; open: clocks,
electrical``. Slack failed rather than stood open because the clone's pending
list had no slack row; main now lists it.

============  ===========  ==================================================
check         result       notes
============  ===========  ==================================================
design        pass         14 of 14
bench         pass         16 of 16
size          pass
structure     pass         7 of 7
antenna       pass         1 of 1
crossings     pass         14 of 14
equiv         pass         6 of 6 (the new RTL against the final netlist)
coverage      pass         3 of 3
placement     pass         3 of 3
grid          pass         11 of 11
parasitics    pass         3 of 3
electrical    open         9 SRAM input pins over 0.595 ns at the slow corner,
                           worst 0.753 ns at ``u_inv`` ``A_DIN[19]``, and 2 at
                           the typical corner; no fanout miss
slack         fail         setup -0.056 ns on 1 of 20,321 endpoints in func
                           and bist at the slow corner, from the estimator's
                           ``g_branch[3]`` ``copy[26]`` into lane 2's
                           ``product_rows_q[17]``; hold passes at every corner
                           and shift passes with the crossing exceptions
power         pass         5 of 5
corners       pass         15 of 15
macros        pass         11 of 11
gatesim       pass         22 of 22
clocks        open         19 of 9,328 clock pins over 150 ps at the typical
                           corner, worst 267.6 ps at ``u_est5.read_data[31]``
constrained   pass         26 of 26
exceptions    pass         3 of 3
sdc           pass         31 of 31
ir            pass         2 of 2: 7.99 mV on VDD, 6.61 mV on VSS
routing       pass         6 of 6
lvs           pass         25 of 25
drc           pass         3 of 3 (main, density, front, back and wells decks;
                           extra rules left out)
mutants       pass         2 of 2
rtl           pass         6 of 6
goals         pass         2 of 2 (die 3,045 um square, 6,144 I/O cycles a
                           symbol)
============  ===========  ==================================================

Project checks: unit_pipeline, floorplan, scan_flush, xprop_synth,
xprop_final and bist_final (271 s) pass.

Against run D
-------------

- Shift hold now passes (crossing exceptions), hold margin is +0.094 ns where
  run D had +0.001 ns, and the spi_sck fanout miss is gone (the tree came out
  with 8 loads on its root, so the split found nothing to do).
- Setup misses by 0.056 ns on one endpoint. The new estimator logic sits
  behind the same operand crossbar into the lane array, and global routing
  read -0.04 ns there. One cell of the routed ECO would close it, but that
  stage only reports (``ECO_REPAIR = 0``, ``runs/eco.rst``).
- The macro input slews got worse (9 pins, worst 0.753 ns, against 14 pins,
  worst 0.651 ns): the second slew repair did not reach them, so the cause is
  not only the diodes. Not yet diagnosed.
- Clock slew is the same class as run D's (19 pins against 12).
