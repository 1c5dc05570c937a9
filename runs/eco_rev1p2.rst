Release 1.2: REVISION 0x0102 as a metal-only ECO
================================================

Release 1.2 changes REVISION (SPI address 0x08) from 0x0101 to 0x0102 on
release 1.1's final database, in metal and vias only. The RTL and bench
changes are the patches ``eco/rev1p2/rtl.patch`` and
``eco/rev1p2/bench.patch``, which ``eco/rev1p2/source.sh`` applies on top of
release 1.1's sources in a copy (``build/rev1p2``). The layout change is
``make rev1p2-eco``: three sessions on release 1.1's ``6_final.odb``
(``eco/rev1p2/eco.tcl``, ``route.tcl``, ``splice.tcl``), then release 1.1's
timing comparison script, the final report, seal ring, GDS and fill. This
record gives the trials on run K's release 1.1 database that chose the
method, and release 1.2 as run N built it and its sign-off judged it
(``make signoff`` on a clean clone of commit 90485cc, ``runs/run_n.rst``).

The change
----------

0x0101 to 0x0102 changes bits 0 and 1, one each way, so both kinds of tie
swap are used:

- bit 0 (1 to 0): the A1 input of ``revision_mux_0`` moves from
  ``revision_high_0`` (``sg13g2_tiehi``, pin ``L_HI``) to ``revision_low_0``
  (``sg13g2_tielo``, pin ``L_LO``)
- bit 1 (0 to 1): the A1 input of ``revision_mux_1`` moves from
  ``revision_low_1`` to ``revision_high_1``

The net keeps its name (``revision_value_0``, ``revision_value_1``). The tie
cell that it leaves stands unconnected beside the mux, as the other one did
in release 1.1, so a later minor number can swap the bit back. ``eco.tcl``
first reads REVISION back from the ties (each bit's net must be driven by
exactly one of its pair) and stops unless it reads the start revision
(0x0101), then changes only the bits that differ.

The bench patch expects 0x0102 where release 1.1's bench expects 0x0101 (in
the first frame after reset, among the reset values, and after writes to
read-only and unmapped addresses). With only the bench patch on release 1.1's
sources (``bash tb/run.sh spi`` in the copy), it fails as it should:

.. code-block:: text

   BENCH FAIL 8.218 us [spi]: REVISION in the first frame after reset: register 0x08 read 0x0101, expected 0x0102 under mask 0xffff
   BENCH FAIL 23.743 us [spi]: reset value REVISION: register 0x08 read 0x0101, expected 0x0102 under mask 0xffff
   BENCH FAIL 109.993 us [spi]: after writes to read-only registers REVISION: register 0x08 read 0x0101, expected 0x0102 under mask 0xffff
   BENCH FAIL 146.218 us [spi]: after writes to unmapped addresses REVISION: register 0x08 read 0x0101, expected 0x0102 under mask 0xffff
   BENCH FAIL: 4 errors

With both patches the ``spi`` run passes, and ``signoff run
signoff/kariba_bf_rev1p2.toml --only lock,design,bench`` (the CI step) passes
its 16 bench items in 38 s.

How the two nets are routed
---------------------------

Three ways were tried on run K's release 1.1 database, each judged by the
router's own report:

1. The changed nets routed in the patched database itself, with box guides on
   Metal1 and Metal2 for them and no guides on any other net, and no rule
   lifted (``eco/rev1p2/trials/direct_route.tcl``). The router's first pass
   reported 207 markers over the die (Metal1 88 and Metal2 100 spacing,
   Metal3 8, Metal4 1, 6 shorts, 4 rechecks). Its later passes route again
   the nets at markers, so they take up nets that the change does not touch,
   and the trial was stopped in the second pass, before the router writes
   where the markers lie. Release 1.1's record found markers of this kind at
   the tapered pin ends of the clock nets with a non-default rule, and
   release 1.1 lifted the rule while routing, which made sign-off
   count 61 clock nets as rerouted; release 1.2 does not use that.
