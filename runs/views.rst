Hand-off views
==============

``make views`` writes the chip's hand-off views into one folder
(``VIEWS_DIR``, ``build/views`` by default) from the final database,
sign-off's parasitics and drop reports and the committed constraints and
benches, and then reads every view back. The folder gets its manifest only
when every read-back passes. It ran on run C's final database, of commit
66f4637 (record "Run C: release run with pin strips"), with that commit's
constraints, benches and simulation scripts:

.. code-block:: sh

   make views VIEWS_REVISION=66f4637 VIEWS_DIR=... VIEWS_WORK=... \
     VIEWS_RESULTS=<run C>/build/kariba_bf/results/ihp-sg13g2/kariba_bf/base \
     VIEWS_REPORTS=<run C>/build/kariba_bf/reports/ihp-sg13g2/kariba_bf/base \
     VIEWS_SIGNOFF=<run C>/build/signoff/kariba_bf \
     VIEWS_SIGNOFF_BIST=<BIST-window run below>

The target passed in 368 s of wall time (203% CPU) on a machine shared with
other runs. The gate-level simulations run beside the tool sessions, so at
most three threads are busy: two for a Verilator build and one for OpenROAD
or OpenSTA.

Views of run I (the closing database)
-------------------------------------

``make views VIEWS_DIR=build/views VIEWS_WORK=build/views_work`` in the clone
of commit 8a9861a that ran run I (``runs/run_i.rst``), on its final database
and sign-off folders, after its ``make signoff`` had ended, beside the macro
clock sessions and the strict antenna deck: ``VIEWS PASSED: 22 files in
<clone>/build/views, 928 s``.

Manifest (file, bytes, sha256):

.. code-block:: text

   file                                      bytes  sha256
   bist_pad.log                               2149  06a56b5f8c6fb5eef0005eb89557ff836aceee52940dd63ffc01154ba77f785c
   bist_spi.log                               2161  19b96f03d93ca6861413054892b4d1deaf2939bbdff93d96bf850a18f082f497
   ir_bist_VDD.log                             627  77cac15a08fd5910f9faed73570dabfe5956259ed5c0e1152ca052bf219fb336
   ir_bist_VSS.log                             627  fb4d82a0ffe7c5fdc9b1c2d1af6cdf2ba6e7994e7ad12d80f05c8f28c17ddd72
   ir_workload_VDD.log                         627  66317591158e4447b8d69b51527ee6579370418de60907e89a8baaec626dcab9
   ir_workload_VSS.log                         627  544b09fc108d880b8ac59f0a8a41503982daa81f76fb556c3b35d36b5ae95a4c
   kariba_bf.gds                         244129280  aae9783e0b005457eadc36bd129749ea56dd11333d2795774573874867858ce3
   kariba_bf.lef                             19671  de79fffe67e5ffb322b2641b9172f6943673c4fd065f582143cfa52f21ca8c4d
   kariba_bf.pg.v                         26234099  92eb28c997fc6f421a003069e28f7b665f6c3ffa3d2f2c2f4a8ffdbc10a4bb49
   kariba_bf.v                            22829249  a86c2af629f5b8fad01fec590e6f1768351fe27c3dbeccf937226c41eed6df18
   kariba_bf_bist.sdc                       113740  350e7d9c419d82b26e727752d4aa4093d0f9d03720e119bb16528f852d67566e
   kariba_bf_fast_1p32V_m40C.lib             36715  4ca7bc135557d481e97c152290b124199fc2983fa0931335606930246282adc6
   kariba_bf_fast_1p32V_m40C.spef        131242424  007dac7159af32785e4bd9b73a17b6f2ed93310590028088e34d72319f1f297b
   kariba_bf_func.sdc                       113740  59b5fd23cad7969dde321f3232318f00768c7a791074d6e7a94ed7ce4a7ac40e
   kariba_bf_shift.sdc                       61115  1f4b418d9aa2f11aedfdc288f15da1674f3e8a9e3ddaac1e82cdcf9c9cd73e84
   kariba_bf_slow_1p08V_125C.lib             36726  2e21df0500dc74db71f01546631f3b6cbb4c13f8309bbaf2210b0da566d453d3
   kariba_bf_slow_1p08V_125C.spef        131242424  e0c1e0dccdcb79d3e623f2c6d04ae8cf264bbb557f3bbdba56eadef450d8fd6b
   kariba_bf_typ_1p20V_25C.lib               36711  96375b18702290c2dd2a27e4a51bfef2201739db6ef4493b3f1713377430a1c3
   kariba_bf_typ_1p20V_25C.spef          131242421  6bd6a66175ac9d8f52e79dffeb545276ed31cf2894f9b1960443dbb61eeb8269
   netsim_bist.log                             660  188dccc2ab1e071ed4a1bed4e768b50feea0a7f0e4f6e3ae91becb2fb9d16035
   netsim_scan.log                             886  1d7ca158fb6ff677ac8e98aad8b52bc5fa605607274769f2e5a34cf1f59f2e44
   scan_flush.log                              567  2afb3bd07ec8f32d6ddd6d79130a7c75769d328cd074bbacb0e51d437eae50e0

