Kariba-BF specification
=======================

Kariba-BF is a four-antenna coherent beamformer for DAB Mode I. It sits in a car
radio between four tuner front ends, one per antenna, and our channel-decoder
chip. The tuners send their carriers after the FFT, and the chip combines the
four branches carrier by carrier to suppress co-channel interference from a
neighbouring single-frequency network. Each combined carrier leaves with a 4-bit
reliability.

The chip is one flat level in IHP SG13G2 (``kariba_bf``, pads included, with the
core ``kariba_core`` below them). It holds twelve SRAM macros and 83,264
standard cells as synthesised, against an estimate of about 31,000 in the
requirement (section Size). The core clock is 117.5 MHz.

The ports and registers are specified in the Kariba-BF interface note, and the
numerical formats of the datapath in the Kariba-BF datapath note. This note
covers the design, its floorplan, clocking, power grid and test.


Data flow
---------

For carrier k the chip receives x_m from branch m (m = 0 to 3). It keeps a
channel estimate h_m per carrier and branch, and per subband of 16 carriers the
inverse of the interference covariance R. The combiner forms

* u = R^-1 h, g = Re(h^H u), z = u^H x,
* y = z / g, by a reciprocal seed and one Newton step, saturating for g near 0,
* the QPSK decision s from y, and a reliability from the distance of y to s.

The decision sets are fixed by the symbol index l, with the PRS as l = 1. Odd l
uses the axes {1, j, -1, -j} and even l the diagonals (+-1 +-j)/sqrt(2). On the
PRS the decision is the reference phase p of ETSI EN 300 401, clause 14.3.2.

After the combiner, each branch forms the residual e_m = x_m conj(s) - h_m. The
estimator tracks h_m += 2^-n e_m, and the covariance unit accumulates e e^H over
the subband of every symbol and averages it into the stored R with step 2^-m,
with diagonal loading. The 96 inverses are formed by Cholesky and triangular inversion once a
symbol.

On a PRS, the combiner uses that symbol's own least-squares estimate
L = x conj(p) as h. This is a quarter-turn rotation and needs no product. The
combined PRS and the following data symbols then share one phase reference,
which the decoder's differential demodulation needs. The stored estimate is
replaced by L, a tracking step of 1.

The residual of PRS carrier k is formed against the prediction
2 L(k-1) - L(k-2) from the least-squares estimates of the two carriers before
it, and carriers 0 and 1 have a zero residual. A smooth channel is predicted
closely from its neighbours. The interferer's part of L carries the PRS phase
of each carrier and is not predicted, so the residual holds the interference,
and the PRS adds to the covariance as a data symbol does. No stored estimate
enters the prediction, so a channel that turns across the null symbol does not
bring the wanted signal into R (Kariba-BF design review, case R1).

A zero PRS residual, formed against L itself, was used before. It left R to the
decision-directed residuals alone, which do not converge from the maximum-ratio
start when the interferer is as strong as the wanted signal. At m = 0 that cost
7 to 10 dB of combined SINR in short and in standard frames (run record PRS
residual in a standard frame).

The first PRS after a reset, after BIST or after a loss of frame only writes the
least-squares estimates. It sends no carrier and leaves the covariance
unchanged. Output starts at the next frame's PRS, so the decoder always receives
a PRS before data. After a reset or BIST every subband starts with R equal to
the loading times the identity, so the first weights are maximum-ratio weights.

Branches and drop-out
^^^^^^^^^^^^^^^^^^^^^

A branch is combined only while it is active. It is out when disabled in
CONTROL, when it lags the others by 224 carriers, and after a branch loss, sync
loss or overflow at its port. The rules seen at the pads are given in the
Kariba-BF interface note. Inside the core, an inactive branch enters the lanes
with x and h equal to zero.

Zeroing the branch alone is not enough, because the 3x3 block of a four-branch
inverse is not the inverse of the three-branch covariance. The inverse unit
therefore replaces the rows and columns of inactive branches by the identity
before the factorisation. This gives the inverse of the remaining branches'
covariance, the same result as the downdate B - b b^H / beta of the full
inverse, with no extra product. A carrier whose cached inverse still includes a
branch it has lost is sent with reliability 0 and does not update the
covariance. It tracks no estimate, although on a PRS it still writes L. A drop
within a symbol costs at most 31 such carriers, and later carriers are combined
with exact three-branch weights (Kariba-BF datapath, section Branch drop-out).

Complex products per carrier:

.. list-table::
   :header-rows: 1

   * - operation
     - products
   * - u = R^-1 h
     - 16
   * - g and z
     - 8
   * - reciprocal Newton step and y = z / g
     - 3
   * - e = x conj(s)
     - 4
   * - e e^H (4 real, 6 complex)
     - 10
   * - total
     - 41


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - clock
     - function
   * - ``rx_port`` x4
     - io
     - deserialises tuner beats, counts carriers and symbols, checks
       ``frame``, detects branch loss and overflow, writes its buffer
   * - ``rx_buffer`` x4
     - io, core
     - 2P 256x32 macro used as an asynchronous FIFO (I, Q, start-of-symbol,
       PRS and lost flags, symbol index)
   * - ``carrier_sequencer``
     - core
     - waits until every active branch holds carrier k, applies the
       drop-out and rejoin rules, issues the buffer reads and starts the lane
       program
   * - ``carrier_pipeline``
     - core
     - slot counter and the datapath below it
   * - ``lane_array``
     - core
     - ``LANES`` complex multiply-accumulate lanes (3 or 4, default 3), an
       operand crossbar and a microcode table, running every product of the
       chip
   * - ``estimate_store``
     - core
     - six 512x64 estimate macros with their read and write-back schedule
   * - ``combiner``
     - core
     - weights, double-buffered inverse cache, normalisation, QPSK slicer,
       reliability
   * - ``estimator``
     - core
     - least-squares estimate and residual prediction on the PRS,
       decision-directed tracking
   * - ``covariance_unit``
     - core
     - e e^H per subband, averaging into the covariance macro, diagonal loading
   * - ``inverse_unit``
     - core
     - Cholesky and triangular inversion on the lanes, reciprocal square root
       seed table, writes the inverse macro
   * - ``prs_table``
     - core
     - PRS reference phases per carrier
   * - ``output_fifo``
     - core, io
     - 16-entry flop FIFO of 31-bit entries to the I/O clock
   * - ``tx_port``
     - io
     - four-beat serialiser of the decoder port
   * - ``spi_slave``, ``reg_file``
     - spi, core
     - register access, soft resets, BIST start, status and ``irq``
   * - ``mbist``
     - core
     - March C- on all twelve macros at speed, per-macro result
   * - wrappers
     -
     - ``sram_1p_512x64``, ``sram_2p_256x32``, ``clock_gate``
       (sg13g2_slgcp_1), ``sync_2ff``, ``reset_sync``


Size
----

The instance count of the requirement, about 31,000 standard cells, is an
estimate made before the RTL at about 20 um2 a cell, and the synthesised count
is measured against it. The RTL of commit a33e484 at ``LANES = 3`` synthesises
in run C as follows. Buffers, delay cells and ties are left out of every count
here, because the flow removes the synthesis buffers before the floorplan and
places its own.

.. list-table:: Instance count
   :header-rows: 1

   * - item
     - estimate
     - synthesised, run C
   * - standard cells
     - about 31,000
     - 83,264, 2.7 times the estimate
   * - flops
     -
     - 9,123
   * - cell area
     - 630,000 um2
     - 1,122,922 um2, and 1,255,507 um2 with scan flops at the floorplan

The split by unit comes from a synthesis of the same RTL in which every unit
below keeps its own boundary (unit sizes run). A kept boundary stops
optimisation across it, so the units add up to 90,003 cells and 1,156,220 um2,
8% and 3% above the flat figures. Each macro wrapper, with its capture flops and
clock gates, is counted in the unit that holds the macro, and the area is
before scan replacement.

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - share of cells
   * - ``rx_port`` x4
     - 1,464
     - 25,663
     - 1.6%
   * - ``rx_buffer`` x4
     - 1,900
     - 40,091
     - 2.1%
   * - ``carrier_sequencer``
     - 1,052
     - 13,406
     - 1.2%
   * - ``carrier_pipeline``, own logic
     - 1,502
     - 22,444
     - 1.7%
   * - ``lane_array``
     - 36,096
     - 404,334
     - 40.1%
   * - ``estimate_store``
     - 2,820
     - 40,249
     - 3.1%
   * - ``combiner``
     - 5,570
     - 86,826
     - 6.2%
   * - ``estimator``
     - 11,626
     - 143,408
     - 12.9%
   * - ``covariance_unit``
     - 15,771
     - 195,899
     - 17.5%
   * - ``inverse_unit``
     - 8,336
     - 115,479
     - 9.3%
   * - ``prs_table``
     - 146
     - 1,228
     - 0.2%
   * - ``output_fifo``
     - 2,357
     - 41,846
     - 2.6%
   * - ``tx_port``
     - 164
     - 2,858
     - 0.2%
   * - ``spi_slave``
     - 147
     - 3,050
     - 0.2%
   * - ``reg_file``
     - 586
     - 10,382
     - 0.7%
   * - ``status_irq``
     - 121
     - 3,072
     - 0.1%
   * - ``mbist``
     - 275
     - 4,944
     - 0.3%
   * - ``reset_sync`` x5 and the top level
     - 70
     - 1,041
     - 0.1%
   * - total
     - 90,003
     - 1,156,220
     - 100%