2. A scratch session from the patched DEF with every other net held (made
   special, each of its wire's shapes a special wire of the same layer and
   box, each via the same via at the same place), the changed nets with
   guides on Metal1 and Metal2 and the router's default layers. It routed
   both nets in a minute but left two shorts on Metal2 between
   ``revision_value_1`` and ``_00198_``: ``_00198_`` (the A0 input of
   ``revision_mux_7``, routed by release 1.1's ECO) runs a vertical Metal2
   wire at x = 1,460.64 um straight over ``revision_high_1``'s output pin,
   which leaves the pin no way up through Metal2.
3. The same session with the routing layers set to Metal1 to Metal3
   (``set_routing_layers -signal Metal1-Metal3``): the router leaves the pin
   of ``revision_high_1`` on Metal1 under ``_00198_`` and climbs beside it.
   0 markers. This is ``route.tcl``.

Metal3 and Via2 change in any case, because release 1.1's wire of
``revision_value_1`` ran on Metal3 through Via2 and is removed; Metal1 and
Via1 change with every via on a pin. So the routing may use Metal1 to Metal3
without changing another mask, and Metal4 and above stay out of reach.

``splice.tcl`` then reads the two nets' paths from the scratch session's DEF
(layers, points, vias and patches; anything else in a path stops it) and
writes them into the patched database with the same points and vias. Every
other net keeps its wire in the database as release 1.1 left it, since the
patched database is never routed.

Release 1.2 in run N
--------------------

Run N (``runs/run_n.rst``) built release 1.2 on its own release 1.1, whose
REVISION cells stand elsewhere than in run K's (for example ``revision_high_1``
at x = 1,459.2 um), since release 1.1's ECO places its cells where the
routing of each rebuild leaves room. The tool's own lines:

.. code-block:: text

   [INFO FLW-0985] REVISION as built: 0x0101; start revision 0x0101, new revision 0x0102.
   [INFO FLW-0987] Bit 0: revision_value_0 moves from revision_high_0 to revision_low_0; its wire is destroyed.
   [INFO FLW-0987] Bit 1: revision_value_1 moves from revision_low_1 to revision_high_1; its wire is destroyed.
   [INFO FLW-0991] 108130 nets held as special wiring: 773898 wire boxes and 783313 vias.
   [INFO DRT-0199]   Number of violations = 2.     (passes 0 to 3; 0 after pass 4)
   [INFO FLW-0993] 0 router markers, 0 of them on the changed nets.
   [INFO FLW-1006] revision_value_0: 8 paths written, on Metal1 Metal2 Metal3 Via1 Via2.
   [INFO FLW-1006] revision_value_1: 8 paths written, on Metal1 Metal2 Metal3 Via1 Via2.
   [INFO ANT-0002] Found 0 net violations.

Masks. ``6_eco_layers_removed.txt`` and ``6_eco_layers_added.txt`` both list
Metal1, Metal2, Metal3, Via1 and Via2 for each of the two nets: on run N's
release 1.1 both old wires used Metal3, so the masks that change are Metal1,
Via1, Metal2, Via2 and Metal3, and sign-off's ``frozen`` found every other
layer (Metal4, Metal5, TopMetal1, TopMetal2, Via3, Via4, TopVia1, TopVia2)
and the base layers unchanged.

Frozen figures (sign-off, ``signoff/kariba_bf_rev1p2.toml``):

=================  =======  ==========  ======================================
figure             run N    goal        note
=================  =======  ==========  ======================================
ports, pins, pin   0        0 changes   ``[frozen] keep``, 15 of 15 items pass
order, outline,
placement, clock
tree, base layers
cells_added        2        0           open, ``tool:`` row: the two spares
                                        that the change connects
cells_removed      2        0           open, ``tool:`` row: the two ties that
                                        it leaves unconnected
cells_moved        0        0
cells_resized      0        0
nets_rerouted      2        at most 2   ``revision_value_0``, ``revision_value_1``
=================  =======  ==========  ======================================

Slack before (run N's release 1.1) and after (release 1.2), from the ECO's
timing script and from sign-off:

=============================  ================  ================
figure                         release 1.1       release 1.2
=============================  ================  ================
flow setup / hold (ns)         +0.342 / +0.082   +0.342 / +0.082
REVISION paths setup / hold    +2.921 / +0.302   +2.921 / +0.302
sign-off setup, slow (ns)      +0.342461         +0.342461
sign-off hold, fast (ns)       +0.082193         +0.082193
power (mW), drop (mV)          148.283, 8.194    148.283, 8.194
vias                           783,321           783,321
=============================  ================  ================

Sign-off gave ``SIGNOFF OPEN kariba_bf_rev1p2 (not signed off): 29 passed;
open: goals`` and recorded its first rows in ``runs/signoff.csv`` (16
figures). The project's checks on its final netlist (floorplan, scan flush,
four-state reset, BIST) and its BIST-window power run passed.

Not done or not met:

- the goals ``cells_added`` and ``cells_removed`` (2 against 0) are open, as
  above; sign-off 1.6d counts them as the earlier version did
- release 1.2 was not built on run K's release 1.1, the released database,
  which did not outlive its machine; on run N's rebuild its base layers are
  run N's, not release 1.1's as signed off
- the kit's extra DRC rules and ``make views-rev1p2`` were not run on run N's
  release 1.2

