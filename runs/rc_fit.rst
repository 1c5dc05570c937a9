Wire model fitted to sign-off's extraction
==========================================

Run C's placement and tree stages read setup +0.01 ns, global routing -1.06 ns
and sign-off -2.03 ns (``runs/run_c.rst``), so every repair before routing
worked on a hopeful picture. Run C's final database (commit 66f4637) was timed
at the slow corner with the flow SDC and propagated clocks in three ways:
sign-off's slow SPEF, the placement estimate and the global-route estimate.
``flow/scripts/rc_fit.tcl`` writes the slack of the twenty worst sign-off
endpoints (func, slow) and the wire capacitance of every 40th signal net and
every clock net; ``flow/scripts/rc_fit.py`` compares them. One session a
source, slow Liberty only, 2 to 4 threads:

.. code-block:: sh

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=DIR \
     run RUN_SCRIPT=$PWD/flow/scripts/rc_fit.tcl RC_MODE=spef|placement|global \
     RC_CORNER=slow RC_DB=6_final.odb RC_SPEF=slow_1p08V_125C.spef \
     RC_LAYERS=$PWD/flow/scripts/set_rc.tcl RC_ENDPOINTS=endpoints.txt \
     RC_SAMPLE=40 RC_OUT=DIR/tag
   python3 flow/scripts/rc_fit.py DIR/spef DIR/placement DIR/global

Capacitance
-----------

The platform's values (``setRC.tcl`` of the flow's platform) against
sign-off's slow extraction, which carries the 1.12 corner factor:

==========================  =========  ==========  ========================
nets (sample)               extracted  platform    ratio by half perimeter
                            fF/um      fF/um       (under 20, 20-100,
                                                   100-400, over 400 um)
==========================  =========  ==========  ========================
signal (2,481)              0.235      0.183       1.13, 1.16, 1.30, 1.36
clock (3,167)               0.233      0.172       0.97, 1.13, 1.54, 1.53
==========================  =========  ==========  ========================

Over all sampled nets the extraction had 1.28 times the signal and 1.36 times
the clock capacitance. Without the corner factor that is 1.14 and 1.21, with
long nets higher. The fit (``flow/scripts/set_rc.tcl``) takes the platform's
capacitance times 1.20 for signal and 1.21 for clock wires as nominal, and
sign-off's factors per corner (1.12 slow, 0.88 fast). Resistance stays the
platform's: raising it 1.5 or 2 times moved the twenty endpoints' slack by
0.06 and 0.13 ns only. Vias take the cut resistance that sign-off gives the
extraction (20 ohm on Via1 to Via4, 4 and 2.2 ohm on the top vias), ten times
the platform's.

Slack on the twenty worst sign-off endpoints
--------------------------------------------

All twenty end in the lane array's product rows (``u_core.u_pipeline/
u_lane_array``, names shortened):

===================================  ========  ==========  ==========  ==========
endpoint                             sign-off  placement,  placement,  global
                                     SPEF      platform    fitted      route,
                                                                       fitted
===================================  ========  ==========  ==========  ==========
g_lane[0] product_rows_q[8]          -2.034    +0.774      -0.402      -1.879
g_lane[0] product_rows_q[9]          -1.983    +0.758      -0.286      -1.823
g_lane[2] product_rows_i[25]         -1.961    +0.752      -0.445      -2.540
g_lane[0] product_rows_i[99]         -1.960    +0.086      -1.213      -1.998
g_lane[2] product_rows_q[15]         -1.946    +0.786      -0.351      -2.518
g_lane[0] product_rows_q[50]         -1.938    +0.793      -0.256      -1.801
g_lane[2] product_rows_i[106]        -1.938    +0.886      -0.372      -2.482
g_lane[2] product_rows_q[58]         -1.916    +0.566      -0.576      -2.394
g_lane[2] product_rows_q[56]         -1.916    +0.821      -0.304      -2.508
g_lane[2] product_rows_q[16]         -1.915    +0.646      -0.470      -2.414
g_lane[2] product_rows_q[57]         -1.911    +0.630      -0.479      -2.461
g_lane[2] product_rows_i[108]        -1.900    +0.924      -0.266      -2.361
g_lane[2] product_rows_q[55]         -1.892    +0.710      -0.432      -2.461
g_lane[0] product_rows_q[14]         -1.891    +0.006      -1.323      -1.858
g_lane[2] product_rows_i[107]        -1.885    +0.974      -0.251      -2.338
g_lane[2] product_rows_i[23]         -1.878    +0.760      -0.467      -2.501
g_lane[2] product_rows_q[54]         -1.877    +0.834      -0.291      -2.479
g_lane[2] product_rows_i[26]         -1.875    +0.967      -0.210      -2.322
g_lane[2] product_rows_q[14]         -1.870    +0.641      -0.512      -2.498
g_lane[0] product_rows_i[10]         -1.856    +0.413      -0.821      -1.862
===================================  ========  ==========  ==========  ==========

The estimate minus the extraction is +1.90 to +2.86 ns (mean +2.60) with the
platform's values, +0.57 to +1.70 ns (mean +1.43) fitted at placement, and
-0.63 to +0.16 ns (mean -0.36) fitted on the global routes.

What placement cannot see
-------------------------

The fitted placement estimate stays about 1.4 ns hopeful on these paths
because of detours. On the worst path, the ``sg13g2_nand3_1`` output net
``u_core.u_pipeline/_125618_`` joins two pins 193 um apart, one above the
other in the spine (x = 1,608 um). Its estimate is 47 fF; the router laid
835 um (486 um of it on Metal5, going 300 um west and back) and the extraction
reads 190 fF. The flop output net ``operand[3704]`` reads 274 fF against 108
fF. Global routing had sent both round the spine's vertical congestion
(Metal2 and Metal4 are the only upright layers), and only the global-route
estimate sees it. The flow therefore repairs again on the global routes
(``SKIP_INCREMENTAL_REPAIR = 0``), where the fitted estimate is within
-0.63 to +0.16 ns of sign-off on these endpoints and mostly pessimistic.

Not done here: a fit of resistance per layer, and the same comparison at the
fast corner.