Against run G's manifest below, the netlists, the LEF, the three Liberty
models, the three mode SDCs and the four drop reports are byte for byte the
same. The GDS has the same size and another checksum, and each SPEF is two
bytes longer; the SPEF's ``*DATE`` line names the weekday (Wednesday against
Tuesday), and the GDS header holds its write time. The rest of those files
was not compared, since run G's files were lost with its machine. The five
simulation logs print run times.

Read-back lines:

.. code-block:: text

   ok: sign-off in <clone>/build/signoff/kariba_bf and <clone>/build/signoff/kariba_bf_bist judged <clone>/build/kariba_bf/results/ihp-sg13g2/kariba_bf/base/6_final.odb
   ok: constraints, benches and simulation scripts of HEAD (8a9861a)
   ok: netlists without 14 physical-only masters
   ok: no signal port net carries a wire
   ok: abstract with 64 pins on 80 bond pads on TopMetal2
   ok: func: 3 clocks, written to kariba_bf_func.sdc
   ok: func: 33827 endpoints, 4178 of them without a check
   ok: bist: 3 clocks, written to kariba_bf_bist.sdc
   ok: bist: 33827 endpoints, 4176 of them without a check
   ok: shift: 3 clocks, written to kariba_bf_shift.sdc
   ok: shift: 24490 endpoints, 4169 of them without a check
   ok: slow_1p08V_125C: func mode without the driving cells of clk_core clk_io spi_sck, clocks propagated
   ok: slow_1p08V_125C: kariba_bf_slow_1p08V_125C.lib written
   ok: typ_1p20V_25C: func mode without the driving cells of clk_core clk_io spi_sck, clocks propagated
   ok: typ_1p20V_25C: kariba_bf_typ_1p20V_25C.lib written
   ok: fast_1p32V_m40C: func mode without the driving cells of clk_core clk_io spi_sck, clocks propagated
   ok: fast_1p32V_m40C: kariba_bf_fast_1p32V_m40C.lib written
   ok: lef: BLOCK 3045.000 x 3045.000 um, the die's size
   ok: lef: 64 pins of 64 ports, each on its 80 bond pads' top metal
   ok: lef: obstructions on 7 routing layers, none over a pin
   ok: kariba_bf.v: 60 ports, as in the database
   ok: kariba_bf.v: 113383 instances, every signal pin on the database's net
   ok: kariba_bf.pg.v: 64 ports, as in the database
   ok: kariba_bf.pg.v: 113383 instances, every pin, supplies included, on the database's net
   ok: slow_1p08V_125C: kariba_bf_slow_1p08V_125C, 60 pins for the netlist's 60 ports and no other, 1.08 V, 125.0 C, 22 clock-to-output tables
   ok: typ_1p20V_25C: kariba_bf_typ_1p20V_25C, 60 pins for the netlist's 60 ports and no other, 1.20 V, 25.0 C, 22 clock-to-output tables
   ok: fast_1p32V_m40C: kariba_bf_fast_1p32V_m40C, 60 pins for the netlist's 60 ports and no other, 1.32 V, -40.0 C, 22 clock-to-output tables
   ok: every one of 22 clock-to-output delays is longest at slow and shortest at fast
   ok: slow_1p08V_125C: every loaded net annotated, none partly; without parasitics only 1533 drivers with no load and 60 port nets
   ok: typ_1p20V_25C: every loaded net annotated, none partly; without parasitics only 1533 drivers with no load and 60 port nets
   ok: fast_1p32V_m40C: every loaded net annotated, none partly; without parasitics only 1533 drivers with no load and 60 port nets
   ok: func: 3 clocks, written to sdc_func.again.sdc
   ok: func: 33827 endpoints, 4178 of them without a check
   ok: func: clocks, 33827 endpoint slacks and limit violators equal those of the mode's own files
   ok: func: the standalone SDC is written again unchanged
   ok: bist: 3 clocks, written to sdc_bist.again.sdc
   ok: bist: 33827 endpoints, 4176 of them without a check
   ok: bist: clocks, 33827 endpoint slacks and limit violators equal those of the mode's own files
   ok: bist: the standalone SDC is written again unchanged
   ok: shift: 3 clocks, written to sdc_shift.again.sdc
   ok: shift: 24490 endpoints, 4169 of them without a check
   ok: shift: clocks, 24490 endpoint slacks and limit violators equal those of the mode's own files
   ok: shift: the standalone SDC is written again unchanged
   ok: gds: top cell kariba_bf, 3045.000 x 3045.000 um, 24 seal ring shapes, fill on 9 layers (1106052 shapes)
   ok: ir_bist_VDD.log: worst drop 8.00e-03 V, 0.67 %
   ok: ir_bist_VSS.log: worst drop 6.65e-03 V, 0.55 %
   ok: ir_workload_VDD.log: worst drop 8.19e-03 V, 0.68 %
   ok: ir_workload_VSS.log: worst drop 6.82e-03 V, 0.57 %
   ok: bist simulation of kariba_bf.v: BIST PASS
   ok: scan simulation of kariba_bf.v: SCAN PASS

