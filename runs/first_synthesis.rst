First synthesis and the lane count
==================================

The first synthesis of the whole chip ran on the complete RTL (`make synth`,
ORFS with Yosys ``read_slang``, ``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``)
at ``LANES = 3``. It is the run that sets ``LANES`` and the first floorplan.

.. code-block:: none

   Synthesis: 158,203 cells of which 78,927 ABC buffers (removed at the floorplan), so 79,276 without them
   7,820 flops
   Floorplan: cells 1207906 um2, macros 1585886 um2, core 2320.92 um, die 3026 um
   [ERROR FLW-0903] Spine cells 1079483 um2 exceed 880037 um2, 60% of the spine.

A flat Yosys count of the datapath alone (``carrier_pipeline`` and below,
``synth -flatten -booth``, typical Liberty, SRAM wrapper as a black box) gives
the difference between the two lane counts:

=====================  ===========  ===========
datapath               LANES = 3    LANES = 4
=====================  ===========  ===========
cells                  40,849       48,011
flip-flops             4,250        4,734
=====================  ===========  ===========

Diagnosis
---------

The plan estimated about 31,000 instances for the chip. The first count is
about 79,000 without ABC buffers, so the estimate was low by a factor of about
2.5, and the spine's cells overflowed the floorplan check at 60%. Most of the
excess was in the datapath: three lanes of four 16x16 real products (about
10,000 cells each), per-stage copies of every carrier value (2,904 flops),
the inverse unit's working registers (1,986 flops) and a wide decoded
microcode table.

Decisions
---------

* ``LANES = 3``. Both counts are far above the estimate, and three lanes is the
  smaller of the two counts the plan allows.
* The datapath was restructured without changing its numerics or ports:
  radix-4 Booth rows with one carry-save accumulate step per lane, a registered
  microcode ROM, one copy of each carrier value for as long as it is needed,
  and seven shared working registers in the inverse unit. The flat datapath
  count went from 40,849 to 36,700 cells (flops 4,250 to 3,449), and the unit
  bench and the top-level bench still pass bit for bit.
* The datapath is still about 15,000 cells above the size the plan implies.
  Halving it needs architectural changes (fewer multipliers per lane, the
  combiner's 512-flop inverse bank read from the INV macro, shared covariance
  adders), which are open.

What was not run: timing at this stage (see the first placement record).
