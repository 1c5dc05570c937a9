Power grid from the static drop map
===================================

The core grid is a TopMetal1 and TopMetal2 ring of 10 um round the core, with
6 um TopMetal1 straps at 37.8 um and 6 um TopMetal2 straps at 75.6 um over it.
The ring's TopMetal1 lines (west and east sides) stand 3 um apart and 4.5 um
outside the core; its TopMetal2 lines (south and north sides) stand 5 um apart,
as the kit's rule TM2.bR wants beside a line wider than 5 um, and 2.5 um
outside the core (grid J).
Stacks of seven via columns take the TopMetal1 straps down to the Metal1 rails,
and Metal5 straps over the macros join their Metal4 supply pins
(``flow/scripts/pdn.tcl``). This is grid J (commit 610d1c0): grid F, committed
in 4743b47 together with the spread supply pads, with the ring's TopMetal2
lines moved as above, which changes no shape below TopMetal1. Each VDD pad stands beside
a VSS pad, and the six pairs sit at about 23% and 77% of the west and south
sides, 59% of the north side and 57% of the east side.

The specification (section Power grid) allows 24 mV of static drop per rail at
1.25 times the power virus's power. At the virus's own power that is 19.2 mV,
which is sign-off's limit of 1.6% of 1.20 V. The virus is the bench's
``test=workload`` run. The parallel BIST window (``test=bist_pad``, March C- on
all twelve macros at once) is held to the same limit.

Grid versions
-------------

Each figure is the worst static drop of one rail, fed only at the supply pads'
bond pads, with the pads' own current left out. A cell gives the drop at the
run's power and, after the slash, at 1.25 times that power, against limits of
19.2 and 24 mV. The last row is the final run.

=====  ==============  ==============================================  =======  ============  ============  ============  ============
grid   commit          change, and the hot spot it cleared             basis    workload      workload      BIST          BIST
                                                                                VDD (mV)      VSS (mV)      VDD (mV)      VSS (mV)
=====  ==============  ==============================================  =======  ============  ============  ============  ============
1      881fa90         first grid with a 10 um ring, 6 um TopMetal1    scaled   22.6 / 28.2   14.4 / 18.0   22.3 / 27.9   14.2 / 17.8
                       and TopMetal2 straps at 75.6 um, 14-column
                       stacks and the first pad order. Worst at the
                       northeast corner beside the keep-out
1      881fa90         run A, the fourth placement through sign-off    run A    n.r.          7.66 / 9.58   11.4 / 14.3   n.r.
A      4743b47, trial  grid 1 with the supply pads spread round the    scaled   18.8 / 23.5   15.1 / 18.9   18.6 / 23.2   14.9 / 18.7
                       ring. Cleared the northeast corner
B      4743b47, trial  A with TopMetal2 straps of 20 um. Cleared       scaled   19.1 / 23.9   13.3 / 16.6   18.9 / 23.7   13.1 / 16.4
                       nothing on VDD
C      4743b47, trial  B with TopMetal1 straps of 14 um                scaled   17.7 / 22.1   11.9 / 14.8   17.5 / 21.8   11.8 / 14.7
D      4743b47, trial  A with a ring of 14 um, 2 um apart and 2 um     scaled   18.7 / 23.4   14.7 / 18.4   18.5 / 23.1   14.6 / 18.2
                       from the core. Worth 0.2 mV on VDD
E      4743b47, trial  D with TopMetal1 straps at 37.8 um. Cleared     scaled   9.9 / 12.3    8.4 / 10.4    9.8 / 12.2    8.3 / 10.3
                       the rail drop over the lane array and beside
                       the keep-out
F      4743b47         E with seven-column stacks and the 10 um ring,  scaled   10.2 / 12.7   8.5 / 10.7    10.1 / 12.6   8.5 / 10.6
                       committed
G      4743b47, trial  E with TopMetal1 straps of 4 um at 25.2 um and  scaled   9.7 / 12.1    7.4 / 9.3     9.6 / 12.0    7.3 / 9.2
                       five-column stacks
