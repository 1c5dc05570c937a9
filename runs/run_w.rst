Run W: release 2.1, routed ECO on run T's database, stopped
===========================================================

Run W is ``make signoff`` on a clean clone of commit a4ada68, with ``build/``
a link to an empty folder under ``/var/cache``, on a machine of 15 cores and
47 GiB with no swap, from 09:24. Against run T (``runs/run_t.rst``) only the
routed ECO had changed, so the run was to show the ECO's repair on the same
routed database. At 10:19, during detailed routing, the clone was moved on to
commit 668ce34, which changes only ``flow/scripts/eco.tcl`` (no earlier step
reads it), so that its ECO stage would run that commit's script. The run was
stopped at 11:13, in the routed ECO's last clean-up round, once its counts
had shown why the clean-up rounds read the same short again (below). It gave
no sign-off verdict.

Before it, runs U and V (clean clones of commits f2cf1ec and f438ef4) were
started at 07:17 and 07:56 and stopped during routing, when trials of their
ECO scripts on run T's routed database had failed; they gave no figures.

Flow
----

=====================================  ============  ================================
step                                   ended         result
=====================================  ============  ================================
synthesis and scan replacement         09:27:23
floorplan                              09:27:53
placement and its report               09:40:58
clock tree                             09:45:16
global routing                         10:06:10
detailed routing and fill              10:39:20      ``5_3_fillcell.odb`` byte for byte
                                                     the same as run T's; its
                                                     ``3_place.odb`` too
routed ECO                             11:13         stopped (below)
=====================================  ============  ================================

The routed ECO read:

.. code-block:: text

   [INFO FLW-0950] routed: setup -0.019 ns, TNS -0.023 ns, hold 0.041 ns
   [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
   [INFO FLW-0952] 15 nets touched by the repair, 0 wires removed: ...
   [INFO FLW-0956] 416 neighbour nets within 10 um of the changed cells, by their cells or their guides, lose their wires and keep their guides.
   [INFO FLW-0948] Repair: no marker on the 431 nets the stage routed; 100 markers among wires it did not route.
   [INFO FLW-0986] ECO antenna round 1: 4 nets over the ratio.
   [INFO FLW-0994] Antenna round 1: 2 markers on the nets the stage routed; round 1 frees 2 nets: u_core.u_pipeline/net32529 u_core.u_pipeline/net40390.
   [INFO FLW-0994] Antenna round 1: 2 markers on the nets the stage routed; round 2 frees 124 nets: ...
   [INFO FLW-0999] Antenna round 1: 1 diodes asked 3.0 um to the side: eco_diode_4 at 1795.68, 1712.34 um.

The router's own count of violations at the end of each pass was 100 after
the repair's pass, 202 after the antenna pass and 302 after the first
clean-up round. Each pass adds the same hundred markers among fixed wires to
those of the passes before, with the router's marker categories removed from
the database before each pass (commit 668ce34); the diode short of the
antenna pass is carried in the same way. 302 is 3 x 100 + 2: the short was
not found again after the first clean-up round, and the stage read the
carried one. Commit 8e1e081 reads a pass's own markers as the occurrences in
its report beyond those of the report before it.

ECO trials on run T's routed database
-------------------------------------

Before, beside and after run W the routed ECO ran six times on a copy of run T's
routed database (its ``5_3_fillcell.odb`` with the stage's SDC files, the
extraction of ``eco_extract.tcl`` and then ``eco.tcl`` through the flow's
``run`` target at 8 threads, about 20 to 50 minutes each). Run T's routed
database is the one that run W's flow made again (same routed slack, same
repair), so the trials foretold run W's stage.

