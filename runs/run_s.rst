Run S: release 2.1, the corrected sequencer's first layout
===========================================================

Run S is one ``make signoff`` on a clean clone of commit 13d0e98, with
``build/`` a link to an empty folder under ``/var/cache``, on a machine of 15
cores and 47 GiB with no swap, from 01:55. It is the first layout of the
sequencer with the full-count and skew-drop corrections (commit f382a99). The
flow's Liberty copies of the SRAM views now scale every input limit by 0.6,
the 1 ns BIST enable and delay inputs as well (commit d24c95c), so the flow
aims the BIST enables at 0.6 ns. The routed ECO locks every cell that its
repair leaves alone while it legalises.

Before the run, the early sign-off run on a placed database of the same RTL
failed ``constrained``: "1 ports are timed against a clock for setup, with
hold cut: scan_out[3]". The new placement ended chain 3 on one of the SPI
configuration words, whose hold exception to ``clk_core`` in the shift
constraints also covered the ``scan_out`` port. The exception now ends at the
core's register data pins (commit 13d0e98), and the early run passed with
1,676 excepted endpoints, as on run Q's placed database.

Flow
----

=====================================  ============  ================================
step                                   time          result
=====================================  ============  ================================
synthesis                              2 min 31 s    190,085 cells before buffer
                                                     removal
global placement                       5 min 48 s    spine cells 1,153,967 um2, 75.8%
placement repair and legalisation      4 min 59 s    setup +0.18 ns placed
clock tree and its repair              3 min 6 s     setup 0.00 ns, hold +0.09 ns
global routing and its repair          17 min 43 s   no overflow; setup +0.099 ns,
                                                     hold +0.099 ns at the estimate
detailed routing, 14 threads           27 min 45 s   antenna rounds of 68, 2 and 0
                                                     nets (99 and 6 diodes)
routed ECO                             about 10 min  one slew buffer, three pin swaps
=====================================  ============  ================================

Detailed routing lost about 0.2 ns of setup against the global-route
estimate, where runs P to R had gained 0.2 ns. The routed ECO read:

.. code-block:: text

   [INFO FLW-0950] routed: setup -0.098 ns, TNS -0.119 ns, hold 0.057 ns
   [INFO FLW-0978] routed: u_core.u_pipeline/u_covariance_unit.u_cov.u_macro/A_DIN[12] at 0.809 ns against the kit's 0.5952 ns.
   [INFO FLW-0982] Net net53160: eco_slew_buf_0 (sg13g2_buf_4) at 541.5, 1576.4 um drives 2 of its loads on eco_slew_net_0.
   [INFO RSZ-0043] Swapped pins on 3 instances.
   [INFO FLW-0952] 2 nets touched by the repair, 1 wires removed: eco_slew_net_0 net53160.
   [INFO FLW-0956] 54 neighbour nets within 10 um of the changed cells, by their cells or their guides, lose their wires and keep their guides.
   [INFO FLW-0948] ECO routing: no marker on the 56 nets it routed; 103 markers among wires it did not route.
   [INFO FLW-0950] after the ECO: setup -0.060 ns, TNS -0.060 ns, hold 0.057 ns
   [INFO FLW-0980] after the ECO: 3472 SRAM input pins, worst at 0.887 of its limit, 0 nets over 0.9 of it.

The setup repair was held to the cells' footprints, which on this kit leaves
pin swaps alone. It counted +0.007 ns after three swaps, but the stage judged
a cell as changed only by its master, place and orientation, so the swapped
cells' nets kept their wires on the old pins. The extracted slack stayed at
-0.060 ns.

Sign-off
--------

The project's checks on the final netlist passed: unit bench 14 s, four-state
checks on the synthesised (30 s) and final (32 s) netlists, floorplan check
34 s, scan flush 110 s, BIST on the final netlist 304 s. The sign-off run was
stopped after 22 minutes, once three checks had failed, to free the machine
for run T. Up to then:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 102 s
           fail nets: 1 nets break an antenna rule: u_core.u_pipeline/u_covariance_unit.read_data[19] on Metal3 at u_core.u_pipeline/hold52116/A (ratio 594.63, at most 200.00)
   FAIL  slack        55 of 57 items passed, 384 s
           fail setup/func/slow_1p08V_125C: -0.059854 ns (at least 0), u_core.u_pipeline/u_inverse_unit.working[187]$_DFFE_PN0P_/Q to u_core.u_pipeline/u_lane_array.g_lane[0].u_lane.product_rows_q[17]$_DFF_PN0_/D; 1 of 20453 endpoints miss
   FAIL  clocks       24 of 27 items passed, 701 s
           fail slew/func/typ_1p20V_25C: 172.18 ps (at most 150), scan_lockup_3_1/GATE_N; 1 of 9397 pins over

``lock``, ``design``, ``size``, ``structure``, ``bench``, ``placement``,
``crossings``, ``equiv``, ``coverage``, ``grid``, ``parasitics``,
``electrical``, ``corners``, ``constrained``, ``exceptions``, ``sdc``,
``macros`` and ``power`` passed. ``ir``, ``routing``, ``drc``, ``lvs``,
``rtl``, ``gatesim``, ``mutants``, ``record`` and the rest did not finish, and
the BIST window was not run. Every SRAM slew passed, the BIST enables among
them.

Causes and fixes
----------------

* Setup. The path runs from ``u_inverse_unit.working[187]`` through an
  ``a221oi_1`` with a 0.95 ns edge, an ``nor4_2`` and an ``nand3_1`` that each
  take about 1 ns on long wires, to a product row register of lane 0. The ECO's
  setup repair may now resize cells, with a margin of 0.05 ns, and legalises
  them with every other cell locked. A pin swap now counts as a change of the
  cell, so its nets lose their wires and are routed again.
* Antenna. ``read_data[19]`` of ``u_cov`` is one of the 54 neighbour nets that
  the ECO routed again beside its slew buffer on the same macro's pins, and the
  ECO did not repair antennas. It now puts a diode beside every cell input of a
  net over the ratio, places the diodes with every other cell locked, and
  routes only those nets again, in up to three rounds. A result with more nets
  over the ratio, or more signal nets without wires, than the routed database
  is not kept.
* Clock slew. The tree builder hung the lockup latch ``scan_lockup_3_1`` on the
  level-5 ``clk_io`` buffer ``clkbuf_5_31_0_pad_clk_io_regs``, 824 um from it.
  The clock reach step after the tree buffers clock pins over 150 um from their
  driver, but took only pins named ``CLK``. It now takes ``GATE_N`` of a latch
  as well.

These changes are commit 7ca9395, which run T builds (``runs/run_t.rst``).
