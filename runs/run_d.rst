Run D: release run with the fitted wire model and repeater rows
================================================================

Run D is ``make signoff`` on a fresh clone of commit 6e8d823 (RTL of commit
a33e484), with ``build/`` empty, from 00:26 to 01:45 for the flow (synthesis
to the GDS with seal ring and fill, 79 minutes) and from 01:45 for the
sign-off. It is the first whole run with the closure flow of a46ffca: wire
parasitics fitted to sign-off's extraction (``runs/rc_fit.rst``), repeater
rows in the macro channels, the port registers in the edge strips, repair of
every failing endpoint at placement, after the tree and on the global routes,
and antenna repair after detailed routing.

Flow
----

Slow corner, flow SDC, the fitted wire model. Placement uses ideal clocks and
the later stages propagated clocks; the routed row is the routed ECO stage,
which reads the extraction per corner as sign-off scales it.

==========================  ========  ========  ========  ===========================================
stage                       WNS (ns)  TNS (ns)  hold      notes
==========================  ========  ========  ========  ===========================================
placement                   +0.19     0.00      -0.59     largest legalisation move 189 um
clock tree                  -0.08     -0.10     +0.05
global route                -0.31     -1.38     -0.04     no overflow; 727 setup endpoints repaired
detailed route              n.r.      n.r.      n.r.      0 violations; 8.18 m of wire, 776,364 vias
routed (ECO stage)          +0.106    0.000     +0.001    ``FLW-0951`` keeps the routed database
==========================  ========  ========  ========  ===========================================

Stage times: synthesis 2 min 27 s, placement 12 min, clock tree 3 min, global
route with repair 20 min 48 s, detailed route with antenna repair 30 min 19 s
on 14 threads, final report 5 min 27 s.

Antennas: detailed routing left 50 nets over the ratio; the route stage's
hook (``flow/scripts/drt_antennas.tcl``) put in 68 diodes and routed again,
then one net was left, and its second round cleared it. The stage's own check
then read ``Found 0 net violations``.

The floorplan check passed on the final database: 1,053 repeaters and 5 cells
of the macros' own logic below the pin strips, 25 port registers of 26 west
and east signal pads in the edge strips (``irq`` is driven by logic, not a
register), utilisation 58.9% with the routed cells.

Sign-off
--------

The sign-off's main process was stopped by the kernel's out-of-memory killer
after 902 s (``Out of memory: Killed process 20682 (python3)``, 18 GB), while
a background run of the extra DRC rules, two antenna deck runs and the next
release run's synthesis were using the rest of the 47 GB. The checks that had
ended by then stand as below; routing, ir, drc, mutants, rtl and goals were
run again on the same database with their own output folder
(``build/signoff/kariba_bf_rest``, 49 min), and lvs was not run again here.

============  ========  ======================================================
check         result    notes
============  ========  ======================================================
design        pass      14 of 14
bench         pass      16 of 16
size          pass
structure     pass      7 of 7
antenna       pass      no net over the ratio; failed only on its stale
                        pending row, which is gone
crossings     pass      14 of 14
equiv         pass      6 of 6
coverage      pass      3 of 3
grid          pass      11 of 11
placement     pass      3 of 3
parasitics    pass      3 of 3
electrical    open      14 SRAM input pins over their 0.595 ns slew limit at
                        the slow corner (worst 0.651 ns at the covariance
                        macro's ``A_DIN[10]``); ``clkbuf_0_pad_spi_sck``
                        drives 16 tree buffers against a fanout limit of 8
slack         open      func and bist pass at every corner (setup +0.106 ns
                        slow, hold +0.001 ns fast); shift hold -1.589 ns on
                        111 endpoints, all of them clock domain crossings
corners       pass      15 of 15
power         pass      5 of 5
gatesim       pass      22 of 22
clocks        open      12 of 9,120 clock pins over 150 ps at the typical
                        corner (run C: 52), worst 252.7 ps at
                        ``u_est2.read_data[7]``
constrained   pass      26 of 26
exceptions    pass      3 of 3
sdc           pass      31 of 31
macros        pass      11 of 11
routing       pass      6 of 6 (rerun)
ir            pass      2 of 2 (rerun): 7.82 mV on VDD, 6.48 mV on VSS under
                        the workload
rtl           pass      6 of 6 (rerun)
drc           pass      3 of 3 (rerun): main, density, front, back and wells
                        decks without a counted marker; the extra rules were
                        left out
mutants       pass      2 of 2 (rerun), on run D's RTL (commit a33e484)
goals         error     the rerun held neither the bench nor the layout
                        checks, so it measured neither goal's figure (die
                        area, symbol I/O cycles); not judged for run D