The datapath, ``carrier_pipeline`` with everything below it, and the sequencer
take 92% of the cells, and the floorplan counts all of them against the spine
(section Floorplan). The lane array alone takes 40%, about 9,500 cells in each
of its three lanes and 6,300 in the microcode table (run with the lanes kept
apart).


Schedule and latency
--------------------

All products share one lane array that runs a modulo schedule. A free-running
slot counter frames an interval of 16 cycles at three lanes (12 at four). A
carrier starts only on a slot boundary, and a slot without a carrier runs
through every stage as a bubble. The last carriers of a burst therefore drain
within three slots, and the latency limit holds for them too.

.. list-table:: Lane slots per carrier
   :header-rows: 1

   * - item
     - three lanes
     - four lanes
   * - interval (core cycles)
     - 16
     - 12
   * - product slots
     - 48
     - 48
   * - carrier products
     - 41
     - 41
   * - spare slots for the inverse
     - 7
     - 7
   * - carrier period at the tuners (core cycles)
     - 19.1
     - 19.1

The covariance and tracking work of carrier k runs in the slots of carriers
k + 1 and k + 2. The inverse of subband b (about 56 products and four reciprocal
square roots, about 64 products with their Newton steps) runs in the spare slots
while subband b + 1 is combined. Of the 112 spare slots in a subband about 98
are usable, because the covariance of b is final only two carriers into b + 1.
The inverse is written after the combiner has cached subband b for this symbol,
and the cache is double-buffered. The schedule generator checks both the slot
count and the latency of each dependent chain, since the inverse's chain of
about 20 steps must spread over several cycle positions.

``LANES`` is 3 as planned. It moves the size more than any other parameter, and
three or four is chosen after trial synthesis. At one carrier per 16 cycles against one per 19.1, the array keeps up with
back-to-back bursts and needs no gap between them. At the standard's spacing a
symbol lasts 1.246 ms (146,405 core cycles), of which a burst takes 29,376.

.. list-table:: Latency from receive buffer read to output FIFO write (core cycles)
   :header-rows: 1

   * - step
     - cycles
     - total
   * - read issued, data captured at the macro edge
     - 1
     - 1
   * - transport to the lane operand registers
     - 1
     - 2
   * - u (16 products, 3-stage multiply-accumulate)
     - 9
     - 11
   * - g and z
     - 5
     - 16
   * - reciprocal seed and Newton step
     - 7
     - 23
   * - y, slice, reliability
     - 4
     - 27
   * - FIFO write
     - 1
     - 28

The limit is 32 cycles. With the split sums of u, g and z counted, the detailed
schedule is expected at about 30. Any unit that lengthens this chain must be
entered here. The core pipeline unit bench measures it.

The sequencer starts carrier k only when every active branch holds it and the
output FIFO has a free entry for it, counting carriers in flight. The tuners'
bursts may start up to 200 carriers (32.5 us) apart, which the 256-entry buffers
absorb below the 224-entry drop-out level.

A branch that is not reading in slots (disabled, out, or waiting at a symbol
start) fetches one word at a time. The sequencer holds a fetched carrier 0, or a
lost marker for a carrier 0, only when the next symbol start can take it, that
is a PRS or the data symbol after the one in progress (only a PRS at
start-up). The buffer word keeps only the low five bits of l, so the sequencer
keeps each branch's l in full, moved on from the last word that it read from
that branch, and holds a data carrier 0 only when that count is the chip's next
symbol. Any other word is dropped at once, so the buffer of an out branch
keeps draining. Every held word is released when a symbol starts, and a held
word is given up when its buffer reaches 248 words (the drop-out level plus
24), to avoid an overflow while the chip is still in mid-symbol.

