Third placement: restructured datapath, blocked macro channels
==============================================================

The RTL of commit a33e484 (lane array with one-hot crossbar selects and early
table lookup, shorter paths in the other units, the PRS residual fix) went
through the flow of commit a724e2e: placement density 0.45, placement
blockages over the ten channels between stacked macros with a three-row strip
under each macro's pins, and a setup repair after detailed placement on the
worst 10% of failing endpoints. Eight threads, from synthesis.

.. code-block:: none

   Floorplan: cells 1255507 um2, macros 1585886 um2, core 2339.82 um, die 3045 um
   Floorplan: spine 650.86 um wide, columns 1399.30 um high, cells 1102179 um2 of 1142171 um2 at 75%
   [INFO FLW-0931] Placement blockages over 10 macro channels.
   standard cells 95614, area 1366804 um2, sequential 9148
   tns max -242.35
   wns max -1.28
   worst slack min -0.62

Slow corner, function mode SDC, ideal clocks, placement parasitics:

=================  ==================  ==================  ==================
group              second placement    before repair       third placement
=================  ==================  ==================  ==================
``clk_core``       -6.75 ns            -5.78 ns            -1.28 ns
TNS                -10,026.58 ns       not recorded        -242.35 ns
hold               -0.61 ns            n/a                 -0.62 ns
=================  ==================  ==================  ==================

Before the repair, the worst groups were the lanes' issue stage (a select
register through the operand crossbar into the product rows, -5.78 ns), the
extract window into the stage copies and the inverse unit's working registers
(-4.5 ns), and the receive buffer read into the carrier halves (-4.2 ns). The
no-placement proxy had shown every one of these paths with over a nanosecond
to spare, so the difference is wire.

Diagnosis
---------

The worst path after repair still runs from a one-hot select through the
crossbar's AND-OR into the Booth rows. Three of its cells are single- or
double-strength gates driving 0.09 to 0.15 pF of wire with edges of 1.1 to
2.0 ns (``nand4_1``, ``a221oi_1``, ``nand2_2``). The crossbar gathers 32-bit
operands from registers spread over a spine 650 um wide, so each product row
waits for wires several hundred microns long. Repair stopped improving that
endpoint at -1.22 ns and spent its remaining moves elsewhere.

The placed slack misses the placement target (about -0.43 ns) by 0.85 ns. The
next steps are a register on the crossbar output, which costs one cycle of
the carrier latency (29 of 32 today), or a region that keeps the lanes and
their operand registers together.

The repair after placement took about 25 minutes at 10% of the failing
endpoints; with all of them it had not finished in 20 minutes.