The pass line of each macro port in ``bist_pad.log`` (the path below
``kariba_bf_tb.dut.u_core`` shortened):

.. code-block:: text

   MACRO BIST u_pipeline/u_covariance_unit.u_cov.u_macro.u_bist_port_a writes 6416 reads 5905
   MACRO BIST u_pipeline/u_estimate_store.u_est0.u_macro.u_bist_port_a writes 6416 reads 5905
   MACRO BIST u_pipeline/u_estimate_store.u_est1.u_macro.u_bist_port_a writes 6416 reads 5905
   MACRO BIST u_pipeline/u_estimate_store.u_est2.u_macro.u_bist_port_a writes 6416 reads 5905
   MACRO BIST u_pipeline/u_estimate_store.u_est3.u_macro.u_bist_port_a writes 6416 reads 5905
   MACRO BIST u_pipeline/u_estimate_store.u_est4.u_macro.u_bist_port_a writes 6416 reads 5905
   MACRO BIST u_pipeline/u_estimate_store.u_est5.u_macro.u_bist_port_a writes 6416 reads 5905
   MACRO BIST u_pipeline/u_inverse_unit.u_inv.u_macro.u_bist_port_a writes 6416 reads 5905
   MACRO BIST u_rx_buffer0.u_rxb.u_macro.u_bist_port_a writes 3328 reads 0
   MACRO BIST u_rx_buffer0.u_rxb.u_macro.u_bist_port_b writes 0 reads 3072
   MACRO BIST u_rx_buffer1.u_rxb.u_macro.u_bist_port_a writes 3328 reads 0
   MACRO BIST u_rx_buffer1.u_rxb.u_macro.u_bist_port_b writes 0 reads 3072
   MACRO BIST u_rx_buffer2.u_rxb.u_macro.u_bist_port_a writes 3328 reads 0
   MACRO BIST u_rx_buffer2.u_rxb.u_macro.u_bist_port_b writes 0 reads 3072
   MACRO BIST u_rx_buffer3.u_rxb.u_macro.u_bist_port_a writes 3328 reads 0
   MACRO BIST u_rx_buffer3.u_rxb.u_macro.u_bist_port_b writes 0 reads 3072

and in ``bist_spi.log``:

.. code-block:: text

   MACRO BIST u_pipeline/u_covariance_unit.u_cov.u_macro.u_bist_port_a writes 2560 reads 2560
   MACRO BIST u_pipeline/u_estimate_store.u_est0.u_macro.u_bist_port_a writes 2560 reads 2560
   MACRO BIST u_pipeline/u_estimate_store.u_est1.u_macro.u_bist_port_a writes 2560 reads 2560
   MACRO BIST u_pipeline/u_estimate_store.u_est2.u_macro.u_bist_port_a writes 2560 reads 2560
   MACRO BIST u_pipeline/u_estimate_store.u_est3.u_macro.u_bist_port_a writes 2560 reads 2560
   MACRO BIST u_pipeline/u_estimate_store.u_est4.u_macro.u_bist_port_a writes 2560 reads 2560
   MACRO BIST u_pipeline/u_estimate_store.u_est5.u_macro.u_bist_port_a writes 2560 reads 2560
   MACRO BIST u_pipeline/u_inverse_unit.u_inv.u_macro.u_bist_port_a writes 2560 reads 2560
   MACRO BIST u_rx_buffer0.u_rxb.u_macro.u_bist_port_a writes 1280 reads 0
   MACRO BIST u_rx_buffer0.u_rxb.u_macro.u_bist_port_b writes 0 reads 1280
   MACRO BIST u_rx_buffer1.u_rxb.u_macro.u_bist_port_a writes 1280 reads 0
   MACRO BIST u_rx_buffer1.u_rxb.u_macro.u_bist_port_b writes 0 reads 1280
   MACRO BIST u_rx_buffer2.u_rxb.u_macro.u_bist_port_a writes 1280 reads 0
   MACRO BIST u_rx_buffer2.u_rxb.u_macro.u_bist_port_b writes 0 reads 1280
   MACRO BIST u_rx_buffer3.u_rxb.u_macro.u_bist_port_a writes 1280 reads 0
   MACRO BIST u_rx_buffer3.u_rxb.u_macro.u_bist_port_b writes 0 reads 1280

