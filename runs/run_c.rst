Run C: release run with pin strips
==================================

``make signoff`` on a fresh clone of commit 66f4637 (the pin strips of
``runs/pin_strips.rst``, signal ports on the I/O cells' Metal5 pad pins, the
global route stage's second antenna repair and the cut fill pieces), started
at 17:04 and through the GDS at 18:24 on one machine, NUM_CORES 8 and 14
threads for detailed routing. No commit was pulled into the clone. Log of the
sign-off steps: ``build/signoff_steps/`` of that clone.

Flow
----

================  ============================================================
stage             result
================  ============================================================
synthesis         3 min 16 s; scan replacement after it
floorplan         ``FLW-0937`` 60 signal ports on the I/O cells' Metal5 pad
                  pins; ``FLW-0931`` blockages over 10 macro channels
placement         ``FLW-0932`` 1428 tie cells, 975 read-data gates, 399 capture
                  flops and 30 clock gates in the pin strips; WNS -0.08 ns,
                  TNS -0.08 ns, worst hold -0.59 ns (ideal clocks, flow SDC,
                  slow corner); 98,229 cells, 1,383,716 um2, 54.3%
clock tree        before repair -0.87 ns setup, -2.93 ns hold; after repair
                  +0.01 ns and +0.04 ns (5 setup endpoints, 262 hold endpoints
                  and 295 hold buffers); 3 min 1 s
global route      0 overflow (Metal2 39.9%, Metal3 38.9% of resources);
                  ``FLW-0930`` 4,136 diodes at macro pins; antenna check 0 nets
                  after the stage's repairs; setup -1.06 ns, TNS -96.0 ns with
                  global-route parasitics; 12 min 47 s
detailed route    0 violations; 8,347,385 um of wire, 769,016 vias; 53 nets
                  and 59 pins over the antenna ratio; 30 min 1 s on 14 threads
routed ECO        flow's own reading after extraction: setup +1.713 ns, hold
                  -0.679 ns (one endpoint); routing the one repaired net failed
                  on ``DRT-1010`` at 94 nets, so the routed database stands
final and GDS     final report 6 min 53 s; seal ring, stream-out and fill
================  ============================================================

The fill's own estimate of global density after fill: Metal1 47.70%, Metal2
38.43%, Metal3 47.55%, Metal4 47.84%, Metal5 48.32%, TopMetal1 43.99%,
TopMetal2 38.36% (``metal_fill:`` lines of the final stage).

The routed ECO's +1.713 ns is wrong: ``extract_parasitics`` with two corners
loaded annotates one of them only, so the slow corner was timed without wire
load (``runs/eco.rst``). The same extraction written out and read back for
each corner gives -1.31 ns; sign-off reads -2.03 ns.

Sign-off
--------

``signoff run signoff/kariba_bf.toml -j 12 --record`` on the final database
and GDS, every mode (``func``, ``bist``, ``shift``) at the three corners.

============  ========  ======================================================
check         result    figures
============  ========  ======================================================
design        pass      14 of 14
bench         pass      16 of 16, 60 s beside the flow checks
size          pass      2 of 2
structure     pass      7 of 7
antenna       open      53 nets, worst 333.59 on Metal3 at a capture flop's
                        SCE (``u_est1.read_data[32]``), limit 200
crossings     pass      14 of 14
equiv         pass      6 of 6 (scan_en = 0, test_mode = 0)
coverage      pass      3 of 3
placement     pass      3 of 3
parasitics    pass      3 of 3
electrical    open      slow corner: 426 pins over slew (worst 2.57 ns at the
                        covariance macro's A_DIN[36], limit 0.595 ns), 38 over
                        capacitance (worst 455.9 fF, limit 300 fF)
slack         open      setup -2.034 ns in func and bist (slow), 818 of 19,903
                        endpoints, TNS -640 ns: the inverse unit's working
                        register into lane 0's product rows, with a
                        ``sg13g2_nand3_1`` driving 195 fF (2.64 ns edge);
                        hold -0.348 ns slow, -0.294 ns typ, -0.354 ns fast
                        (func and bist); shift hold -1.66 ns from
                        ``tuner2_data[4]`` into ``u_rx_port2.data_in[4]`` D
corners       pass      15 of 15
grid          pass      11 of 11
clocks        open      52 of 9,120 clock pins over 150 ps at the typical
                        corner, worst 453.73 ps at
                        ``u_est5.read_data[3]`` (a capture flop in a pin strip)
constrained   pass      26 of 26
exceptions    pass      3 of 3
sdc           pass      31 of 31
macros        pass      11 of 11
gatesim       pass      22 of 22
power         pass      5 of 5; 141 mW under the workload
routing       fail      6 of 7: nothing fails under the pending row, so the
                        row goes (Min_Area, spacing and top layer all pass)
mutants       pass      2 of 2
ir            pass      2 of 2; 7.82 mV on VDD (0.65%), 6.47 mV on VSS
rtl           pass      6 of 6
lvs           pass      25 of 25, 58 min
drc           pass      863 rules, 0 counted markers; the last extra deck
                        ended after 4 h 4 min (14,630 s), and the check after
                        4 h 23 min; it failed only because the pending row
                        kariba_bf:drc had nothing under it, so the row goes.
                        The back deck's 980 ``Pad.fR`` markers are the kit's
                        bond pads against its I/O cells, which sign-off notes
                        and does not count
============  ========  ======================================================

Against run B (``runs/first_full_pass.rst``) the pin strips took the worst
setup from -4.00 to -2.03 ns and the worst hold from -2.45 to -0.35 ns (func,
slow); the worst path is no longer a macro read. Routing and LVS pass for the
first time.

Project checks beside the sign-off
----------------------------------

``unit_pipeline`` passes (26 s). The floorplan check was stopped after an
hour on the final database (``runs/pin_strips.rst``: its supply nets; the
check was then corrected and reads ``FLOORPLAN CHECK PASSED`` on this
database in 44 s). ``scan_flush`` passes (146 s), ``xprop_synth`` and
``xprop_final`` pass (47 s and 51 s).

Causes read from the reports
----------------------------

- Setup: the placement and tree stages time with the platform's wire
  estimate, and their slack (+0.01 ns after the tree) was 1.07 ns better
  than global routing's and 2.04 ns better than sign-off's. The worst paths
  carry nets of 150 to 330 fF on ``_1`` drivers in the inverse unit and the
  lane array. With global routing's parasitics the stage read -1.06 ns but,
  with ``SKIP_INCREMENTAL_REPAIR = 1``, repaired nothing; the routed ECO timed
  the slow corner without wire load.
- Clock slew: the pin strips are exclusive regions, and clock buffers join no
  group. The worst pin, ``u_est5.read_data[3]`` in the east column's strip at
  x = 2,597 um, hangs directly on the branch buffer ``clkbuf_9_172_0`` at
  x = 1,598 um, whose net spans 1,062 um (odb query on the final database).
- Shift hold: the shift SDC gives the tester's inputs a minimum delay of 0 ns
  against a clock that reaches the port registers through the clk_io tree;
  the path ends at a D pin, which the shift mode does not select.

.. image:: run_c_routed.png
   :width: 600

The picture is the final report's full-layout image of run C
(``final_all``).
