SRAM input slew: the estimate against sign-off's extraction
===========================================================

Run E (``runs/run_e.rst``) left nine SRAM data inputs over their 0.595 ns
Liberty limit at the slow corner, although the flow repairs slew on the global
routes after the macro diodes (``flow/scripts/grt_report.tcl``) with a 20%
margin, that is to 0.476 ns. ``flow/scripts/macro_slew.tcl`` times every SRAM
input pin of run E's final database at the slow corner with the flow SDC and
the kit's slow views, once with sign-off's slow extraction and once with the
flow's own global-route estimate (the fitted layer file,
``flow/scripts/set_rc.tcl``), 1 and 2 threads:

.. code-block:: sh

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=DIR \
     run RUN_SCRIPT=$PWD/flow/scripts/macro_slew.tcl RC_MODE=spef RC_DB=final.odb \
     RC_SPEF=slow_1p08V_125C.spef RC_OUT=DIR/spef.tsv
   make ... RC_MODE=global RC_LAYERS=$PWD/flow/scripts/set_rc.tcl RC_CORNER=slow RC_OUT=DIR/global.tsv

Both wrote ``[INFO FLW-0967] 3472 SRAM input pins written``. The worst pins by
sign-off's extraction (slew at the pin and at its driver in ns, wire
capacitance in pF, the driver and its distance from the pin):

=====================================  ======  ======  =====  ======  ======  =====  =========  ======
pin                                    extracted               global-route estimate   driver     um
-------------------------------------  ----------------------  ----------------------  ---------  ------
\                                      pin     driver  C       pin     driver  C
=====================================  ======  ======  =====  ======  ======  =====  =========  ======
u_inv A_DIN[19]                        0.753   0.507   0.310   0.444   0.285   0.169  buf_4      649
u_cov A_DIN[36]                        0.744   0.491   0.301   0.462   0.299   0.177  buf_4      392
u_inv A_DIN[16]                        0.678   0.455   0.277   0.444   0.284   0.170  buf_4      690
u_inv A_DIN[17]                        0.663   0.453   0.275   0.407   0.266   0.157  buf_4      552
u_rx_buffer3 A_DIN[20]                 0.653   0.480   0.140   0.474   0.350   0.099  buf_2      307
u_est5 A_DIN[15]                       0.637   0.460   0.272   0.461   0.333   0.190  buf_4      359
u_cov A_DIN[34]                        0.633   0.399   0.244   0.429   0.275   0.163  buf_4      386
u_est3 A_DIN[15]                       0.633   0.460   0.272   0.458   0.333   0.190  buf_4      303
u_est5 A_DIN[14]                       0.595   0.437   0.258   0.434   0.316   0.181  buf_4      395
=====================================  ======  ======  =====  ======  ======  =====  =========  ======

The flow SDC leaves the BIST enables free, so ``A_BIST_EN`` of u_cov and
u_est2 also read 0.66 and 0.60 ns here (0.78 and 0.74 ns in the estimate);
sign-off holds them constant in each mode and does not time their slew.

Diagnosis: every failing pin is a write-data input driven by a placement
repeater (``place*``, a ``sg13g2_buf_4``) 300 to 700 um away. The estimate
put each just inside the repair target, so repair left it. Over the 708 SRAM
input nets with more than 50 fF, the extracted capacitance is 0.93 times the
estimate at the median, but on these long write-data nets it is 1.4 to 1.8
times (the most 2.27), and the pin slew 1.38 to 1.70 times. The estimate's
average fit (``runs/rc_fit.rst``) holds; its error on these long nets is what
the flow's repair must allow for.

Fix (commit 25aea4f): the flow reads run-time copies of the two SRAM masters'
slow and fast views whose input ``max_transition`` is 0.7 of the kit's
(``scripts/flow_sram_lib.py``, written under the build folder by
``flow/config.mk``; sign-off and every project check read the kit's views).
Repair then aims at 0.7 x 0.595 x 0.8 = 0.333 ns on the estimate, and the
worst ratio above (1.70) gives 0.566 ns extracted, inside 0.595 ns.

Result: in run F (commit 25aea4f, ``runs/run_f.rst``) and run G (commit
36f85e5, ``runs/run_g.rst``) sign-off's electrical check found no pin over
its slew or capacitance limit at any corner (run E: 9 SRAM input pins over,
worst 0.753 ns).
