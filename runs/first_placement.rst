First placement
===============

The first placement of the full chip ran `make ci-flow` end to end on the RTL of
commit 9939a2a (the restructured datapath), with the spine limit at 75% and
eight threads. It took 29 min 51 s from synthesis to the placed report.

.. code-block:: none

   Synthesis: 154,515 cells of which 77,032 ABC buffers, so 77,483 without them (80 pads, 12 macros)
   Floorplan: cells 1114559 um2, macros 1585886 um2, core 2279.34 um, die 2985 um
   Floorplan: spine 590.38 um wide, cells 961772 um2 (60 % of the spine would allow 807,000 um2)
   Placed: core 2278.56 x 2275.56 um, die 2985 x 2985 um, utilisation 54.2 %
   91,183 standard cells (11,957 repair buffers), 1,225,148 um2, 7,744 sequential cells
   scan: 4 chains of 1929, 1929, 1928, 1928 flops, 2 lockup latches

Slow corner (1.08 V, 125 C), function mode SDC, 5% derates, 3% setup
uncertainty, ideal clocks, placement parasitics:

=================  ===========  ===================================================
group              worst slack  worst endpoint and cause
=================  ===========  ===================================================
``clk_core``       -14.13 ns    ``u_covariance_unit.top[18]``, 22.0 ns of logic in one cycle
asynchronous       -3.08 ns     core reset recovery into the ``u_est3`` capture flops
``clk_io``         +12.44 ns    ``dec_data[2]`` output budget
``spi_sck``        +20.08 ns    ``spi_miso`` output budget
hold               -0.61 ns     ``u_rx_buffer2`` macro ``A_DIN``, left to the hold repair after the clock tree
=================  ===========  ===================================================

TNS is -20,936.62 ns. The flow's own gate passed in the function, BIST and shift
modes (no unmatched name, no unconstrained endpoint, twelve legal macros, every
supply pin connected), and the floorplan check passed. `signoff run --early` on
the placed database passed lock, sdc, constrained and exceptions in all three
modes.

Diagnosis
---------

The core size follows from 52% starting utilisation of the synthesised cells
and macros, so the larger datapath gave a core of 2,279 um instead of about
2,065 um and a spine of 590 um. The spine still holds more cells than the plan's
60% allows. The layout picture shows the datapath filling the spine and the
north band, and the capture flops in the channels below the macros, as planned.

The worst setup paths are RTL faults, not placement: the covariance unit's
averaging step computes a shifted old value, a difference, a rounding shift,
a sum and a compare in one cycle. The reset recovery paths come from the
unbuffered core reset tree, which the flow buffers only after placement.

An earlier bring-up of the flow on a placeholder netlist with the real pad ring
and macros showed that routability-driven global placement cannot relieve the
overflow over the macro columns, where Metal1 to Metal4 are blocked and Metal5
carries straps (18% of tiles overflowed after 13 iterations). Routability-driven
placement is therefore off, and congestion is judged at global route.

Next
----

Pipeline the long datapath paths in the RTL, then place again.

Not run: clock tree, timing repair, routing, IR drop.