At a symbol start the sequencer waits for the core branches, which are the
enabled branches that are not out: the active branches, those dropped by skew
within the symbol in progress and those enabled again. A core branch that
delivers a lost marker is out from that word on. A branch dropped by skew is
out as well from a carrier 0 that the next start cannot take, while such a
carrier 0 from a branch enabled again lags the symbol in progress and is only
discarded.
Only the core branches' held words vote. The PRS words and the data words are counted, lost
markers aside, and the larger group decides whether a PRS starts. A tie keeps
the data symbol. At start-up and after l = 76 only a PRS can start. When a PRS
starts, every enabled branch that is out is waited for as well. When a data
symbol starts, an out branch joins only if it holds that symbol's carrier 0,
and any other word that it holds (a PRS carrier 0 or a lost marker) is released
with the rest, so a stray frame on an out branch never decides the symbol.
Only a branch that is waited for can reach the 224 rule at a symbol start. A
held lost marker answers for its branch in the wait, so that branch is found
missing at the start without a wait.

When the chip returns to start-up in mid-symbol, the sequencer writes an end
marker (bit 30 of an output FIFO entry, with no carrier) behind the last
carrier of the cut symbol, once every carrier in flight has left the pipeline
and the FIFO has room. ``tx_port`` drops a marker at the head, and starts a
symbol with fewer than four carriers in hand when the newest entry is a marker,
because the carriers in front of it are then all that the symbol has.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 6 18 46

   * - macro
     - count
     - instances
     - content
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 6
     - ``u_est0`` .. ``u_est5``
     - channel estimates. Carrier k is in pair p = k mod 3 at address k div 3.
       EST(2p) holds branches 0 and 1, EST(2p+1) branches 2 and 3, each as
       16-bit I and Q.
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1
     - ``u_cov``
     - averaged covariance, 16 values of 16 bits per subband in four words,
       exponents above word 383
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1
     - ``u_inv``
     - its inverse, same layout
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4
     - ``u_rxb0`` .. ``u_rxb3``
     - receive buffers. Port A is written on ``clk_io`` (``clk_core`` in
       BIST), port B is read on ``clk_core``.

A_DLY and B_DLY are tied high and the byte masks are all ones. Every read data
bus is captured in flops along its macro's pin edge and crosses to the lanes in
the next cycle.

.. list-table:: Macro read budget at the slow corner
   :header-rows: 1

   * - item
     - 512x64
     - 256x32 (2P)
   * - clock period
     - 8.51 ns
     - 8.51 ns
   * - setup uncertainty (3%)
     - 0.26 ns
     - 0.26 ns
   * - read access from the clock (PDK Liberty, slow corner)
     - 6.4 to 6.7 ns
     - 5.3 to 5.6 ns
   * - left for the wire to the capture flop and its setup
     - about 1.6 ns
     - about 2.7 ns

The access times come from the macros' Liberty models, which are abstract
models, so the budget is an estimate until the routed timing runs.

The clock tree may clock a macro earlier than its capture registers, by at most
1.5 ns at the slow corner (measured as the read port's clock pin against the
mean of the flops that its read data reaches), and never later. An early macro
clock adds to the read budget above, which has the least margin, and takes the
same time from the address, enable and write data paths into the macro, which
start from registers one cycle earlier. Sign-off times both sides in every
mode, so the bound only keeps the tree's structure from growing into the write
side's margin. In run D the macros led their capture registers by 1.06 to
1.47 ns at the slow corner, 0.62 to 0.97 ns at the typical and 0.41 to 0.70 ns
at the fast corner (macro clock balance record).

Each estimate macro sees one read and one write-back every three intervals (48
cycles at three lanes, 36 at four). Both sit at fixed and different offsets of
the schedule, so they never fall in the same cycle and need no arbitration. The
write-back of carrier k fits the slot frame of carrier k + 3 as long as its
offset is under three intervals. COV and INV each see four reads and four
writes per subband. In traffic the twelve macros together make about 0.7
accesses per core cycle, while parallel BIST accesses all twelve in every cycle.

A receive buffer's read side sees a word only after the write pointer has
moved, one cycle after the word is written, and the pointer crosses as Gray code
through two flops. The read never meets the word being written.

.. list-table:: Receive buffer word
   :header-rows: 1
   :widths: 12 38 50

   * - bits
     - carrier
     - lost marker
   * - 31:20
     - I
     - 0
   * - 19:8
     - Q
     - 0
   * - 7
     - carrier 0
     - the lost carrier was carrier 0
   * - 6
     - PRS (l = 1)
     - the port's symbol is a PRS when the marker is written
   * - 5
     - 0
     - 1
   * - 4:0
     - l, low five bits
     - the port's l when the marker is written, low five bits