H      294e47b, trial  F with TopMetal2 straps at 37.8 um              scaled   9.3 / 11.7    6.9 / 8.6     9.2 / 11.6    6.8 / 8.5
I      294e47b, trial  F with TopMetal2 straps of 20 um                scaled   10.2 / 12.8   7.2 / 9.0     10.1 / 12.7   7.1 / 8.9
F      4743b47         run B, release run of the committed grid        run B    7.68 / 9.60   6.48 / 8.10   7.5 / 9.4     n.r.
F      66f4637         run C, release run with pin strips              run C    7.82 / 9.77   6.47 / 8.08   7.67 / 9.59   6.33 / 7.92
F      6e8d823         run D, release run, no grid change              run D    7.82 / 9.78   6.48 / 8.10   7.64 / 9.55   6.32 / 7.90
F      36f85e5         run G, release 1.0, no grid change              run G    8.19 / 10.24  6.82 / 8.53   8.00 / 10.00  6.65 / 8.31
F      8a9861a         run I, the closing run, no grid change          run I    8.19 / 10.24  6.82 / 8.53   8.00 / 10.00  6.65 / 8.31
F      7ca9395         run T, release 2.1, no grid change              run T    8.18 / 10.23  6.85 / 8.56   9.49 / 11.86  7.53 / 9.41
J      610d1c0         F with the ring's TopMetal2 lines 5 um apart    run Z    8.18 / 10.23  6.85 / 8.56   9.49 / 11.86  7.53 / 9.41
                       and 2.5 um from the core (rule TM2.bR)
=====  ==============  ==============================================  =======  ============  ============  ============  ============

- ``scaled`` rows are not runs at either activity. They come from
  ``flow/scripts/ir_map.tcl`` (``make ir-map``) at the tool's default activity,
  0.594 W of core power on the fourth placement's clock tree database (RTL of
  commit a33e484). Each grid version was built again on that one database
  (``IR_PDN``), and the new pad order was tried by moving the pads with their
  bond pads and block pins (``IR_PAD_SLOTS``). Static drop is linear in
  current, so each map's worst drop was multiplied by 140.6/594 for the
  workload and 139.0/594 for the BIST window, run C's core power without the
  pads in each case.
- Rows with a run as their basis are measured by sign-off's ``ir`` check at
  its ``power`` check's activity. Runs A and B are in the record "First full pass", run C in "Run C:
  release run with pin strips", and run C's BIST window in "Hand-off views of
  run C" (section BIST-window drop report). Runs D, G and I, BIST window
  included, are in their own records (``runs/run_d.rst``, ``runs/run_g.rst``,
  ``runs/run_i.rst``); run H read the same figures as runs G and I, and its
  BIST window did not finish (``runs/run_h.rst``).
- Every 1.25-times figure, measured rows included, is the same linear scaling.
- For runs A and B the record gives one BIST figure, that of the worse rail,
  which is entered under VDD. ``n.r.`` is a figure not in the record.
- Trial grids were built only for the map. Grid 1 is the first
  ``pdn.tcl``, and F is the one committed since.

Power of the measured runs, as the records give it:

=====  ====  ==============  ==============
run    grid  workload (mW)   BIST (mW)
=====  ====  ==============  ==============
A      1     139             137.8
B      F     138             137.3
C      F     144.1           139.6
G      F     148.3           144.7
=====  ====  ==============  ==============

Run C's figures are sign-off's ``power`` check with the pads. The pads draw
3.5 mW under the workload and 0.6 mW in the BIST window, so the drop check is
fed 140.6 and 139.0 mW.

Every measured figure is within the limit. On the committed grid the worst is
run C's VDD under the workload, 9.77 mV at 1.25 times against 24 mV. Sign-off's lines for run C:

.. code-block:: none

   workload  drop/VDD  0.65133 % (at most 1.6), 7.82 mV at clkbuf_leaf_1006_pad_clk_core_regs (1906.32, 2385.69)
   workload  drop/VSS  0.53892 % (at most 1.6), 6.47 mV at clkbuf_9_471_0_pad_clk_core_regs (1678.32, 2525.43)
   BIST      drop/VDD  0.63933 % (at most 1.6), 7.67 mV at clkbuf_leaf_1006_pad_clk_core_regs (1906.32, 2385.69)
   BIST      drop/VSS  0.52775 % (at most 1.6), 6.33 mV at clkbuf_9_384_0_pad_clk_core_regs (1822.32, 2245.71)