The SPI start runs one March C- on each port: 2,560 writes and reads on a
512-word macro and 1,280 on a 256-word one, the least that
``scripts/netsim_bist.sh`` accepts. The pad run completes BIST more than
once (before and after ``rst_n``, in its lines below), so its counts are
higher.

BIST on the final netlist, from the pad and from SPI, with the cycle counts
of each start:

.. code-block:: text

   bist_pad done on scan_out[0]: 5171 core cycles
   bist_pad irq from bist_done: 5173 core cycles
   bist_pad after rst_n, done on scan_out[0]: 5173 core cycles
   bist_pad: BENCH PASS, 12 macros tested, 21 s, log <work>/netsim/bist/logs/bist_pad.log
   bist_spi irq from bist_done: 5173 core cycles
   bist_spi: BENCH PASS, 12 macros tested, 27 s, log <work>/netsim/bist/logs/bist_spi.log

The scan flush found the four chains at 2,332, 2,332, 2,331 and 2,331 flops
and passed (0 of 72 pattern bits wrong on each chain).

Views of run G (the release database)
-------------------------------------

``make views VIEWS_DIR=... VIEWS_WORK=...`` in the clone of commit 36f85e5
that ran run G (``runs/run_g.rst``), on its final database and sign-off
folders, beside the release sign-off run: ``VIEWS PASSED: 22 files in ...,
417 s``.

Manifest (file, bytes, sha256):

.. code-block:: text

   bist_pad.log                               2149  8acba34d13b81e3c19e8474feb42f82c7d6103e22cc2f56f768326160c33819f
   bist_spi.log                               2161  acff5edc9f0f8027509f2d50f335e70ca5d2621e17925d1a206b1e1a9b438b97
   ir_bist_VDD.log                             627  77cac15a08fd5910f9faed73570dabfe5956259ed5c0e1152ca052bf219fb336
   ir_bist_VSS.log                             627  fb4d82a0ffe7c5fdc9b1c2d1af6cdf2ba6e7994e7ad12d80f05c8f28c17ddd72
   ir_workload_VDD.log                         627  66317591158e4447b8d69b51527ee6579370418de60907e89a8baaec626dcab9
   ir_workload_VSS.log                         627  544b09fc108d880b8ac59f0a8a41503982daa81f76fb556c3b35d36b5ae95a4c
   kariba_bf.gds                         244129280  7dcb0412a330539ab4ab51b31054af8e2723f9622c6d9678998f18f279f08fa4
   kariba_bf.lef                             19671  de79fffe67e5ffb322b2641b9172f6943673c4fd065f582143cfa52f21ca8c4d
   kariba_bf.pg.v                         26234099  92eb28c997fc6f421a003069e28f7b665f6c3ffa3d2f2c2f4a8ffdbc10a4bb49
   kariba_bf.v                            22829249  a86c2af629f5b8fad01fec590e6f1768351fe27c3dbeccf937226c41eed6df18
   kariba_bf_bist.sdc                       113740  350e7d9c419d82b26e727752d4aa4093d0f9d03720e119bb16528f852d67566e
   kariba_bf_fast_1p32V_m40C.lib             36715  4ca7bc135557d481e97c152290b124199fc2983fa0931335606930246282adc6
   kariba_bf_fast_1p32V_m40C.spef        131242422  166e5aa229e6a9a2dcaa36a3f1dc816d76431790e920e4c76756ca1bb6b9ca5f
   kariba_bf_func.sdc                       113740  59b5fd23cad7969dde321f3232318f00768c7a791074d6e7a94ed7ce4a7ac40e
   kariba_bf_shift.sdc                       61115  1f4b418d9aa2f11aedfdc288f15da1674f3e8a9e3ddaac1e82cdcf9c9cd73e84
   kariba_bf_slow_1p08V_125C.lib             36726  2e21df0500dc74db71f01546631f3b6cbb4c13f8309bbaf2210b0da566d453d3
   kariba_bf_slow_1p08V_125C.spef        131242422  7269418441fd7caf13ca48304d340b49094006fb4b695bcbfa44eebd47041064
   kariba_bf_typ_1p20V_25C.lib               36711  96375b18702290c2dd2a27e4a51bfef2201739db6ef4493b3f1713377430a1c3
   kariba_bf_typ_1p20V_25C.spef          131242419  c4f1ebf9cbf96db24611b6a0a4e54046c9183d5186323cc2187838e54915ce47
   netsim_bist.log                             600  408c8d43d7eb68b5dfc1e90488cc03928c0ca96a3a563864c62b202e10c553cb
   netsim_scan.log                             845  d908a62bac5a6b8a23e6933e936893edb28f012287c4222d1456e7774c4edd58
   scan_flush.log                              566  6fe346ecb674198f293c022094c131d4a52d4e3d207ce23ae476361503693c0a