``rx_port`` writes a lost marker in place of the carrier that a branch loss, an
overflow or a ``frame`` on a late beat cuts short. Carrier words wait behind a
pending marker, so the marker reaches the buffer ahead of the carrier 0 that a
late ``frame`` begins.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - ``clk_core``
     - 8.51 ns
     - pad, north
     - lanes, memories, sequencer, status, BIST
   * - ``clk_io``
     - 40.69 ns
     - pad, north, the tuners' sample clock
     - tuner and decoder ports, buffer write sides
   * - ``spi_sck``
     - 50 ns (20 MHz maximum)
     - pad, north, from the host
     - SPI shift register and SPI-domain registers

The clocks are mutually asynchronous, and there are no generated or divided
clocks. Setup uncertainty is 3% of each period and hold uncertainty 50 ps.

The crossings are few and each has one mechanism.

* I/O to core through the four receive buffers, with Gray pointers. A word is
  stable before its pointer moves.
* Core to I/O through the 16-entry output FIFO, with Gray pointers.
* SPI to core through quasi-static registers qualified by a toggle handshake.
* Core to SPI through a request and acknowledge capture of the read value.
* I/O status events to the core as toggles through ``sync_2ff``.
* ``io_reset`` to the core through ``sync_2ff`` (``u_io_reset_sync``), as the
  request that stops the sequencer before an I/O reset empties the buffers.

``rst_n`` asserts asynchronously and is released through ``reset_sync`` in each
domain. The SPI domain is reset directly by ``rst_n``, because ``spi_sck`` is
stopped when ``rst_n`` is released. ``spi_cs_n`` high clears the SPI bit counter
and shift register asynchronously. In ``test_mode`` the pad reset drives every
flop directly.

.. list-table:: Reset tree
   :header-rows: 1
   :widths: 24 40 12 24

   * - reset
     - released when
     - clock
     - holds
   * - ``core_chip_rst_n``
     - ``rst_n``
     - core
     - status, ``irq``, core side of the registers, ``mbist``, the I/O reset
       request (``u_io_reset_sync``, ``io_reset_wait``, ``io_reset_hold``)
   * - ``core_rst_n``
     - ``rst_n`` and not ``core_reset`` and not BIST busy
     - core
     - sequencer, carrier pipeline
   * - ``core_fifo_rst_n``
     - ``rst_n`` and not ``core_reset`` and not BIST busy, and not both
       ``io_reset`` and ``io_reset_hold``
     - core
     - buffer read sides, output FIFO write side
   * - ``io_chip_rst_n``
     - ``rst_n``
     - io
     - I/O side of the status events
   * - ``io_fifo_rst_n``
     - the same as ``core_fifo_rst_n``
     - io
     - ``rx_port``, buffer write sides, output FIFO read side, ``tx_port``
       except its outputs
   * - ``io_output_rst_n``
     - ``rst_n`` and not ``core_reset`` and not ``io_reset`` and not BIST busy
     - io
     - ``dec_data``, ``dec_valid``, ``dec_frame``
   * - ``rst_n`` directly
     - ``rst_n``
     - spi
     - ``spi_slave``, SPI side of ``reg_file``

Because either soft reset holds both sides of every crossing FIFO, no stale word
survives a reset of one domain. A soft reset of either domain also returns the
sequencer to start-up, while an I/O reset alone keeps the estimates and the
covariance.

An I/O reset alone empties the buffers only after the sequencer has stopped, so
that no check or fetch on ``clk_core`` meets a word being cleared.
``io_reset_request``, the output of ``u_io_reset_sync``, stops the sequencer
(``fifo_stop``) on the next core edge, and ``io_reset_wait`` and
``io_reset_hold`` follow it, so both FIFO resets assert two core edges after the
request. ``io_reset`` is sampled on the first or second core edge after it is
set, ``io_reset_hold`` rises three edges later and ``reset_sync`` asserts
asynchronously, so the buffers are emptied 3 to 5 core cycles after
``io_reset`` is set. The release still follows ``io_reset`` directly. The
decoder outputs take ``io_output_rst_n`` so that ``dec_valid`` still goes low
at once. ``tx_port`` keeps its own copy of ``dec_valid``, because no logic may
read a flop whose reset asserts at any point of a cycle.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 86

   * - mode
     - conditions
   * - ``func``
     - the three clocks at the periods above
   * - ``bist``
     - ``bist_mode`` high or an SPI start. Every macro's BIST port runs on
       ``clk_core``, the buffers' write side included. The BIST enables change
       only while the macro clocks are gated off, so port A never sees a short
       pulse when it passes from ``clk_io`` to ``clk_core``.
   * - ``shift``
     - ``test_mode`` and ``scan_en`` high. The tester drives all three clock
       pads at 25 MHz (40 ns) from one source.


