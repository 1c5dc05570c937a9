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