The scaled rows rank the versions but give no margin. Scaled F (10.2 and
8.5 mV) is 30 to 32% above run C's measured F (7.82 and 6.47 mV). Scaled grid 1
in the BIST window (22.3 mV) is about twice the 11.4 mV that run A measured on
the same grid and pad order. The default activity spreads the current
differently from either workload. On its scaled figure grid 1 misses 24 mV at
1.25 times (28.2 mV), while run A's measurement keeps it within (14.3 mV).

What each change did
--------------------

The versions up to I were read from the default-activity maps in 200 um tiles.

- Pads. With the first pad order five of the six VDD pads stood in the
  southwest half, and the northeast corner beside the monitor keep-out had the
  worst drop (95 mV at default activity). Spreading the pads (A) cleared that
  corner and took VDD from 95.4 to 79.3 mV.
- TopMetal1 pitch. Fed from ideal sources on every TopMetal2 node (a check of
  the grid below TopMetal2 alone), the south half dropped under 3 mV, but the
  lane array and the rows beside the keep-out kept spots of 24 to 46 mV. That
  run's current file showed 0.3 to 0.7 mA along single Metal1 rails between two stacks 75.6 um apart, so these
  were rail drop where the lanes draw the most. Straps at 37.8 um (E) halve
  that length of rail, and they cleared both spots (79.1 to 41.7 mV). The worst
  then stood at the spine's north end.
- Vias. F keeps E's gain with stacks of seven columns instead of 14, so its
  stacks take as many Metal2 to Metal5 tracks as grid 1's did. That cost
  1.4 mV on VDD at default activity. G's denser, narrower straps with
  five-column stacks gained 2.2 mV on VDD over F and were not carried forward.
- Ring and TopMetal2. A 14 um ring (D) was worth 0.2 mV and would stand 0.5 um
  from the pads, so F keeps the 10 um ring. Wider TopMetal2 straps (B and I)
  changed VDD by under 2 mV. Denser ones (H, at 37.8 um) took 3.6 mV off VDD
  and 7.0 mV off VSS and cost no signal track. H and I were mapped after run B
  had built F, and neither has been built in a run since.
- Clock buffers. No version spread clock buffers. The worst nodes of run C are
  clock buffers, and clock power is 79.1 of 144.1 mW, but the next section
  shows no local peak that spreading could take down.

Hot spots on the committed grid
-------------------------------

.. image:: ir_vdd.png
   :width: 400

.. image:: ir_vss.png
   :width: 400

The pictures are run D's sign-off maps under the workload
(``kariba_bf_rest/ir/VDD.voltage.csv`` and ``VSS.voltage.csv``), drawn by
``scripts/ir_picture.py`` as the worst drop in each 7.1 um pixel. The scale
runs from 0 mV at the pads to the rail's worst, 7.82 mV on VDD and 6.48 mV on
VSS, and a black cross marks the worst node. Blank areas hold no cell pins (the
macros and the keep-out). The figures below come from run C's voltage and
current files and its final DEF, on the same grid and pad ring; run D's worst
drops are within 0.01 mV of run C's, and its maps were not read further.

The map is smooth. VDD drops 3.0 to 4.0 mV next to the west pads, 5.6 to
6.2 mV over the south of the spine, and 7.5 to 7.8 mV over the middle of the
band above the macro columns. VSS has the same shape, from 1.9 to 6.5 mV.
The shape follows where the current enters the core:

- The core ring is joined to the I/O cells' supply rails only along the west
  and east sides. For VDD the final DEF has 20 TopMetal2 straps from the ring
  into the west I/O cells and 26 into the east ones, and none on the north or
  south side. The north and south pads therefore reach the core only along the
  I/O cells' rails, round to those joins.

  =================  ==============  ==============
  supply pads        VDD (mA)        VSS (mA)
  =================  ==============  ==============
  west, two          58.3            61.4
  east, one          38.5            38.9
  south, two         12.1            10.5
  north, one         8.2             6.3
  =================  ==============  ==============

  These are run C's currents out of each pad's bond pad, 117.1 mA per rail in
  all. The core node next to the north VDD pad reads 7.49 mV, against 3.4 to
  4.2 mV next to the west and east pads.
