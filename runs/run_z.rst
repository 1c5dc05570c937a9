Runs X, Y and Z: two layout rule faults that sign-off does not show
===================================================================

Two faults were found in the GDS of commit 67eda9e, built from a clean
checkout, that the sign-off command does not show:

* ``pSD.b`` (the kit's extra rules: pSD space or notch at least 0.31 um) at
  (2652.155, 1043.280) um;
* ``TM2.bR`` (space beside a TopMetal2 line wider than 5.0 um, over a run of
  more than 50.0 um, at least 5.0 um) at (1522.56, 339.32) and (1522.56,
  2707.36) um.

Sign-off runs the kit's main deck in every run, and leaves the kit's extra
rules out on a design of this size (``signoff/kariba_bf.toml``, section DRC
DECKS). Runs X, Y and Z are three ``make`` runs on clean clones on a machine
of 15 cores and 47 GiB with no swap, each with ``build/`` a link to an empty
folder under ``/var/cache``.

Run X: the faults on the layout of commit 67eda9e
-------------------------------------------------

Run X is ``make final ECO_REPAIR=0`` on a clean clone of commit 67eda9e, from
01:11. With ``ECO_REPAIR=0`` the routed ECO reports and keeps the routed
database, as it did in run T and in the ECO trials on run T's routed database
(``runs/run_w.rst``). The routed database read as run T's: setup -0.019 ns,
TNS -0.023 ns, hold +0.041 ns, SRAM inputs at most 0.646 of the kit's limits
(``FLW-0950``, ``FLW-0980``). ``6_final.gds`` was written at 02:31.

``pSD.b``. ``scripts/drc_window.py`` cuts a 50 um window round a place out of
a GDS and runs the kit's main deck and its extra rules (``sg13g2_maximal``)
on it, flat. On run X's GDS at (2652.155, 1043.280) it counted one marker,
``pSD.b`` at (2652.155, 1043.280) um, box 2652.070 1043.100 2652.240
1043.460, and listed 446 markers within 3 um of the window's edge, where
shapes are cut, without counting them. Every cell of the kit draws pSD over
its VSS rail, 0.18 um either side of it, and past its left and right edges:
0.07 um for most cells, 0.24 um for ``sg13g2_buf_8`` and 0.30 um for
``sg13g2_ebufn_2`` and ``sg13g2_slgcp_1`` (read from the kit's cell
layouts). The two rows that share a VSS rail therefore draw one pSD band. At
this place rows 181 and 182 share the rail at y = 1043.28 um: row 182 ends in
a filler at 2652.00 um, at the east end of the pin strip of
``u_estimate_store.u_est4``, and row 181 starts with the ``sg13g2_buf_8``
``wire52716`` at 2652.48 um. The site between them lies in a hard placement
blockage in both rows (the channel end in row 181, the pin strip's end cap in
row 182) and is cut by the blockage's edge at 2652.08 um, which is off the
site grid, so filler placement left it empty in both rows: a hole of one site
(0.48 um) in the band, 0.17 um of pSD space beside the ``buf_8``.
``scripts/check_tap_band.tcl`` on run X's ``6_final.odb`` found twelve such
holes, at both ends of the pin strips whose lowest row shares its rail with a
channel row (y = 589.68, 1043.28 and 1549.80 um); the other eleven are
bounded by cells with 0.07 um of pSD past their edges, 0.34 um of space.
None of run X's rows has a free stretch of one site between two cells.

``TM2.bR``. The core ring's two TopMetal2 lines, on its south and north sides,
were 10 um wide and 3 um apart over 2,368 um. The kit's deck, run alone on
that table (``run_drc.py --table=topmetal2``, 125 s on run X's GDS), reported
no marker, and it reports none for two 10 um lines 3 um apart over 200 um
(``tests/cases/tm2_wide_space``), so the deck as installed does not catch this
rule. ``scripts/tm2_wide_space.py`` checks the rule on a whole GDS: on run X's
it reported two markers, 3.000 um at (1522.560, 339.320) and (1522.560,
2707.360) um, the places of the finding.

Changes
-------

* Fill stage (``flow/scripts/tap_band.tcl``, ``fill_blockages.tcl``,
  ``fill_tap_band.tcl``): the hard placement blockages but the process
  monitor's keep-out go before filler placement, which then fills every site
  of every row outside the keep-out; a filler of one site goes into any hole
  of one site left in a band; the stage fails on any hole of one site in a
  band or any free stretch of one site between two cells of a row. The
  routed ECO does the same after its own filler placement. Placement and
  routing are unchanged. On run T's routed database (run X) the fill stage
  now leaves no such hole (trial of the stage on a copy, 26 s).
* Core ring (``flow/scripts/pdn.tcl``): the TopMetal2 lines stand 5 um apart,
  2.5 um outside the core, so the outer line stays 5 um from the pads; the
  TopMetal1 lines keep 3 um and 4.5 um. A trial of the power grid on run X's
  tapcell database changed TopMetal1, TopMetal2 and the vias between them
  only.
* Checks: ``scripts/drc_window.py`` and ``scripts/tm2_wide_space.py``, each
  seen to fail on its bad input in ``tests/cases`` (``tests/layout_rules/run.sh``,
  a CI step); ``tm2_wide_space.py`` runs on the final GDS beside the sign-off
  in ``make signoff``. ``scripts/check_tap_band.tcl`` runs the fill stage's
  check on any database; CI fills its placed database the fill stage's way and
  sees the check pass, then fail with one filler taken out.

Run Y: the whole inner ring moved
---------------------------------

Run Y is ``make signoff`` on a clean clone of commit cf1bcc4, from 02:38. In
that commit the whole inner (VSS) ring moved 2 um towards the core, on all
four sides. Placement was the same as run X's (all 106,274 instances in the
same places), but the Metal1 rails of the west and east sides end on the ring
through via stacks that take Metal2 to Metal5, and 593 of them moved with it.
Global routing then differed from run X's, and the routed database read setup
-0.233 ns (TNS -1.746 ns) and one SRAM input at 0.995 of the kit's limit. The
fill stage removed 40 hard placement blockages and left no hole. Run Y was
stopped in its routed ECO, and commit 610d1c0 moves the TopMetal2 lines only.

Run Z: release 2.1 with both faults mended
------------------------------------------

Run Z is ``make signoff ECO_REPAIR=0`` on a clean clone of commit 610d1c0,
from 04:11: the routed ECO reported and kept the routed database, as the ECO
trials on run T's routed database ended (``runs/run_w.rst``), without their 30
to 45 minutes. A rehearsal of ``.ci/run`` on another clean clone of the same
commit ran beside the flow's first 28 minutes at the lowest priority (7
passed, 0 failed, 27 min 31 s).

