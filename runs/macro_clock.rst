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
     run RUN_SCRIPT=$PWD/flow/scripts/macro_clock.tcl \
     MC_DB=$PWD/build/kariba_bf/results/ihp-sg13g2/kariba_bf/base/6_final.odb \
     MC_CORNER=slow MC_SPEF=$PWD/build/signoff/kariba_bf/parasitics/slow_1p08V_125C.spef \
     MC_OUT=DIR/macro_clock_slow.tsv

The specification (section Memories) lets a macro lead its capture registers
by at most 1.5 ns at the slow corner and never lag them.

Run I
-----

``make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk
WORK_HOME=$PWD/build/kariba_bf NUM_CORES=1 run RUN_SCRIPT=$PWD/flow/scripts/macro_clock.tcl``
with ``MC_DB`` set to the full path of run I's ``6_final.odb``, ``MC_SPEF`` to
sign-off's extraction of that corner, and one session a corner, after run I's
sign-off. Arrival of the rising edge in ns; registers is the number of capture
flops found.

=========================  ======  =========  ========  =========  ==========  ==========  ==========
macro                      pin     registers  slow      slow       lead slow   lead typ    lead fast
                                              macro     registers
=========================  ======  =========  ========  =========  ==========  ==========  ==========
u_cov                      A_CLK          29     2.129      3.535      -1.406      -0.909      -0.641
u_est0                     A_CLK          27     2.331      3.509      -1.178      -0.748      -0.527
u_est1                     A_CLK          28     2.045      3.484      -1.439      -0.954      -0.687
u_est2                     A_CLK          29     2.366      3.574      -1.209      -0.757      -0.525
u_est3                     A_CLK          32     2.458      3.498      -1.040      -0.613      -0.407
u_est4                     A_CLK          26     2.241      3.523      -1.282      -0.804      -0.561
u_est5                     A_CLK          28     2.675      3.799      -1.125      -0.679      -0.461
u_inv                      A_CLK          18     2.446      3.607      -1.160      -0.703      -0.477
u_rx_buffer0.u_rxb         B_CLK           7     2.338      3.446      -1.108      -0.679      -0.462
u_rx_buffer1.u_rxb         B_CLK           6     2.161      3.421      -1.260      -0.799      -0.558
u_rx_buffer2.u_rxb         B_CLK           4     2.636      3.445      -0.809      -0.441      -0.271
u_rx_buffer3.u_rxb         B_CLK           9     2.429      3.507      -1.078      -0.638      -0.425
=========================  ======  =========  ========  =========  ==========  ==========  ==========

Every macro leads its capture registers, by 0.81 to 1.44 ns at the slow
corner, 0.44 to 0.95 ns at the typical and 0.27 to 0.69 ns at the fast
corner, so all twelve are within the bound, and none lags. The widest lead is
``u_est1``'s (1.439 ns, 0.061 ns inside the bound). The table was measured
on run I only; runs G and H gave the same sign-off figures as run I
(``runs/run_i.rst``), but their macro clocks were not measured.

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