Floorplan
---------

The core is square and set by utilisation. We count utilisation as the
synthesised standard cells with their scan flops plus the macros, over the core
area. The core was sized from the RTL of commit a33e484 (run C), and the
floorplan holds that outline for every later netlist and reports the
utilisation that follows.

.. list-table:: Core and die
   :header-rows: 1
   :widths: 50 50

   * - item
     - size
   * - 512x64 macro
     - 784.48 x 191.34 um, 150,102 um2
   * - 256x32 two-port macro
     - 702.83 x 136.97 um, 96,267 um2
   * - twelve macros
     - 1,585,886 um2
   * - standard cells, synthesised with scan flops (section Size)
     - 1,255,507 um2
   * - core at 52% starting utilisation
     - sqrt(2,841,393 / 0.52) = 2,337.6 um, rounded up to 619 rows of 3.78 um,
       2,339.82 um
   * - pad ring per side (core ring gap 32.5 um, pad 180 um, bond pad 70 um,
       seal ring and offset 70 um)
     - 352.5 um
   * - die
     - 2,339.82 + 2 x 352.5 = 3,044.8 um, 3,045 um

The plan sized the core from the estimate, 630,000 um2 of cells, which gave a
2,065 um core and a 2,770 um die. In run C the utilisation was 51.9% at the
floorplan and 54.3% after placement.

Macro columns and spine
^^^^^^^^^^^^^^^^^^^^^^^

Two macro columns stand at the west and east sides of the core, each of six
macros stacked from the bottom, two 2P buffers and then four 512x64 macros. West
holds ``u_rxb0``, ``u_rxb1``, ``u_est0`` .. ``u_est2`` and ``u_cov``. East holds
``u_rxb2``, ``u_rxb3``, ``u_est3`` .. ``u_est5`` and ``u_inv``. Every macro has
its pins down, in orientation R0 or MY only, so its pin edge faces a 60 um
channel below it. A column is 4 x 191.34 + 2 x 136.97 + 6 x 60 = 1,399 um tall.

The spine between the columns is the remainder of the core width:

.. list-table:: Core width
   :header-rows: 1

   * - item
     - width
   * - two 512x64 columns
     - 2 x 784.48 = 1,568.96 um
   * - two edge strips
     - 2 x 40 = 80 um
   * - four macro halos
     - 4 x 10 = 40 um
   * - spine at the 2,339.82 um core
     - 2,339.82 - 1,688.96 = 650.86 um
   * - floor
     - 380 um

The spine runs the full core height between the columns' inner edges, through
the north band, so its area is 650.86 x 2,339.82 = 1,522,895 um2. The floorplan
script computes the spine as the remainder of the core width and stops if it is
below 380 um or if the cells of ``carrier_pipeline`` and ``carrier_sequencer``
take more than 76% of its area.

The plan set that limit at 60%, for a datapath of the estimated size. The
synthesised datapath (section Size) takes 1,102,179 um2 with its scan flops,
72.4% of the spine at the floorplan of run C. Run C was placed and routed at
that fill with no overflow in global routing and no violation after detailed
routing. Holding 60% would need a datapath 17% smaller (913,737 um2), or a spine
of 752 um, which means a 2,441 um core and a die of about 3,146 um. The limit
was therefore set at 75%. The corrected receive and combining control of
release 2.0 takes the datapath to 1,148,356 um2, 75.4% of the spine, so the
limit is now 76% (1,157,400 um2), with the same outline.

