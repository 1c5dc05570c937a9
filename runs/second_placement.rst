Second placement: pipelined datapath
====================================

The first placement's worst paths were single-cycle chains in the datapath
(first placement record). The RTL was changed at those paths: the covariance
averaging does one adder or shifter per step, the lane issue stage registers
six carry-save rows, each carrier copy has its own registered read select, and
the accumulators, tracking step and inverse trace use prefix adders. The flow
then ran again, unchanged, from a clean clone of commit 7dbfc9c through
`.ci/run` (eight threads for the flow, four for the mutation check beside it,
39 min in all).

.. code-block:: none

   Synthesis: 177,904 cells, of which 95,877 ABC buffers (removed at the floorplan), so 82,027 without them
   Floorplan: cells 1192351 um2, macros 1585886 um2, core 2313.36 um, die 3019 um
   Floorplan: spine 624.40 um wide, columns 1399.30 um high, cells 1039573 um2 of 1083346 um2 at 75%
   die 3019.00 x 3019.00 um, core 2312.64 x 2309.58 um
   cells 94011 (1291659 um2), macros 12 (1585886 um2), utilisation 53.9%
   4 chains of 2114 2113 2113 2113 flops on scan_in and scan_out

Slow corner, function mode SDC, ideal clocks, placement parasitics:

=================  ==================  ==================  ========================================================
group              first placement     second placement    worst endpoint now
=================  ==================  ==================  ========================================================
``clk_core``       -14.13 ns           -6.75 ns            lane product rows, from a microcode select through the crossbar
asynchronous       -3.08 ns            -0.17 ns            core FIFO reset recovery into a receive buffer's capture flops
``clk_io``         +12.44 ns           +38.10 ns           ``rx_port0`` write into its buffer macro
crossing bounds    not listed          +3.40 ns            output FIFO entry into ``tx_port``
TNS                -20,936.62 ns       -10,026.58 ns
hold               -0.61 ns            -0.61 ns            left to the hold repair after the clock tree
=================  ==================  ==================  ========================================================

The flow's CI gate passed in all three modes, the floorplan check passed, and
`signoff run --early` passed sdc (31 items), constrained (26) and exceptions (3).

Diagnosis
---------

The worst path now has about 6.3 ns of logic, but two cells on it drive
0.18 pF with edges of 2.3 ns and 1.8 ns of delay each. Repair left them because
the cell library's default maximum transition is 2.5 ns and the SDC set none.
The next run sets a maximum transition of 0.75 ns in the SDC of every mode, so
that repair sizes and buffers these nets.

The datapath grew by about 1,000 flops for the pipelining, so the core grew
from 2,279 to 2,313 um. The spine's cells take 72% of the spine.

Stopped attempt: maximum transition 0.75 ns
-------------------------------------------

A third run on the same RTL set ``set_max_transition 0.75`` in the function and
shift mode SDCs. Repair then buffered far more nets and slowed down sharply
near the end of the instance list:

.. code-block:: none

   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
       70000 |     +3.8% |    1019 |   11607 |          3062 |     12760
       76000 |     +4.2% |    1243 |   12656 |          3481 |      6760
       77000 |     +4.6% |    1453 |   13144 |          3711 |      5760

The last thousand instances took about ten minutes, so the run was stopped and
the SDC change was not kept. The slow nets are the datapath's high-fanout
control and crossbar nets. The next attempt should buffer those in the RTL or
by a tighter limit on those nets only, and measure the repair time before the
limit goes into every mode.
