Kariba-BF design review
=======================

The plan was reviewed against the requirements before design work, in two
rounds, by readers who had no part in it. Each finding is a concrete case that
failed on the plan. O marks ordinary operation, L limits, errors and mode
changes, B budgets, and R the second round. Every fix is now part of the
Kariba-BF specification and the Kariba-BF interface note.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The last carrier of a burst waits for work slots of carriers that never
       come, so its latency breaks the 32-cycle limit at the end of every
       symbol. Starting carriers on arrival instead overlaps the schedule.
     - high
     - Free-running slot counter. Carriers start only on slot boundaries and
       empty slots run as bubbles, so a burst drains within three slots.
     - core pipeline unit bench (last carrier before silence, carriers 19 and
       20 cycles apart)
   * - O2
     - A relative reading of the 45-degree rotation slices symbol 2 on the
       wrong lattice, so tracking turns the estimate 45 degrees a symbol.
     - high
     - Decision sets fixed by symbol index, PRS as l = 1. Odd l on the axes,
       even l on the diagonals.
     - ``+test=interferer`` (exact comparison with the model over data symbols
       of both parities)
   * - O3
     - The first PRS after reset is combined with empty estimates. A saturated
       carrier is sent with ``dec_frame`` and the wanted signal enters the
       covariance.
     - medium
     - The first PRS after a reset, BIST or loss of frame only writes
       estimates. Output starts at the next PRS.
     - ``+test=reset_chip``, ``reset_core``, ``reset_io``
   * - L1
     - An SPI reset synchroniser on the stopped ``spi_sck`` loses the first
       bits after reset, and an aborted frame shifts every later frame.
     - high
     - SPI domain reset directly by ``rst_n`` with a 1 us wait.
       ``spi_cs_n`` high clears the bit counter and shift register.
     - ``+test=spi``
   * - L2
     - A reset of one domain alone leaves one FIFO pointer behind, so the core
       reads stale words or the decoder port resends old carriers.
     - high
     - Either soft reset holds both sides of every crossing FIFO empty. Ports
       wait for the next ``frame`` and ``dec_valid`` stays low until the next
       combined PRS.
     - ``+test=reset_core``, ``reset_io``, each with an access in the first
       cycle after release
   * - L3
     - One silent tuner stops the chip. The other buffers overflow, and the
       decoder gets nothing while three antennas work.
     - high
     - Branch-enable register and drop-out of a branch that lags by 224
       carriers. The branch keeps counting and rejoins later.
     - ``+test=silent_tuner``, ``+test=skew_overflow``
   * - L4
     - ``irq`` derived in the SPI domain never rises for a host that waits for
       it with ``spi_sck`` stopped.
     - medium
     - Sticky bits set in their own domain, ``irq`` registered in the core
       domain.
     - ``+test=bist_pad`` (BIST done), ``+test=skew_overflow`` (overflow)
   * - L5
     - BIST started by SPI in mid-traffic glitches the buffers' write clock
       and leaves March data that is then combined as carriers.
     - medium
     - SPI start only while both soft resets are held. Enables change with the
       macro clocks off, and BIST ends in the reset state.
     - ``+test=bist_spi``
   * - B1
     - Two macro columns and a 450 um spine do not fit a 2,065 um core with
       its halos and edge strips.
     - medium
     - Spine computed as the remainder, floor 380 um, checked by the floorplan
       script. Recomputed, 2,065 um gives 376 um, so the core minimum is
       2,069 um.
     - floorplan script check, with a too-small core as its failing case
   * - B2
     - The west column faces most of the west tuner pads, leaving no room for
       their input registers.
     - medium
     - 40 um rows along the west and east core edges for the port registers.
     - floorplan script check (pin sides, strips, macro positions)
   * - B3
     - ``clk_io`` reaches the west and south input registers late enough to
       fail hold on the 2 ns minimum input delay at the slow corner.
     - low
     - About 1 ns of hold delay on the tuner inputs, which have over 20 ns of
       setup slack.
     - signoff timing runs, slow and fast corners (not run yet: hold is
       judged after the clock tree)
   * - R1
     - A quarter-turn slip of a tracked estimate, or a channel rotation across
       the null symbol, turns the combined PRS but not symbol 2, so
       differential decoding gives a 90-degree error with good reliability.
     - high
     - Fixed in the datapath. On a PRS the combiner uses that symbol's own
       least-squares estimate. The residual is formed against a prediction
       from the least-squares estimates of the two carriers before it, so no
       stored estimate enters it, and the PRS adds its interference to the
       covariance. The first form of the fix, a zero residual, kept the PRS
       out of the covariance and cost 7 to 10 dB of suppression at m = 0.
     - ``+test=interferer`` and the core pipeline unit bench, exact against
       the model. The unit vectors turn every channel a quarter turn across
       the null symbol, and the generator checks that the combined PRS equals
       p and that the next symbol decodes on all 1,536 carriers. It also
       requires 10 dB combined SINR in the interferer case (12.1 dB) and on
       symbols 2 and 3 of the third of three standard frames in the model
       (12.8 and 12.2 dB). The zero residual fails both.
   * - R2
     - The workload makes about 0.7 macro accesses per cycle, while parallel
       BIST makes twelve, so a grid signed off on the workload can exceed the
       limit in BIST.
     - medium
     - The IR map is also taken from a window of parallel BIST on all twelve
       macros, and the grid is sized on the worse of the two.
     - power and IR runs of the first routed pass. On the first grid
       (run A of the first full pass), the BIST window drew 137.8 mW and
       dropped 11.4 mV (0.95%, within the 1.6% limit); on the committed
       grid (run B) 137.3 mW and 7.5 mV (0.63%), against 138 mW and 7.7 mV
       (0.64%) under the workload on the same grid. Neither window binds
   * - R3
     - With a branch out, the 3x3 block of the four-branch inverse is not the
       three-branch inverse. An interferer of amplitude 10 ends 10.5 dB above
       the signal instead of 26 dB below.
     - high
     - Fixed in the datapath. The inverse is formed with an inactive branch's
       row and column replaced by the identity, which equals the downdate, and
       carriers whose cached inverse still holds a lost branch are erased.
     - ``+test=silent_tuner`` with an interferer, core pipeline unit bench
   * - R4
     - A tuner silent for the end of one burst has its next symbol counted as
       the missing carriers, so it is combined on the wrong carriers until the
       next PRS.
     - high
     - Fixed in ``rx_port``. ``valid`` low before carrier 1,535 ends the
       branch's burst, and a lost marker drops the branch until its next frame.
     - ``+test=sync_loss`` with the tail-loss case

Two further points from the first round are not faults. At three lanes the slot
table is full once the inverse is counted, so the schedule generator checks
both the slot count and each dependent chain's latency. With the split sums
counted, the carrier latency is about 30 of the 32 cycles.
