Clock sinks out of the tree's reach
===================================

Run E's sign-off read 19 of 9,328 clock pins over the 150 ps clock slew
limit at the typical corner, worst 267.6 ps at the capture register
``u_est5.read_data[31]`` (``runs/run_e.rst``). ``flow/scripts/clock_slew.tcl``
times run E's final database with the flow SDC, the typical views and
sign-off's typical extraction (one session, 1 thread):
``[INFO FLW-0971] 23 of 9354 clock pins over 0.15 ns``, four more than
sign-off counts in its modes (which four, and why, was not read). Every such
pin had its driving tree buffer far away:

=================================  ======  ============================  ===========
sink (registers, clock gates)      ps      driver                        distance um
=================================  ======  ============================  ===========
u_est5 read_data[31]               268     clkbuf_9_232 (north band)     577
u_est5 read_data[9]                253     clkbuf_9_232                  660
u_est2 read_data[30], [8], [7]     246-251 clkbuf_9_85, clkbuf_9_84      520-870
u_rx_port1 data_in[1..3]           229-237 wire48554 (tree repeater)     935-1,146
u_inv read_data[46]                203     clkbuf_9_236                  485
u_rx_port1 data_in[4]              200     wire48553                     1,163
u_est5 read_data[10]               191     clkbuf_9_235                  646
u_est0 read_data[14], [28]         166-185 clkbuf_9_65, clkbuf_9_64      683-878
u_est0 and u_est3 clock gates      166-191 clkbuf_leaf_0, clkbuf_leaf_3  222-236
u_rx_port0 valid_in                173     wire48554                     369
u_tx_port, u_output_fifo           151-191 clk_io level-5 buffers        746-1,143
=================================  ======  ============================  ===========

The pin-strip capture registers and clock gates under the stacked macros hang
on a branch buffer in the channel above the macro, so their wire runs round
the macro; the clock-io port registers in the west and east edge strips hang
on buffers several hundred microns inside the core. Across the whole tree the
drivers are close: on run E's tree database (``4_cts.odb``) the flow's count
reads ``[INFO FLW-0947] Register and clock-gate clock pins by distance from
their buffer: 0 to 50 um: 9231, 50 to 100 um: 46, 100 to 150 um: 10, 150 to
200 um: 9, 200 to 250 um: 12, 250 to 300 um: 3, 300 to 350 um: 2, 350 to 400
um: 6, 400 and more um: 35``.

Fix (``flow/scripts/clock_reach.tcl``, sourced by the tree stage's hook
before its timing repair; commit 25aea4f): every group of up to eight sinks
over ``CLOCK_SINK_REACH`` = 150 um from their driver, each within 150 um of
the group's first sink, gets one buffer of the driver's cell at its centre;
a group in a pin strip gets its buffer in the row below the strip, where the
channel's repeater rows take it. Tried alone on run E's tree database, 2
threads: ``[INFO FLW-0946] 67 clock sinks over 150 um from their driver get
55 buffers beside them``, then a legal detailed placement; each new buffer's
farthest sink is 4 to 58 um away. Result after routing: run F's tree placed 66 buffers for 78 sinks, and
sign-off's worst clock pin read 101.1 ps at the typical corner, 0 of 9,328
pins over 150 ps (run E: 19 over, worst 267.6 ps); run G, the same tree,
read 97.6 ps at ``u_rx_port0.frame_in`` (``runs/run_g.rst``).
