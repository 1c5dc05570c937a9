Antenna deck with diodes counted where they protect
===================================================

The kit's antenna deck passes a gate whose net holds any diode, even one that
only a higher metal joins, so it passes most of the nets that the macro-pin
diodes cover. ``scripts/antenna_strict.sh`` writes a copy of the deck into its
output folder with that rule dropped and a net's ratio set to zero only where
a diode of over 0.16 um2 is on the layer being checked, runs it in KLayout on a
GDS and lists the markers. The copy is made at run time from the kit's deck
and is not kept in the repository.

.. code-block:: sh

   bash scripts/antenna_strict.sh build/kariba_bf/results/ihp-sg13g2/kariba_bf/base/6_final.gds kariba_bf DIR

Both runs below took 1 h 27 min to 1 h 36 min on one thread each, beside a
release run.

==========  ==========  =======  =============================================
GDS         gates over  markers  worst ratio (limit 200)
==========  ==========  =======  =============================================
run C       126         552      585.1 (Metal1 to Metal4), 540.1 on Metal4
run D       2           8        200.7 (Metal1 to Metal4), 196.0 on Metal4
run I       4           16       200.16 (Metal1 to Metal4), 192.2 on Metal3
==========  ==========  =======  =============================================

Run C had no antenna repair after detailed routing, and sign-off counted 53
nets over the ratio there; the strict deck shows 126 gates. On run D, whose
route stage repairs antennas after detailed routing and whose sign-off found
no net over the ratio, the strict deck flags two gate inputs on one net, at
x = 1,436.3 um and y = 1,508.8 and 1,510.7 um, at a cumulative ratio of 200.7,
0.35% over the limit. Each marker repeats on every layer above Metal4 because
the check is cumulative. The run on run C's GDS is the script's failing
input; the run on run D's GDS is the record of the closing layout so far.

Run I's GDS (the closing layout, ``runs/run_i.rst``), on one thread at
the lowest priority beside sign-off, took 2 h 35 min (00:06 to 02:41) and
ended ``FAIL: 16 antenna markers``: four gate inputs at x = 2,242.1 to
2,243.1 um and y = 1,542.9 to 1,549.0 um, each at a cumulative ratio of
200.13 or 200.16 from Metal1 to Metal4 (0.08% over 200), with equal Metal2,
Metal3 and Metal4 ratios (3.03, 192.20 and 4.21), so most likely gates of
one net; Metal3 gives almost all of it. Each marker repeats on Metal5,
TopMetal1 and TopMetal2 because the check is cumulative. Sign-off's
``antenna`` check counts no net over the ratio on the same layout.

The net, named from run I's final database
--------------------------------------------

OpenROAD on run I's ``6_final.odb``, listing the signal pins of the cells
whose outlines touch x = 2,238 to 2,247 um and y = 1,539 to 1,553 um, and
then the net's pins and routes (``6_final.def``):

* The four gates are the inputs ``A`` of ``u_core.u_pipeline/place38503``
  (``sg13g2_buf_2``, at 2,241.1, 1,542.2 um) and ``place38504``
  (``sg13g2_buf_1``, at 2,241.6, 1,546.0 um), both on net
  ``u_core.u_pipeline/net38504``. Each buffer input has one n and one p gate.
* The net's driver is ``place38505`` (``sg13g2_buf_4``) at x = 1,463.0 um,
  a placement repair buffer in the tree that carries a BIST memory enable
  (its next stage drives ``A_BIST_MEN`` of ``u_estimate_store.u_est0``).
* The route leaves the driver on Metal2 and Metal3, crosses 396 um on Metal5,
  drops through Metal4 at x = 1,864.8 um and runs 378.2 um on Metal3 to the
  two loads. While Metal3 is etched, that segment joins the two gates and no
  diffusion: the driver joins it only through Metal5.

``check_antennas -net u_core.u_pipeline/net38504 -verbose`` on the same
database gives the same Metal2, Metal3 and Metal4 ratios as the deck (3.03,
192.20, 4.21) and a cumulative ratio of 199.44 at Metal4, 0.28% under 200,
so the route stage's antenna repair, which repairs only what its check flags,
left the net. OpenROAD does not count the Metal1 of the pins, which the deck
adds (0.72), and that takes the deck's sum to 200.16. No margin is set in the
repair after detailed routing (``flow/scripts/drt_antennas.tcl``); global
routing repairs against a 30% margin (``flow/scripts/grt_report.tcl``), before
a second slew repair and an incremental global route; which later step left
the net at this ratio was not traced.

Not done: a repair. A margin on the repair after detailed routing, or a
diode at the loads, changes the layout and needs a new ``make signoff`` run;
neither was run. The one net on run D was not looked at beyond its ratios.
