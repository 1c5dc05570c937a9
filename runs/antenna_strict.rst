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

Not done: naming the net of run I's four gates from the database and giving
it a diode or a layer change; the look at the one net on run D beyond its
ratios.