The limit counts every cell of the two units against the spine, but placement
puts about half of their area in the north band above the columns. In run C
the cells placed in the spine took 43.1% of it, and 48.4% after the clock tree
(unit sizes run). Routing is tighter than that figure suggests, because Metal2
and Metal4 are the spine's only upright layers. In run C global routing sent
some spine nets round its vertical congestion, one of them on the worst setup
path of sign-off (record of the wire model fitted to sign-off's extraction).

Placement
^^^^^^^^^

* A 40 um strip of rows along the west and east core edges holds the port
  registers and the wires that run along the columns. The west column covers
  about 1,400 um of the west edge, and the 16 west tuner pads face it, so their
  registers sit in the strip.
* The spine holds the lane array at the height of the estimate macros, with the
  sequencer, combiner, covariance and inverse units around it. Read buses leave
  each channel horizontally on Metal3 and Metal5 into the spine.
* The channels between stacked macros carry wires only. Both upright layers,
  Metal2 and Metal4, are blocked over the macros, so a wire between cells in
  two channels would have to leave the column through the spine or an edge
  strip. Each channel is therefore a placement blockage, except for a strip of
  three rows under the upper macro's pins. That strip is a fence that holds
  only the macro's tie cells, the first gate on each read-data bit and the
  antenna diodes at its inputs, because the SRAM's own output drives that
  first wire after its 6.8 ns access at the slow corner. The rest of each read
  path is placed in the spine or the edge strip beside the column. Below the
  strip, the part of a channel between the two macros is a soft blockage, which
  takes the repeaters of repair and the clock tree and cells within three steps
  of either macro. Placement moves any other cell that the legaliser put there
  out past the channel's end.
* The north band above the columns (about 940 um) holds SPI, the register
  file, BIST control, the resets and the clock entry.
* The tuner deserialisers sit in the southwest and south next to their buffers.
  The output FIFO's I/O side and the decoder serialiser sit in the east strip.
* A 200 x 200 um keep-out at the northeast core corner holds the process
  monitor. It has a hard placement blockage and routing blockages on Metal1 to
  Metal4. The east strip ends below it.

``clk_io`` enters in the north and reaches the west and south input registers 2
to 3 mm from its pad, with about 2.3 ns of tree delay. Against the 2 ns minimum
input delay, the tuner inputs need about 1 ns of hold delay at the slow corner,
which their more than 20 ns of setup slack can carry.

Pads
^^^^

The 80 pads are sg13g2 I/O cells of 80 x 180 um. A side between its corner cells
is 3,045 - 2 x 140 - 2 x 180 = 2,405 um long, which holds 22 pads (1,760 um)
with room to spare.

.. list-table::
   :header-rows: 1

   * - side
     - signal pads
     - core VDD and VSS
     - IOVDD and IOVSS
     - total
   * - north
     - 18 (clocks, SPI, reset, test)
     - 1 + 1
     - 1 + 1
     - 22
   * - west
     - 16 (tuners 0 and 1)
     - 2 + 2
     - 1 + 1
     - 22
   * - south
     - 16 (tuners 2 and 3)
     - 2 + 2
     - 1 + 1
     - 22
   * - east
     - 10 (decoder, ``irq``)
     - 1 + 1
     - 1 + 1
     - 14

The core supply pads start in this split and may move with the IR map.


Power grid
----------

TopMetal1 (vertical) and TopMetal2 (horizontal) carry a core ring joined to the
twelve core supply pads and a mesh over the core. Metal5 straps run only over
the macros, where they join the macros' Metal4 supply pins, so that the spine
keeps its Metal5 tracks for the read buses. The spine's rails are fed by stacked
vias from TopMetal1, denser over the lane array. Signals route on Metal1 to
Metal5. The ring width, strap pitch and strap width are set from the IR map, and
each change is recorded with its IR figures before and after.

The static IR limit is 24 mV per rail at 1.25 times the power-virus power, fed
only by the core supply pads. The drop scales with power, so at the virus's own
power the limit is 24 / 1.25 = 19.2 mV, which is 1.6% of 1.20 V. The chip is
one flat level, so the whole budget belongs to it.

The power virus is the bench workload run, which sends back-to-back PRS bursts
of full-scale random carriers on every branch with the clock gates open. Because the
tuner ports limit it to one carrier per 19.1 core cycles, it makes only about
0.7 macro accesses per cycle. At-speed BIST accesses all twelve macros in every
cycle. The IR map is therefore also taken from a window of parallel BIST, and
the grid is sized on the worse of the two maps.

The worst drop is expected at the lane array, which draws the most current and
where the eight read buses converge. The keep-out also forces current from the
nearby north and east pads to flow around it. Hot spots are cleared with added
straps and vias and by spreading clock buffers. The virus power and both IR
maps are planned for the first routed pass.


Test
----

Scan
^^^^

Every flop is a scan flop, in four chains within 5% of each other in length,
with a lockup latch wherever a chain passes from one clock tree to another.
Clock gates take their test enable from ``test_mode``. A scan shift simulation
flushes every chain.

During shift the tester runs one 25 MHz cycle on all three clock pads. It
changes every input pin 10 ns (a quarter period) after the rising clock edge
and strobes the outputs in the last quarter of the cycle. The scan inputs carry
the chain data. The tuner, valid, frame and SPI inputs are held at one value
through the whole load and unload, and change only at the same 10 ns point
between patterns. They reach only D pins, which ``scan_en`` deselects, so they
have no effect on the chains. The shift constraints give every input pin a
10 ns input delay, both earliest and latest.

Memory BIST
^^^^^^^^^^^

March C- runs on all twelve macros in parallel at ``clk_core``, started by
``bist_mode`` or by SPI while both soft resets are held. It ends in the reset
state, with the FIFOs empty and the estimates and covariance invalid. The bench
BIST run on the final netlist is the BIST simulation log.

Verification
^^^^^^^^^^^^

This specification and a bit-accurate reference model come before the RTL. The
model writes stimulus and expected decoder output for the bench. The top-level
testbench is written from the Kariba-BF interface note, drives the pads, and
compares every decoder carrier with the model.

.. list-table:: Top-level bench runs
   :header-rows: 1
   :widths: 22 78

   * - run
     - checks
   * - ``+test=workload``
     - power virus, throughput (``FIGURE symbol_io_cycles``, at most 6,144) and
       switching activity for power and IR
   * - ``+test=interferer``
     - frames with a strong co-channel interferer compared with the model
   * - ``+test=bist_pad``
     - BIST by pin in mid-traffic, done and fail on ``scan_out``, ``irq``
       with ``spi_sck`` stopped, output from the second PRS after
   * - ``+test=bist_spi``
     - BIST by SPI in mid-traffic, BIST_RESULT, start refused without both
       soft resets, output from the second PRS after
   * - ``+test=spi``
     - reset values, read and write, a write in the first frame after reset,
       an aborted frame followed by a good one, W1C and ``irq``
   * - ``+test=reset_chip``, ``+test=reset_core``, ``+test=reset_io``
     - each reset alone in mid-traffic, with a tuner ``frame`` beat and an SPI
       access in the first cycle after release, and ``dec_valid`` low until
       the second PRS; ``reset_io`` then repeats an I/O reset at each of the
       16 lane slot phases and reads STATUS 0 after each
   * - ``+test=silent_tuner``
     - one tuner silent from mid-symbol, three-branch output matching the model
   * - ``+test=skew_overflow``
     - 200 carriers of skew without drop-out, overflow with a slowed core
       clock, and four overflows of all branches in a start-up PRS with buffer
       room returning on each beat of a carrier in turn (every branch must be
       back in start-up within one full buffer), then single tuners that lag,
       skip a burst or send ``frame`` on a late beat, with status and whole
       frames checked (no overflow, one dropout), and a symbol 2 in which
       tuners 0 and 1 send ``frame`` at carrier 1,472 and tuner 2 is lost, so
       that symbols 3 and 4 come from tuner 3 alone, then two frames in
       which one tuner runs 144 or 190 carriers late and its branch, disabled
       in l = 2, is enabled again in l = 3 after that symbol has started but
       before the tuner's carrier 0 (the branch must be combined from l = 4
       with no status set), and last the same two frames with that tuner lost
       late in its own l = 3, by a branch loss 700 carriers before its end
       (tuner 2, 150 carriers late) or a ``frame`` 239 carriers before its end
       (tuner 0, 190 carriers late), after which l = 4 must start from the
       other three within the port latency, with no stray PRS sent and no
       status but the tuner's own, and the branch must rejoin at the next
       frame
   * - ``+test=sync_loss``
     - ``frame`` on a wrong beat, a burst without ``frame`` after l = 76, the
       tail-loss case (a tuner silent for the end of one burst), then a PRS
       burst without ``frame``, ``frame`` again on beat 2 of a PRS, a loss on
       beat 1 of a PRS (the PRS leaves without a wait), a symbol cut to
       three carriers (they leave at once), and ``frame`` from tuner 3 at
       carrier 1,298 of a data symbol with back-to-back bursts, after which
       the other three branches carry the frame on, and last a start-up in
       which tuner 1's port runs 32 symbols ahead of the others (it must stay
       out although five bits of l agree) and tuner 2, dropped by skew a few
       carriers into l = 3, sends ``frame`` late in that burst (l = 4 must
       start without it and without a wait), then a PRS on which both rejoin
   * - ``+test=covariance``
     - four cases compared with the model: TRACKING written while subbands
       are averaged (each such subband may match the model with either value
       of m), a branch that only renews its estimate on a PRS, a PRS cut
       inside a subband by a return to start-up, and random carriers with a
       branch combined again on a PRS while its covariance row is empty

The core pipeline unit bench measures the latency of a carrier, of the last
carrier of a burst followed by silence, and of carriers arriving 19 and 20
cycles apart, each against the 32-cycle limit. A short four-state simulation
checks that no control output is unknown after reset.
