Mutation check
==============

`signoff run --only mutants` on commit 7dbfc9c, four cores, beside the flow. It
took 1,650 s.

.. code-block:: none

   FAIL  mutants      1 of 2 items passed, 1650 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)

The control-logic draw passed (17 of 20, 70% needed). Each survivor needs a
better test. None has one yet.

====  ==============================================  =================================================
no.   mutant                                          test it needs
====  ==============================================  =================================================
7     ``rx_port`` 2 keeps writing after an overflow   the interface promises no visible effect beyond the
                                                      combined values, so the overflow recovery needs a
                                                      case compared with the model
13    one microcode select decode of the inverse       an inverse that uses that step, compared with the
      program                                         model (the unit vectors never reach it)
17    a carrier-copy read select not reset             a random start with traffic in the first interval
                                                      after reset
19    estimate macro capture register not reset        none that the ports can see: the register is
                                                      written before it is read
24    a clock gate's test enable stuck at 0            shows only with ``test_mode`` high; the scan shift
                                                      simulation will cover it
30    the combiner's saturation of ``u`` ignored       a case that drives ``u`` out of range
31    one carry-propagate term of a lane adder         random operands through the lanes beyond the cases
102   two-port buffer ``read_pending`` stuck at 1      a BIST run with a failing two-port macro at an
                                                      address above 255
110   a register-read capture request always on        an SPI read of a core register while it changes
114   covariance loader ``target_valid`` stuck at 0     a subband whose covariance is valid when loaded,
                                                      checked against the model over more than one symbol
====  ==============================================  =================================================

An earlier draw on commit 1c5c77b, before the datapath was restructured,
caught 25 of 30. On the restructured datapath the reference run (no mutant)
first failed, because the netlist that Yosys writes back read a variable
part-select on the left of an assignment in ``covariance_unit`` as zero beyond
slot 0. The RTL now writes those slots through constant part-selects, and the
run above is after that change.
