Kariba-BF integration notes
===========================

Kariba-BF is delivered as a complete die in IHP SG13G2, with core, pad ring,
bond pads and seal ring in one flat level (``kariba_bf``). These notes are for the
chip team that packages it, places the process monitor and brings it up. The
ports and registers are specified in the Kariba-BF interface note and the
design in the Kariba-BF specification.


Pad ring and supplies
---------------------

The die carries 80 pads of the SG13G2 I/O library, each 80 x 180 um with a
70 x 70 um bond pad outside it. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut30mA``. Pad instances are named ``u_pad_<port>`` for a scalar
port and ``u_pad_<port>_<bit>`` for a bus bit (``u_pad_tuner0_data_5``). The
supply pads are ``u_pad_vdd_<side><n>``, ``u_pad_vss_<side><n>``,
``u_pad_iovdd_<side>`` and ``u_pad_iovss_<side>``, with the side as n, e, s or
w.

.. list-table::
   :header-rows: 1

   * - supply
     - nominal
     - corners used
     - pads
   * - core VDD and VSS
     - 1.20 V
     - 1.08 V slow, 1.32 V fast
     - six each (west 2, south 2, north 1, east 1)
   * - IOVDD and IOVSS
     - 3.3 V
     - 3.0 V slow, 3.6 V fast
     - one each per side

Every core supply pad must be bonded. The core grid is fed only through these
twelve pads, and the static IR limit (24 mV per rail at 1.25 times the
power-virus power) is signed off on that assumption. The I/O supply pads feed
the pad ring alone. The split of core supply pads between the sides may still
move with the IR map of the first routed pass.

``spi_miso`` is always driven, so it cannot share a line with another SPI
slave. ``dec_*`` and ``spi_miso`` are timed into 10 pF.


Clocks
------

.. list-table::
   :header-rows: 1

   * - pad
     - frequency
     - source
   * - ``clk_core``
     - 117.5 MHz (8.51 ns)
     - board oscillator, free-running
   * - ``clk_io``
     - 24.576 MHz (40.69 ns)
     - the tuners' sample clock
   * - ``spi_sck``
     - up to 20 MHz
     - the host, stopped and low between frames

The three clocks are asynchronous to each other, and the chip needs no phase
relation between them. The tuner and decoder ports are system-synchronous to
``clk_io``. The board must therefore deliver ``clk_io`` to the tuners, the
decoder and Kariba-BF with skew inside the port budgets of the interface note
(tuner inputs 2 ns to 16 ns after the edge, decoder outputs within 20 ns). In
scan shift the tester drives all three clock pads at 25 MHz from one source.


Reset and start-up
------------------

We recommend this sequence at power-up.

1. Hold ``rst_n`` low for at least 100 ns with ``test_mode``, ``scan_en`` and
   ``bist_mode`` low and ``spi_sck`` low. With ``bist_mode`` high, a BIST run
   starts after the release.
2. Release ``rst_n`` with ``clk_core`` and ``clk_io`` running.
3. Wait at least 1 us before the first SPI frame. The SPI logic is reset
   directly by ``rst_n`` and has no clock of its own to leave reset with.
4. Read ID (0x4B42), then write TRACKING, LOADING, IRQ_MASK and the branch
   enables in CONTROL.

The chip starts on the tuners' next PRS, which only renews the channel
estimates. Decoder output begins with the PRS of the following frame, so the
first combined carrier appears up to two frames (about 192 ms) after the
release. The configuration may also be written while the soft resets are held
(CONTROL bits 1:0 set), which keeps the datapath idle until they are cleared.


BIST at test
------------

Memory BIST runs March C- on all twelve macros at the core clock and takes about
45 us. It can be run in two ways.

* **By pin.** With ``test_mode`` and ``scan_en`` low, raise ``bist_mode``.
  ``scan_out[0]`` goes high when the run is done and ``scan_out[1]`` then shows
  fail. Lower ``bist_mode`` before functional use.
* **By SPI.** Write CONTROL = 0x00F3 to hold both soft resets, then 0x00F7 to
  start. Wait for ``bist_done`` in STATUS (or for ``irq`` if bit 12 is
  unmasked), read BIST_RESULT for the failing macros, and write CONTROL =
  0x00F0 to release the resets.

A run leaves the chip in its reset state, so traffic restarts as after a reset.
A chip reset during a run abandons it. For scan test, ``test_mode`` high makes
``rst_n`` drive every flop directly, and ``scan_en`` high shifts the four chains
from ``scan_in[3:0]`` to ``scan_out[3:0]``.


Process monitor keep-out
------------------------

A 200 x 200 um area at the northeast corner of the core is kept free for the
product line's process monitor. It holds no standard cells and no Metal1 to
Metal4 routing of ours. The core grid's Metal5 and TopMetal layers may cross
it, so the monitor must use Metal4 and below for its own wiring, or be checked
against the grid above it. With the core offset 352.5 um from the die edge, the
area spans from 200 um inside the core's north and east edges to those edges.
Its exact coordinates are written by the floorplan script and recorded with
each floorplan run. The chip team places the monitor and reruns DRC and LVS on
the merged GDS.


Hand-off
--------

The make flow builds every hand-off view from a clean checkout with the
installed tools.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - content
   * - GDS
     - the whole die with pad ring, bond pads, seal ring and metal fill
   * - LEF
     - abstract of the die with pad and bond pad pins and the keep-out
   * - Liberty
     - timing model of the chip at the slow and fast corners
   * - netlist
     - gate-level Verilog after scan insertion and the last ECO, with pads and
       macros
   * - SPEF
     - extracted parasitics at the slow and fast corners
   * - SDC
     - one file per mode (``func``, ``bist`` and ``shift``)

Every figure in the hand-off (timing, utilisation, IR drop before and after each
grid change, DRC and LVS, BIST simulation) comes from a run recorded in
``runs/``, with its stage, results and any check that failed or was not run.
Figures that rest on the SRAM macros' abstract or typical-only models are marked
there as estimates. The GDS, SPEF and netlists are build products and are not
kept in the repository.