Read-back lines:

.. code-block:: text

   ok: constraints, benches and simulation scripts of HEAD (36f85e5)
   ok: netlists without 14 physical-only masters
   ok: no signal port net carries a wire
   ok: abstract with 64 pins on 80 bond pads on TopMetal2
   ok: func: 3 clocks, written to kariba_bf_func.sdc
   ok: func: 33827 endpoints, 4178 of them without a check
   ok: bist: 3 clocks, written to kariba_bf_bist.sdc
   ok: bist: 33827 endpoints, 4176 of them without a check
   ok: shift: 3 clocks, written to kariba_bf_shift.sdc
   ok: shift: 24490 endpoints, 4169 of them without a check
   ok: slow_1p08V_125C: func mode without the driving cells of clk_core clk_io spi_sck, clocks propagated
   ok: slow_1p08V_125C: kariba_bf_slow_1p08V_125C.lib written
   ok: typ_1p20V_25C: func mode without the driving cells of clk_core clk_io spi_sck, clocks propagated
   ok: typ_1p20V_25C: kariba_bf_typ_1p20V_25C.lib written
   ok: fast_1p32V_m40C: func mode without the driving cells of clk_core clk_io spi_sck, clocks propagated
   ok: fast_1p32V_m40C: kariba_bf_fast_1p32V_m40C.lib written
   ok: lef: BLOCK 3045.000 x 3045.000 um, the die's size
   ok: lef: 64 pins of 64 ports, each on its 80 bond pads' top metal
   ok: lef: obstructions on 7 routing layers, none over a pin
   ok: kariba_bf.v: 60 ports, as in the database
   ok: kariba_bf.v: 113383 instances, every signal pin on the database's net
   ok: kariba_bf.pg.v: 64 ports, as in the database
   ok: kariba_bf.pg.v: 113383 instances, every pin, supplies included, on the database's net
   ok: slow_1p08V_125C: kariba_bf_slow_1p08V_125C, 60 pins for the netlist's 60 ports and no other, 1.08 V, 125.0 C, 22 clock-to-output tables
   ok: typ_1p20V_25C: kariba_bf_typ_1p20V_25C, 60 pins for the netlist's 60 ports and no other, 1.20 V, 25.0 C, 22 clock-to-output tables
   ok: fast_1p32V_m40C: kariba_bf_fast_1p32V_m40C, 60 pins for the netlist's 60 ports and no other, 1.32 V, -40.0 C, 22 clock-to-output tables
   ok: every one of 22 clock-to-output delays is longest at slow and shortest at fast
   ok: slow_1p08V_125C: every loaded net annotated, none partly; without parasitics only 1533 drivers with no load and 60 port nets
   ok: typ_1p20V_25C: every loaded net annotated, none partly; without parasitics only 1533 drivers with no load and 60 port nets
   ok: fast_1p32V_m40C: every loaded net annotated, none partly; without parasitics only 1533 drivers with no load and 60 port nets
   ok: func: 3 clocks, written to sdc_func.again.sdc
   ok: func: 33827 endpoints, 4178 of them without a check
   ok: func: clocks, 33827 endpoint slacks and limit violators equal those of the mode's own files
   ok: func: the standalone SDC is written again unchanged
   ok: bist: 3 clocks, written to sdc_bist.again.sdc
   ok: bist: 33827 endpoints, 4176 of them without a check
   ok: bist: clocks, 33827 endpoint slacks and limit violators equal those of the mode's own files
   ok: bist: the standalone SDC is written again unchanged
   ok: shift: 3 clocks, written to sdc_shift.again.sdc
   ok: shift: 24490 endpoints, 4169 of them without a check
   ok: shift: clocks, 24490 endpoint slacks and limit violators equal those of the mode's own files
   ok: shift: the standalone SDC is written again unchanged
   ok: gds: top cell kariba_bf, 3045.000 x 3045.000 um, 24 seal ring shapes, fill on 9 layers (1106052 shapes)
   ok: ir_bist_VDD.log: worst drop 8.00e-03 V, 0.67 %
   ok: ir_bist_VSS.log: worst drop 6.65e-03 V, 0.55 %
   ok: ir_workload_VDD.log: worst drop 8.19e-03 V, 0.68 %
   ok: ir_workload_VSS.log: worst drop 6.82e-03 V, 0.57 %
   ok: bist simulation of kariba_bf.v: BIST PASS
   ok: scan simulation of kariba_bf.v: SCAN PASS

