Pin strips trial
================

A trial of the placement scripts of commit a253693 on run B's synthesis and
floorplan database (``2_1_floorplan.odb`` of run B, commit 4743b47 with the
flow commits named in ``first_full_pass.rst``), from the macro placement step
through the clock tree, four threads. It decided the placement fix that the
third release run (run C) carries.

Diagnosis
---------

Run B's sign-off (``first_full_pass.rst``) missed setup by 4.00 ns on the
inverse macro's read. The same path timed by OpenROAD alone with the slow
Liberty, the function SDC and sign-off's slow SPEF read -4.06 ns, and with the
flow's own SPEF -3.41 ns, so the flow's routed figure of +1.8 ns was not the
path's slack at the slow corner; the cause is in the layout, not in the
constraints. Cell locations in run B's final database:

======================================  ==================  ===================
cell                                    location (um)       note
======================================  ==================  ===================
inverse macro ``u_inv.u_macro``         1857.6 .. 2642.1,   pins on its bottom
                                        1576.3 .. 1767.6    edge
read gate ``_279854_`` (nand2_1)        2111.0, 1561.1      pin strip, below
next gate ``_279855_`` (o21ai_1)        2105.3, 1787.9      above the macro
clock gate ``u_gate_function.u_cell``   2236.3, 1890.0      120 um above it
======================================  ==================  ===================

The read gate in the pin strip drove 379 fF round the macro to the capture
flop above it (2.63 ns, 3.5 ns edge), and the clock gate (sg13g2_slgcp_1)
drove the macro's clock pin through 320 fF with a 2.0 ns edge (2.7 ns at the
pin), which stretched the macro's access from 6.4 ns (Liberty, edges up to
0.6 ns) to 7.7 ns.

Fix
---

``pin_strips.tcl`` now moves, besides the tie cells and first read gates, the
wrapper's capture flop behind each read gate (directly or through one more
gate) and the wrapper's clock gates under the macro's pins, into the strip's
exclusive region; ``blockages.tcl`` makes each strip four whole rows
(``PIN_STRIP_ROWS``), snapped to the row grid; ``place_timing.tcl`` repairs
slew and capacitance again after the move, with 20% margins
(``SLEW_MARGIN``, ``CAP_MARGIN``).

Two failures on the way, both fixed in the same commit:

- ``[ERROR DPL-0017] cannot place instance u_core.u_pipeline/u_covariance_unit.u_cov.u_macro_859``:
  the region's box was read from the strip blockage after
  ``dbBlockage_destroy``, so it began at x = 0. The edges are now read first.
- ``[WARNING DPL-0008] Region placement check failed (9)`` then
  ``[ERROR DPL-0033]``: nine capture flops of the strips' last pins
  (for example ``u_est0.read_data[63]``) were left across a strip's end,
  where the rows run on. A 4.8 um placement blockage now closes each end.

Figures
-------

``[INFO FLW-0932] 1428 tie cells, 975 read-data gates, 399 capture flops and
30 clock gates moved under the macros' pins.`` The ten strips hold 576 capture
flops; the other 177 are reached through a buffer that repair put in at the
resize step, which the script does not follow.

=================================  =============  ======================
figure (slow corner)               run B          trial
=================================  =============  ======================
placed WNS / TNS (ns), func SDC    -0.97 / -1.15  -0.08 / -0.08
tree, before repair: setup / hold  -1.04 / -1.65  -0.87 / -1.82
tree, after repair: setup / hold   -0.38 / +0.05  +0.01 / +0.04
setup endpoints repaired at tree   22             5
hold buffers at tree               552            277
placed standard cells              not recorded   98,229 (1,383,716 um2)
=================================  =============  ======================

Placed and tree figures are from ``3_place_timing.rpt`` and the tree stage's
``report_worst_slack`` lines (flow SDC, slow and fast Liberty). The worst
placed path is now ``u_est2.read_data[31]``, one of the flops that stayed
outside the strip: 6.77 ns access, then the read gates and two wire buffers,
-0.085 ns. The trial was not routed.

.. image:: pin_strips_placed.png
   :width: 600

The picture is the trial's placed database (``3_place.png`` of the flow's own
report); the red bands under the macros are the pin strips.

Floorplan check after the strips
--------------------------------

The CI rehearsal of commit 66f4637 (clean clone, empty home, ``.ci/run``)
failed at ``make check-floorplan``: ``FAIL: 798 cells in the macro channels
outside their macro's pin-strip group``. The check let a strip cell stand only
if it shared a net with its macro; the 399 capture flops and the 399
``sg13g2_o21ai_1`` gates before them reach the macro through one or two other
members of the strip's group, so the check had not followed the strips' new
contents. The check now marks, from each upper macro, the members of its
strip's group within two steps through other members, and takes only those.
On the same placed database it reads ``ok: 10 macro channels hold only the
2824 pin-strip cells of their macros`` (5.6 minutes for the whole check). A
bad input seen to fail: the first ungrouped ``sg13g2_inv_1`` (``_05239_``)
moved onto a strip member's location and the database written again gave
``FAIL: 1 cells in the macro channels outside their macro's pin-strip group,
such as _05239_``.

On run C's final database (``runs/run_c.rst``) the check, which ``make
signoff`` runs there, still ran after an hour and was stopped: each strip
member's supply pins led it to list every pin of ``VDD`` and ``VSS``. Supply
nets are now passed over; the whole check then takes 44 s on the final
database. Three further misses on that database came from the routed stages,
not from the floorplan: the utilisation counted filler cells (90.9%), the
chains stopped at the tree stage's ``sg13g2_dlygate4sd3_1`` hold cells, and
3,461 antenna diodes in the channels counted as logic. Filler and decap cells
now count as free area (57.9%), delay cells are followed like buffers, and
diodes are counted apart in the channel line: ``ok: 10 macro channels hold
only the 2824 pin-strip cells of their macros, and 3461 antenna diodes`` and
``ok: 4 chains of 2280 2280 2279 2279 flops``. On the CI rehearsal's placed
database the check reads as before, with 0 diodes.
