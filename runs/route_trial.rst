Clock tree and global route trial on the second placement
=========================================================

Before any RTL change of this round, the second placement's database (commit
7dbfc9c) went through the clock tree and a global route, to see how the later
stages behave at this size. The clock tree step ran with the new settings
(cluster size 8, buffer distance 100 um, the SDC read again after the tree) and
hold repair only, since setup was still 7 ns short.

.. code-block:: none

   [INFO CTS-0011]  Clock net "pad_clk_core_regs" for registers has 7751 sinks.
   [INFO CTS-0019]  Total number of sinks after clustering: 1523.
   [INFO CTS-0102]  Path depth 12 - 13
   Clock clk_core   4.04 source latency ... -2.00 target latency u_rx_buffer2...u_gate_read
   [INFO RSZ-0032] Inserted 117 hold buffers.
   worst slack max -6.97   worst slack min 0.04
   Elapsed time: 8:37

The tree is an H-tree of ``sg13g2_buf_16`` with about 4 ns of insertion delay
on ``clk_core``. The macros' clock gates hang on a separate macro tree about
2 ns earlier than the registers, which gives the SRAM read paths 2 ns more and
the write paths 2 ns less.

Global route
------------

With the floorplan's flat layer adjustment of 0.3, global routing still had
overflow after 15 of its 30 extra iterations (about 1.5 minutes each), and was
stopped. A second try with Metal2 0.65, Metal3 0.5 and 0.15 above, and 4,136
antenna diodes at the macros, was also stopped after three rounds of eight
iterations. Pin access alone took about 10 minutes.

The placement picture shows why. At a placement density of 0.60 the cells
packed into the north half of the core and the spine, and the south third and
the edge strips stayed nearly empty. The standard cells need only about 34% of
the core area left free by the macros, so the next placement runs at a density
of 0.45 and spreads them over most of it.

Not run: detailed routing, since global routing did not finish.

Global route at a placement density of 0.45
-------------------------------------------

The same RTL was placed again at a density of 0.45 (placement 16 minutes, of
which resizing took 5 instead of 25), and its clock tree database was routed
globally with one congestion iteration to read the overflow map:

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          435996        181203           41.56%             1 /  8 / 4442
   Metal3          820746        313545           38.20%             5 /  1 / 1760
   Metal4         1065742        321615           30.18%             1 /  7 / 25545
   Metal5         1412263        223929           15.86%             9 /  1 / 1862
   Total          3734747       1040292           27.85%            16 / 17 / 33609

The die uses 28% of its routing resources, but 14,102 of the overflow units are
vertical wires in gcells of zero capacity, inside the macro outlines (binned
over 200 um squares, all of the overflow lies over the two macro columns). Both
upright layers, Metal2 and Metal4, are blocked over the SRAMs, so no wire can
cross a column vertically. The nets that try are mostly resizer nets: repair
places buffers along a straight line through the column, and legalisation drops
them into the 60 um channels between the macros, so consecutive buffers sit in
channels on either side of a macro. A full global route of this placement was
still at its 19th of 30 extra iterations after 50 minutes and was stopped.

The fix is in the floorplan script: hard placement blockages over the ten
channels between stacked macros, so buffers and logic land in the spine or the
edge strips, where upright tracks exist, and the channels carry wires only.

Global route of the third placement
-----------------------------------

With the channels blocked (third placement, after its clock tree), global
routing still converged slowly. The congestion reports that the router writes
every five extra iterations give:

=================  ============  ==============
extra iterations   gcells        overflow
=================  ============  ==============
5                  8,982         11,734
10                 9,129         10,054
15                 9,152         10,997
=================  ============  ==============

About two thirds of the overflow is still upright wiring in gcells of zero
capacity over the macros, now mostly over the east column (``u_est3``,
``u_est4``, ``u_inv``), and some over the west pad ring next to the tuner
pads. The nets are mostly resizer nets and the estimate macros' write and
read buses. The macros' BIST inputs are a likely part: ``A_BIST_DIN`` is one
bit copied to 64 pins, and the BIST address and strobes reach all twelve
macros, so each of those nets joins the pin strips of a whole column, and its
Steiner tree runs straight through the macros. The run was stopped at the end
of the session, before detailed routing.

Next: find each net that crosses a macro from the report, give the BIST bus a
driver per macro fed along the spine, and check that no strip cell drives a
net into another strip.

Congestion analysis of the third placement
------------------------------------------

The router's congestion reports were binned by region, with the pins of
every net that used a gcell of zero capacity listed. Two causes stand out:

- Of the 385 such nets, 271 had all their pins inside the x-range of one macro
  column, in different channels or in a channel and the north band above the
  column. The router's maze search stays near a net's bounding box, and inside
  a column that box holds no upright track, so these nets stayed over the
  macros. Their cells were repair buffers, clock buffers and logic that
  legalisation had dropped into the three-row pin strips, mostly beside the
  wrong macro (a write-data buffer of ``u_est3`` in the strip under ``u_est4``).
  The strips held 837 tie cells and 560 other cells.
- Outside the macros, overflow sat at the top of the spine and of the edge
  strips (y = 1,600 to 1,800 um), the only upright path from the north band
  past the macro columns. About 1,600 nets cross that line. At the layer
  adjustments of 0.65, 0.5 and 0.15 the spine has about 18 upright tracks per
  gcell there, and the router pushed nets into the west and east pad rings.

The first global route then ran again on the same database with other
settings (experiments, outside the flow):

========================================  ==========  =============================
setting                                   run time    overflow after it
========================================  ==========  =============================
0.65 / 0.5 / 0.15, FastRoute (flow)       stopped     10,997 (15 extra iterations)
0.45 / 0.35 / 0.1, FastRoute              32 min      4,148 (30 extra iterations)
0.65 / 0.5 / 0.15, CUGR (-use_cugr)       33 s        17,971
========================================  ==========  =============================

At 0.45, 0.35 and 0.1 the overflow outside the macro outlines fell to 258, and
what was left lay over ``u_est3`` and ``u_est4``, on the nets that join their
strips. CUGR left more overflow than FastRoute.

Fix, in the fourth placement: the layer adjustments are 0.45, 0.35 and 0.1,
and each pin strip stays blocked through global placement and repair, then
becomes an exclusive region that holds only its macro's tie cells, the gates
that its read data drives, and, from the global route step on, the antenna
diodes at its inputs. A trial legalisation on the third placement with such a
region moved all 282 other cells out of one strip. Regions created before
global placement made the placer diverge (GPL-0304), so the cells are moved
under their pins just before detailed placement.