BIST on the final netlist, from the pad and from SPI: every macro port's
``MACRO BIST`` line in both logs (16 lines each; in the pad run's log eight
single-port macros with 6,416 writes and 5,905 reads, and both ports of the
four receive buffers with 3,328 writes or 3,072 reads; the SPI run's counts
were not copied here), and

.. code-block:: text

   bist_pad done on scan_out[0]: 5171 core cycles
   bist_pad irq from bist_done: 5173 core cycles
   bist_pad after rst_n, done on scan_out[0]: 5173 core cycles
   bist_pad: BENCH PASS, 12 macros tested, 15 s, log <work>/netsim/bist/logs/bist_pad.log
   bist_spi irq from bist_done: 5173 core cycles
   bist_spi: BENCH PASS, 12 macros tested, 16 s, log <work>/netsim/bist/logs/bist_spi.log

The scan flush found the four chains at 2,332, 2,332, 2,331 and 2,331 flops
and passed (0 of 72 pattern bits wrong on each chain).

Run C's views follow.

BIST-window drop report
-----------------------

Run C's BIST-window sign-off (``signoff/kariba_bf_bist.toml``) had stopped
after its first line, and its folder held no ``ir`` reports and no
``report.json``. The target failed on that folder as it should:

.. code-block:: text

   FAIL: sign-off wrote no drop report .../build/signoff/kariba_bf_bist/ir/VDD.log

The sign-off command then ran unchanged, ``signoff run
signoff/kariba_bf_bist.toml --only power,ir -j 3 --out <scratch>``, in a copy
of commit 66f4637's files whose build folder links run C's ``6_final.odb``,
``6_final.gds`` and ``1_2_yosys.v``. Power passed (139.6 mW) and so did the
drop check. Its ``report.json`` names the same database (sha256
``e0a1b3de...``) as run C's own sign-off, which the target checks for both
folders before it copies anything from them.

Views
-----

=================================  ==========  ================================================================
file                               bytes       sha256
=================================  ==========  ================================================================
bist_pad.log                             2149  9b4c6d17c0bb763a4d90bf4cb02eb5b7902409baa7aefff039a268b2dad3cef1
bist_spi.log                             2087  242e13abd697c1c069547803df74803f1c0130f0cd367c88474f3fdc8dc1208f
ir_bist_VDD.log                           627  6aee817863575eacdc09175ab3956e6dd48788a7b63748ec404709aca4e9fd8f
ir_bist_VSS.log                           627  1386042d7e4ce7ad2d0e2078347e7309a28bf8d59091be1aa1876eea7ca36e81
ir_workload_VDD.log                       627  2c86a29b2337c71557d2b640a539db7cd5d3cef8bf2b100c8cba08b6461f6f8e
ir_workload_VSS.log                       627  d9fb0462a722eda293992895bb273dc0107064dc268002f6bfbd7cd326d3f6d9
kariba_bf.gds                       241025004  3cd2a5ef26d49ce1a7638bf1f4e0884741c08f91e8ba12151abfe1244b9993d7
kariba_bf.lef                           19671  de79fffe67e5ffb322b2641b9172f6943673c4fd065f582143cfa52f21ca8c4d
kariba_bf.pg.v                       25144506  9f8701192b683a054ca1067dd2497a6085d6e51a63a264784de045a7ecf6736b
kariba_bf.v                          21909306  567f3578a6127d146c161dfb1158ec0f65af5c883430ef1425db108ad2727284
kariba_bf_bist.sdc                     113740  350e7d9c419d82b26e727752d4aa4093d0f9d03720e119bb16528f852d67566e
kariba_bf_fast_1p32V_m40C.lib           36713  5892d3db5172ae16defe893497daa4a1dd65469ad7ded33104dacbef73264c7e
kariba_bf_fast_1p32V_m40C.spef      129497689  35f86653d05ca4c221ae55553f7f176fc127a5354f3520d163358073555422b3
kariba_bf_func.sdc                     113740  59b5fd23cad7969dde321f3232318f00768c7a791074d6e7a94ed7ce4a7ac40e
kariba_bf_shift.sdc                     18208  75187c24010a3d6842b509ccb7864c4c349ed2fbebfe68f782bb4cb05b4bab61
kariba_bf_slow_1p08V_125C.lib           36728  e029283ce6aac0b8ec363ce4dc54fe580ff482dd1a704b9840529d846da4e8bd
kariba_bf_slow_1p08V_125C.spef      129497689  d4b15d712e790fc41b11051cb0eaf48758e8e529df01d10959a1aaff443f33d1
kariba_bf_typ_1p20V_25C.lib             36709  4456de17a801d84d0503ac628027baaafe76119cabda226761bcefc289d1963d
kariba_bf_typ_1p20V_25C.spef        129497686  27d151030067b1a47312f3d49aa14b52cbc5828b90f4b12f888e336bc0a358ef
netsim_bist.log                           555  6854a5e7c525df185f66dc9932983fc0e795c484cb356e4eb90427e23cd77ecd
netsim_scan.log                           867  83cfc62fbc6f745d1a7f1e4f97139850386200756df9c43ff44ae5276c77a046
scan_flush.log                            566  f79c2d6936f84c3b9e92793dd3fa97513a03d6e20fe625d2afbd4e7b819e3b63
=================================  ==========  ================================================================

