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

Clock tree
----------

The same database went through ``make cts`` (cluster size 8, buffer distance
100 um, the SDC read again after the tree, repair_design, then setup repair of
the worst 10% of failing endpoints and hold repair with a 0.05 ns margin).
It took 20 minutes.

.. code-block:: none

   [INFO CTS-0099]  Sinks 9728
   [INFO CTS-0100]  Leaf buffers 1823
   [INFO CTS-0102]  Path depth 18 - 19
   [INFO RSZ-0046] Found 64 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 86 hold buffers.
   tns max -195.28
   wns max -1.26
   worst slack min 0.05

=====================  ============  ============  ============
clock                  macros        registers     range
=====================  ============  ============  ============
``clk_core``           1.23 ns       4.11 ns       2.88 ns
``clk_io``             1.43 ns       4.09 ns       2.66 ns
``spi_sck``            n/a           1.12 ns       about 1 ns
=====================  ============  ============  ============

Setup at the slow corner is -1.26 ns on the same crossbar paths as after
placement, and hold is met with 86 buffers. The stock tree builder puts the
macros on a tree of their own and clocks them about 2.9 ns ahead of the
registers, which gives each SRAM read that much more time and each write as
much less. The register tree has 18 to 19 levels of ``sg13g2_buf_16`` from a
north pad, about 4 ns of insertion delay. Balancing the macros against their
capture flops, as the specification asks, is not done yet.

The output pads show 2.55 ns edges against their own 1.2 ns limit, from the
10 pF board load of the SDC. Sign-off holds those pins to their tables' range
instead (``[[timing.macro_pin]]``), and the flow's repair cannot change a pad.