- Lane array. In run C the lane array's registers stand in the band above the
  columns (90% of them between y = 1.83 and 2.66 mm), together with the
  inverse and covariance units. The band draws 93.0 of the 140.6 mW on 40% of
  the core area, and it is the part of the core farthest from the west and
  east joins. The worst VDD node is a leaf clock buffer among the inverse
  unit's registers, and the worst VSS node stands among lane 2's registers.
  The spot is a plateau rather than a peak. Every 200 um tile between
  x = 1.35 and 2.35 mm and from y = 2.15 mm to the core's north edge has its
  worst node within 0.35 mV of the rail's worst.
- Converging read buses. The spine's east edge beside the east column
  (x = 1.80 to 1.85 mm) rises 0.7 to 0.9 mV above the surrounding 350 um at the
  heights of two channels (y = 1.0 and 1.5 mm), where the east column's read
  buses enter the spine and clock buffers stand. Its 7.54 mV at the top channel
  is the worst drop below the north band. The largest local step on the map
  is in the rows at the pin edge of the inverse macro (y = 1.55 mm), 1.1 to
  1.3 mV above the surrounding 350 um, and 0.7 to 0.9 mV at the covariance
  macro. Neither sets the worst drop.
- Keep-out corner. The corner is no longer a spot. The keep-out draws nothing,
  and the tiles beside it read 6.8 to 7.2 mV against 7.8 mV at the worst.

What is left follows the feed rather than the straps or vias. The next grid
version should first join the ring to the north and south I/O cells, which has
not been tried.

BIST window against the workload
--------------------------------

The BIST window's sign-off configuration expects the window to be the heavier
case, as it makes twelve macro accesses a cycle against the workload's 0.7. On
run C's database it drew less power than the workload and dropped less:

===================  ==========  ===========
run C                workload    BIST window
===================  ==========  ===========
power (mW)           144.1       139.6
clock (mW)           79.15       79.22
sequential (mW)      44.41       43.52
combinational (mW)   16.63       14.38
macros (mW)          0.37        1.92
pads (mW)            3.52        0.56
VDD drop (mV)        7.82        7.67
VSS drop (mV)        6.47        6.33
===================  ==========  ===========

The twelve macros' accesses add 1.55 mW by their Liberty, which is less than
the logic (3.1 mW) and the pads (3.0 mW) give up in the window. Node by node,
the window's map lies at most 0.06 mV (VDD) and 0.08 mV (VSS) above the
workload's, at the receive buffers' BIST clock buffers in the southwest, and up
to 0.17 mV below it elsewhere. Run B gave the same order (137.3 against
138 mW). The workload is therefore the binding case on this grid, not the BIST
window.

Final run
---------

Run D (commit 6e8d823, ``runs/run_d.rst``) has the same grid. Its workload
drop comes from the rerun of its ir check (``build/signoff/kariba_bf_rest``,
7.82 mV on VDD and 6.48 mV on VSS) and its BIST window from
``build/signoff/kariba_bf_bist`` (139.3 mW, 7.64 and 6.32 mV), so the workload
stays the binding case. The pictures are run D's workload maps, drawn with one
command each:

.. code-block:: sh

   python3 scripts/ir_picture.py <run>/build/signoff/kariba_bf VDD runs/ir_vdd.png
   python3 scripts/ir_picture.py <run>/build/signoff/kariba_bf VSS runs/ir_vss.png

``--scale LOW HIGH`` (mV) draws two runs on one colour scale. Each command
takes about a second.

Not checked
-----------

- No IR or power analysis was run for this record. The scaled rows are
  scalings of the earlier maps, and the pad currents, tiles and DEF straps were
  read from run C's existing files.
- Why ``-connect_to_pads`` made no joins on the north and south sides was not
  looked into, and no grid with such joins has been analysed. The fourth
  placement's database behind the scaled rows was built with the same ring
  commands, but its joins were not counted.
- H, the best of the mapped versions, has not been built in a run.
- The BIST figures of runs A and B are not split by rail.
- A bad input seen to fail: with the bond pads left in their old slots,
  ``make ir-map`` stopped with "Check connectivity failed on VDD" (PSM-0069)
  and gave no figure.