The folder also holds ``manifest.txt`` with these rows. A second run gave the
same checksums for every view; only the five simulation logs changed, since
they print run times.

A few views differ from what the flow or the tools give by default:

- The LEF abstract is written by the target. ``write_abstract_lef`` draws
  each signal pin on its I/O cell's pad pin, a 70 x 3 um Metal5 strip under
  the bond pad, and with ``-bloat_occupied_layers`` it covers every pin with
  obstruction on the pin's own layer. Our abstract gives each of the 64 ports
  its bond pads on TopMetal2 (80 pads, six for VDD and VSS, four for IOVDD
  and IOVSS), and obstructs the whole die on Metal1 to TopMetal1 and on
  TopMetal2 except for the pads and 2 um (the layer's spacing) around them.
- Both netlists keep the 4,513 antenna diodes, which the flow's
  ``6_final.v`` leaves out: they load their nets, and sign-off's SPEF names
  their pins, so without them the SPEF reads with 25,641 warnings and 704
  partly annotated drivers. Without the diodes the netlist was byte for byte
  the flow's ``6_final.v``. Fill, pad fillers, corners and bond pads are left
  out.
- Each timing model is written in an OpenROAD session that loads only its
  corner's Liberty, links the netlist view against the database's masters
  and reads sign-off's SPEF of that corner. Linked from the database itself,
  the model listed VDD, VSS, IOVDD and IOVSS as plain inputs. The constraints
  are the func mode's standalone SDC without ``set_driving_cell`` on
  ``clk_core``, ``clk_io`` and ``spi_sck``, with clocks propagated.

Read-back
---------

.. code-block:: text

   ok: lef: BLOCK 3045.000 x 3045.000 um, the die's size
   ok: lef: 64 pins of 64 ports, each on its 80 bond pads' top metal
   ok: lef: obstructions on 7 routing layers, none over a pin
   ok: kariba_bf.v: 60 ports, as in the database
   ok: kariba_bf.v: 107728 instances, every signal pin on the database's net
   ok: kariba_bf.pg.v: 64 ports, as in the database
   ok: kariba_bf.pg.v: 107728 instances, every pin, supplies included, on the database's net
   ok: slow_1p08V_125C: kariba_bf_slow_1p08V_125C, 60 pins for the netlist's 60 ports and no other, 1.08 V, 125.0 C, 22 clock-to-output tables
   ok: typ_1p20V_25C: kariba_bf_typ_1p20V_25C, 60 pins for the netlist's 60 ports and no other, 1.20 V, 25.0 C, 22 clock-to-output tables
   ok: fast_1p32V_m40C: kariba_bf_fast_1p32V_m40C, 60 pins for the netlist's 60 ports and no other, 1.32 V, -40.0 C, 22 clock-to-output tables
   ok: every one of 22 clock-to-output delays is longest at slow and shortest at fast
   ok: slow_1p08V_125C: every loaded net annotated, none partly; without parasitics only 1527 drivers with no load and 60 port nets
   ok: typ_1p20V_25C: every loaded net annotated, none partly; without parasitics only 1527 drivers with no load and 60 port nets
   ok: fast_1p32V_m40C: every loaded net annotated, none partly; without parasitics only 1527 drivers with no load and 60 port nets
   ok: func: clocks, 33247 endpoint slacks and limit violators equal those of the mode's own files
   ok: func: the standalone SDC is written again unchanged
   ok: bist: clocks, 33248 endpoint slacks and limit violators equal those of the mode's own files
   ok: bist: the standalone SDC is written again unchanged
   ok: shift: clocks, 24129 endpoint slacks and limit violators equal those of the mode's own files
   ok: shift: the standalone SDC is written again unchanged
   ok: gds: top cell kariba_bf, 3045.000 x 3045.000 um, 24 seal ring shapes, fill on 9 layers (1103129 shapes)
   ok: ir_bist_VDD.log: worst drop 7.67e-03 V, 0.64 %
   ok: ir_bist_VSS.log: worst drop 6.33e-03 V, 0.53 %
   ok: ir_workload_VDD.log: worst drop 7.82e-03 V, 0.65 %
   ok: ir_workload_VSS.log: worst drop 6.47e-03 V, 0.54 %

Every session must exit with 0, print its ``PASSED`` line and give no
warning. The SPEF check parses ``report_parasitic_annotation
-report_unannotated`` and accepts a driver without parasitics only if its
net reaches no load (1,007 + 392 dummy clock loads and 128 unused ``A_DOUT``
pins of the receive buffers) or joins a port to its I/O cell's ``pad`` pin.
The export step shows that none of those 60 port nets has a wire in the
database. Each mode's SDC is compared by a fingerprint taken twice, once
with the mode's own files sourced and once with the standalone file: the
clock properties, the slew, capacitance and fanout violators, and every
endpoint's setup and hold slack on the netlist at the typical corner.

BIST and scan flush
-------------------

Both BIST runs and the scan flush passed on ``kariba_bf.v``. The runs'
lengths:

.. code-block:: text

   bist_pad done on scan_out[0]: 5171 core cycles
   bist_pad irq from bist_done: 5173 core cycles
   bist_pad after rst_n, done on scan_out[0]: 5173 core cycles
   bist_pad: BENCH PASS, 12 macros tested
   bist_spi: done seen 46.7 us after the start
   bist_spi irq from bist_done: 5173 core cycles
   bist_spi: BENCH PASS, 12 macros tested

Writes and reads through each macro port's BIST pins (``MACRO BIST`` lines;
the script asks for at least 2,560 on a 512-word macro and 1,280 on a
256-word one):