=======  ===============================  ==========================================================
trial    ECO script                       result
=======  ===============================  ==========================================================
1        commit f2cf1ec, fixed nets in    the repair's six pin swaps routed clean; the antenna round
         own markers given new global     gave diodes to four nets and left one Metal2 short between
         routes by reconnecting a pin     ``net46985`` (a diode's net) and ``net41385``, a fixed
                                          wire; the incremental global route gave ``net41385``,
                                          a net without guides, no route (FLW-0996), and the
                                          stage kept the routed database
2        trial 1 with the cleared         the clean-up rounds freed the two nets; the report read
         guides kept in the session       the same short after each of them; stopped in the third
         (``eco_guides.tcl``)             round
3        commit f438ef4 (a pin swap       21 nets routed again with no marker; one net over the
         frees no neighbours)             antenna ratio, its diode routed clean; after the ECO
                                          setup -0.106 ns, TNS -0.293 ns, worse than the routed
                                          -0.019 ns, so the routed database was kept
4        trial 3 with pin swaps off       five cells sized up (+0.044 ns in the repair's
                                          estimate), 604 neighbour nets, routed with no marker;
                                          three nets over the antenna ratio; the same kind of
                                          diode short was read after every clean-up round
5        commit a4ada68 (a resized cell   416 neighbour nets (the cells that the legaliser
         that stays in place frees no     moved), four nets over the antenna ratio, one diode
         neighbours; a diode next to a    short between ``net32529`` and ``net40390``; the diode
         marker that stays is moved)      was moved 5.8 um, and the report still read the short
6        commit 8e1e081 (a pass's own     as trial 5 up to the antenna pass; the report after the
         markers are those beyond the     first clean-up round held 302 markers, 202 of them
         report before it)                carried and 100 among fixed wires, so the round had
                                          mended the short; no net over the antenna ratio after
                                          it, 15 ECO diodes; but 29 signal nets had no wires,
                                          against none on the routed database, and the stage kept
                                          the routed database (FLW-0990)
=======  ===============================  ==========================================================

Trial 5's last report held each of the hundred markers among fixed wires five
times and the diode short once: the router writes the markers of every
earlier pass of the session into its report again. The short had therefore
been mended by the first clean-up round, and the stage read the one carried
from the antenna pass. Trials 2 and 4 read the same kind of short after
every round; their reports were overwritten, so whether it was carried there
too was not seen. Commit 668ce34 removed the router's marker categories from
the database and deleted the report before each pass; run W showed that the
carrying goes on (above), and commit 8e1e081 reads a pass's own markers as
the occurrences beyond those of the report before it, and keeps the routed
database if a marker of that report is missing.

Trial 3 showed that the repair's estimate for pin swaps does not hold on the
routed database: +0.050 ns in the estimate, -0.106 ns once routed and
extracted. A likely cause, not examined further, is that a net's extracted
parasitics end at the pins that its wires reach, while a swap moves the net
to another pin. Pin swaps are off from commit a4ada68. The cells of the
failing path have no larger size in the kit (``a221oi_1``, ``nand3_1``), so
the repair sizes up other cells of the path, and its buffering found no
global route for the nets it tried (RSZ-0075).

Trial 6 is the first in which the ECO's routing ended with no marker on its
own nets, and it shows the next fault: 29 signal nets without wires after the
clean-up round's pass. Trial 3, with two passes and no clean-up round, left
none. Which nets they were was not written, so the cause is not known. Commit
2def769 makes the stage list such nets and write the rejected database as
``5_route_eco_rejected.odb``. A seventh trial, with that script, repeated trial 6
to the same 29 nets and listed them (FLW-0944): among them ``_057300_`` and
``net44445``, the output and other input of the ``nand2_2`` beside the
diode short, ``net32528`` and ``net32531`` of ``net32529``'s buffer tree, and
nets of cells near them, so the nets lost their wires around the diode and
the nets that the clean-up round freed. Which step removed their wires (the
antenna round's incremental global route, or the router's third pass) was not
found; ``5_route_eco_rejected.odb`` of that trial holds the result. The ECO's slack on
a routed and extracted result with sizing has therefore not been measured.

Open
----

* Release 2.1 is still not signed off; run T's setup miss of -0.019 ns stands
  in ``signoff/pending``.
* The routed ECO's 29 unrouted nets after a clean-up round (trial 6).
* One clean ``make signoff`` of the commit whose ECO passes a trial on run T's
  routed database, then ``make views`` on its layout.