Run Z placed every one of its 106,274 instances where run X did, its global
routes (``route.guide``) are run X's byte for byte, and detailed routing gave
the same counts: violations 71, 17, 15 and 0 over its passes, antenna rounds
of 74, 2 and 0 nets, 8,527,693 um of wire and 814,849 vias, as in run T. The
routed ECO read setup -0.019 ns, TNS -0.023 ns, hold +0.041 ns and SRAM
inputs at most 0.646 of the kit's limits, run T's figures.

=====================================  ============  ================================
step                                   time          result
=====================================  ============  ================================
synthesis                              3 min 12 s
global placement                       7 min 51 s
placement repair and legalisation      6 min 0 s
clock tree and its repair              4 min 0 s
global routing and its repair          19 min 59 s   no overflow
detailed routing, 14 threads,          37 min 33 s   antenna rounds of 74, 2 and 0
with antenna rounds                                  nets
fill stage                             30 s          40 hard placement blockages
                                                     removed; no hole of one site
final report                           6 min 31 s
=====================================  ============  ================================

The fill stage's messages:

.. code-block:: text

   [INFO FLW-1010] 40 hard placement blockages removed ahead of filler placement.
   [INFO FLW-1018] 0 fillers of one site close 0 holes in the pSD bands along the VSS rails.
   [INFO FLW-1017] filler placement: no hole of one site in the pSD bands along the VSS rails and no free stretch of one site between two cells of a row

.. image:: run_z_psd.png

The picture (``scripts/zoom_picture.py`` on each final GDS, 6 um round
(2652.2, 1043.28) um, put side by side with ImageMagick) shows pSD in orange,
Metal1 hatched and the cells' outlines: in run X the band along the VSS rail
breaks between the pin strip's last filler and the ``sg13g2_buf_8``; in run Z
fillers fill the former blockage and the band runs on.

Sign-off
--------

``make signoff`` ran its sign-off at 12 threads with the project's checks
beside it, then the BIST window.

.. code-block:: text

   PASS  unit_pipeline  21 s
   PASS  tm2_wide_space  9 s
   PASS  xprop_synth  46 s
   PASS  floorplan  46 s
   PASS  scan_flush  132 s
   PASS  xprop_final  39 s
   PASS  bist_final  385 s
   PASS  signoff_kariba_bf  3567 s
   SIGNOFF OPEN kariba_bf (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels, faults

``slack`` failed as in run T, -0.019463 ns on 3 of 20,453 endpoints in
``func`` and ``bist`` at the slow corner, the same path from
``u_inverse_unit.working[187]`` to lane 0's ``product_rows_q[17]``, and it
stands in ``signoff/pending``. Every other check passed: DRC on the main,
density, front, back and wells decks (3 items, 3,286 s), LVS (25 items),
routing, antennas, electrical, clocks (worst clock slew 77.5 ps), power
151.7 mW, static drop 8.18 mV on VDD and 6.85 mV on VSS (as in run T), coverage,
mutants, the gate-level bench, equivalence, crossings, structure, and
``record`` with 20 of 20 figures, among them the 1,684 excepted endpoints
that the record took from run T. The bench's twelve runs took 53 s. The
BIST window (271.1 to 315.9 us of the ``bist_pad`` run) passed power and drop:
189.4 mW, 9.49 mV on VDD and 7.53 mV on VSS.

On run Z's final GDS and database, beside the sign-off:

* ``scripts/tm2_wide_space.py``: 319 TopMetal2 shapes, 265 wider than 5 um, 0
  markers;
* ``scripts/check_tap_band.tcl`` on ``6_final.odb``: no hole of one site in
  the pSD bands and no free stretch of one site between two cells of a row;
* ``scripts/drc_window.py`` on 50 um windows round (2652.155, 1043.280) um and
  the twelve former holes (x 474.96, 1197.84, 1847.76, 2570.64 um at y 589.68
  um; x 393.36, 1197.84, 1847.76, 2652.24 um at y 1043.28 and 1549.80 um):
  0 counted markers in each of the 13 windows, with 274 to 453 markers each
  within 3 um of the window's edge, where shapes are cut, not counted (run X,
  the same window round (2652.155, 1043.280) um: the one pSD.b marker).

Open
----

* Setup: -0.019 ns stands in ``signoff/pending``. Run Z's routed ECO only
  reported; the ECO's repair on this routing left 29 nets without wires in
  its last trials (``runs/run_w.rst``), and that fault is not found.
* The kit's extra rules ran on 13 windows, not on the whole die
  (``signoff/kariba_bf_extra.toml``, over four hours).
* ``make views`` was not run on run Z's layout.