lvs           not run   the rerun left it out to keep memory for the next
                        release run
============  ========  ======================================================

The BIST window (``signoff/kariba_bf_bist.toml``, power and ir only) passed:
139.3 mW, 7.64 mV on VDD and 6.32 mV on VSS.

Worst paths
-----------

Worst setup and hold slack of each mode and corner from sign-off's timing
(``build/signoff/kariba_bf/timing/MODE/CORNER/sta.tsv``), in ns. Shift is
given with the SDC of run D and with the crossing exceptions that followed
it (``build`` of a second ``signoff run --only slack,sdc,exceptions,constrained``
on run D's database from commit 9d1cef8, in which slack passed every item but
its stale pending row).

======  =======  =======  ===============================================================================
mode    corner   setup    hold, and the worst path's ends
======  =======  =======  ===============================================================================
func    slow     +0.106   +0.193 ``u_inverse_unit.working[188]`` to ``working[189]`` SCD
func    typ      +3.429   +0.068 same path
func    fast     +4.142   +0.001 same path
bist    slow     +0.106   +0.193 same path
bist    typ      +3.429   +0.068 same path
bist    fast     +4.142   +0.001 same path
shift   slow     +13.288  -1.589 ``u_regs.config_toggle`` to ``u_regs.u_sync_core.stage[0]`` D;
                          +0.193 with the crossing exceptions
shift   typ      +15.231  -1.045; +0.068 with the crossing exceptions
shift   fast     +16.362  -0.762; +0.001 with the crossing exceptions
======  =======  =======  ===============================================================================

The worst setup path at the slow corner runs from the lane microcode's
``select_a_0[11]`` into lane 0's ``product_rows_q[13]``, through the operand
crossbar. Run C's worst path (the inverse unit's ``working[88]`` into the
product rows, -2.034 ns) now has positive slack: the nand3 that drove 195 fF
with a 2.64 ns edge was buffered by the repair on the fitted estimate.

Causes of what is open
----------------------

- Shift hold: the shift SDC timed the function mode's asynchronous crossings
  (SPI configuration words into the core, Gray pointers into synchronisers,
  status toggles) as paths of one tester clock. Every one ends at a D pin
  that ``scan_en`` deselects. The shift SDC now gives them the function mode's
  hold exceptions, and no other path between the trees loses its check.
- Macro input slew: the antenna diodes that global routing adds with a 30%
  ratio margin, and the 68 diodes after detailed routing, load long nets into
  the macros after the stage's own slew repair. Slew is now repaired again
  after the global-route diodes.
- Fanout: on the small spi_sck domain the tree builder dropped the middle
  levels, so its root drove 16 buffers. Tree nets over a fanout of 8 are now
  split by position behind one more buffer.
- Clock slew: the pin-strip capture flops and clock gates of ``u_est2``,
  ``u_est3``, ``u_est5`` and ``u_inv`` hang directly on north-band branch
  buffers (``clkbuf_9_*``) 200 to 500 um away across a macro, for example
  ``u_est2.read_data[7]`` at (492, 1304) on ``clkbuf_9_2_0`` at (768, 1784)
  (odb query on the final database with sign-off's typical extraction). Not
  yet fixed: a leaf buffer in the repeater rows beside each strip.

.. image:: run_d_routed.png
   :width: 600

The picture is the final report's full-layout image of run D
(``final_all``).