==========================================  ======  ================  ================
macro port                                  master  bist_pad (w / r)  bist_spi (w / r)
==========================================  ======  ================  ================
u_covariance_unit.u_cov, port A             1P      6416 / 5905       2560 / 2560
u_estimate_store.u_est0 to u_est5, port A   1P      6416 / 5905       2560 / 2560
u_inverse_unit.u_inv, port A                1P      6416 / 5905       2560 / 2560
u_rx_buffer0 to u_rx_buffer3, port A        2P      3328 / 0          1280 / 0
u_rx_buffer0 to u_rx_buffer3, port B        2P      0 / 3072          0 / 1280
==========================================  ======  ================  ================

The scan flush found the four chains at 2,280, 2,280, 2,279 and 2,279 flops,
0 of 72 pattern bits wrong on each, 9,118 scan flops in all (``SCAN FLUSH
PASS``).

Damaged views
-------------

Each damage was made in a scratch copy; run C's files were only read.

=====================================================  ==========================================================
damage                                                 result
=====================================================  ==========================================================
BIST-window sign-off folder without ``ir`` (run C's)   target fails before writing: no drop report
typical SPEF cut to half (64.7 MB), ``make views``     target fails in the typical model session on ``[ERROR
                                                       STA-1670] ... syntax error``, after 78 s; the
                                                       simulations were ended with it
GDS cut to 120 MB, ``make views``                      target fails after 402 s: ``Unexpected end-of-file``
                                                       in the GDS read-back, ``1 checks failed``, no manifest
typical SPEF cut at its 60,000th net, SPEF check       ``42410 drivers without parasitics``
fast Liberty without ``pin("irq")``, Liberty check     ``port irq has no pin``
func SDC without its first ``set_max_delay``           6 fingerprint lines differ, for example ``RESET_B``
                                                       setup slack 7.508 ns against -0.455 ns
fast model written with slow and fast loaded           ``the model is for 1.08 V and 125.0 C``, and its
                                                       clock-to-output is not below typical's
=====================================================  ==========================================================

The last row repeats the trap that the per-corner sessions avoid:

===========================================  ================================
model (``dec_valid`` from ``clk_io``, rise)  clock-to-output at 2 pF (ns)
===========================================  ================================
slow, own session                            7.245
fast, own session                            3.154
fast, with slow and fast loaded              7.097
===========================================  ================================

Not checked
-----------

- The timing models were not used in a top-level timing run or compared
  with sign-off's own timing. They are of the func mode only and keep its
  derates, uncertainty and the data ports' driving cells in their setup and
  hold values. They read the kit's Liberty under ``$PDK_ROOT`` (standard
  cells revision 0.1.4), whereas sign-off times with the flow platform's
  copy (0.1.3), whose tables hold other values.
- The LEF was read only by OpenROAD, with the kit's technology LEF, and not
  by a packaging tool. Its pins were compared with the database's bond pads,
  not with the pad openings in the GDS.
- The GDS check covers the top cell, its size, the seal ring layer and fill
  on nine layers. DRC and LVS are sign-off's and were not run again.
- The SDC fingerprint is taken without parasitics and with ideal clocks at
  one corner. A constraint that changes no slack, limit or clock property
  there would not be seen, and the standalone files were not compared line
  by line with the mode's sources.
- The drop reports and SPEF files are copies. The BIST-window reports come
  from the run described above, not from run C's own sign-off.
- Run times are from one run on a shared machine.
