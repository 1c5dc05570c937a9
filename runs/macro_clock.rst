Macro clock balance
===================

The read port's clock pin of each SRAM macro against the flops that its read
data reaches through at most two gates (its capture registers), from
``flow/scripts/macro_clock.tcl``: one OpenROAD session a corner, the flow SDC
with propagated clocks, that corner's Liberty and sign-off's extraction of the
final database. A negative lead means that the macro is clocked before the
mean of its capture registers.

.. code-block:: sh

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=DIR \
     run RUN_SCRIPT=$PWD/flow/scripts/macro_clock.tcl MC_DB=6_final.odb \
     MC_CORNER=slow MC_SPEF=build/signoff/kariba_bf/parasitics/slow_1p08V_125C.spef \
     MC_OUT=DIR/macro_clock_slow.tsv

The specification (section Memories) lets a macro lead its capture registers
by at most 1.5 ns at the slow corner and never lag them.

Run D
-----

Arrival of the rising edge in ns; registers is the number of capture flops
found.


=========================  ======  =========  ========  =========  ==========  ==========  ==========
macro                      pin     registers  slow      slow       lead slow   lead typ    lead fast
                                              macro     registers
=========================  ======  =========  ========  =========  ==========  ==========  ==========
u_cov                      A_CLK          31     2.256      3.674      -1.419      -0.920      -0.652
u_est0                     A_CLK          32     2.247      3.581      -1.334      -0.859      -0.611
u_est1                     A_CLK          29     2.148      3.620      -1.473      -0.970      -0.695
u_est2                     A_CLK          30     2.374      3.726      -1.352      -0.861      -0.608
u_est3                     A_CLK          30     2.403      3.639      -1.236      -0.760      -0.520
u_est4                     A_CLK          27     2.263      3.640      -1.377      -0.881      -0.621
u_est5                     A_CLK          32     2.595      3.689      -1.094      -0.646      -0.430
u_inv                      A_CLK          23     2.436      3.722      -1.286      -0.811      -0.566
u_rx_buffer0.u_rxb         B_CLK           6     2.273      3.540      -1.267      -0.788      -0.545
u_rx_buffer1.u_rxb         B_CLK           6     2.197      3.507      -1.310      -0.838      -0.589
u_rx_buffer2.u_rxb         B_CLK           2     2.457      3.520      -1.063      -0.622      -0.410
u_rx_buffer3.u_rxb         B_CLK           5     2.372      3.551      -1.179      -0.717      -0.486
=========================  ======  =========  ========  =========  ==========  ==========  ==========

Every macro leads its capture registers, by 1.06 to 1.47 ns at the slow
corner, so all twelve are within the bound. The tree builder puts the macros'
clock pins on a shallower branch than the registers. An early macro clock
gives the read path more time and takes it from the paths into the macro: at
global route the worst setup path of run D ran from the sequencer's
``carrier_index`` into the enable ``A_MEN`` of ``u_est1`` (-0.31 ns on the
global-route estimate), and sign-off then passed it in every mode.

Run C on the same RTL led by 0.70 to 1.18 ns at the slow corner, 0.32 to
0.70 ns at the typical and 0.16 to 0.46 ns at the fast corner.

Not done: balancing the macro clocks on purpose (the tree builder's own
arrival is what the table shows), and the BIST clock pins, which only run in
the ``bist`` mode.
