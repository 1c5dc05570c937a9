Kariba-BF interface
===================

Kariba-BF takes the carriers of four DAB Mode I tuner front ends, one per
antenna, combines them carrier by carrier and sends the combined carrier with a
4-bit reliability to the channel decoder. A host configures it and reads its
status over SPI. This note states what is seen at the pads and in the SPI
registers, in enough detail to verify the chip from its pads alone. The
internal structure is described in the Kariba-BF specification, and the
arithmetic of the combined values in the Kariba-BF datapath note.

Throughout, *branch b* is tuner port b (0 to 3), *l* is the symbol index within
a frame with the phase reference symbol (PRS) as l = 1, and *k* is the carrier
index within a symbol (0 to 1,535).


Pads and ports
--------------

The chip has 80 pads: 60 signal pads, six core VDD, six core VSS, and one I/O
supply pair on each side. The tuner inputs and the decoder outputs are
registered next to their pads on the clock given in the table.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 6 44

   * - port
     - dir
     - width
     - clock
     - side
     - use
   * - ``clk_core``
     - in
     - 1
     -
     - N
     - core clock, 117.5 MHz
   * - ``clk_io``
     - in
     - 1
     -
     - N
     - I/O clock, 24.576 MHz, the tuners' sample clock
   * - ``spi_sck``
     - in
     - 1
     -
     - N
     - SPI clock, up to 20 MHz, low when idle
   * - ``spi_cs_n``
     - in
     - 1
     - ``spi_sck``
     - N
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - 1
     - ``spi_sck``
     - N
     - SPI data to the chip
   * - ``spi_miso``
     - out
     - 1
     - ``spi_sck``
     - N
     - SPI data from the chip, always driven
   * - ``rst_n``
     - in
     - 1
     - async
     - N
     - chip reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - N
     - scan test, low in functional use
   * - ``scan_en``
     - in
     - 1
     - static
     - N
     - scan shift enable, low in functional use
   * - ``bist_mode``
     - in
     - 1
     - static
     - N
     - memory BIST by pin
   * - ``scan_in[3:0]``
     - in
     - 4
     - shift
     - N
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - 4
     - shift
     - N
     - scan chain outputs, with BIST done and fail on bits 1:0 while
       ``bist_mode`` is high
   * - ``tuner0_data[5:0]``, ``tuner1_data[5:0]``
     - in
     - 6 each
     - ``clk_io``
     - W
     - tuner beats, branches 0 and 1
   * - ``tuner0_valid``, ``tuner0_frame``, ``tuner1_valid``, ``tuner1_frame``
     - in
     - 1 each
     - ``clk_io``
     - W
     - beat valid and frame start, branches 0 and 1
   * - ``tuner2_data[5:0]``, ``tuner3_data[5:0]``
     - in
     - 6 each
     - ``clk_io``
     - S
     - tuner beats, branches 2 and 3
   * - ``tuner2_valid``, ``tuner2_frame``, ``tuner3_valid``, ``tuner3_frame``
     - in
     - 1 each
     - ``clk_io``
     - S
     - beat valid and frame start, branches 2 and 3
   * - ``dec_data[6:0]``
     - out
     - 7
     - ``clk_io``
     - E
     - decoder beats
   * - ``dec_valid``, ``dec_frame``
     - out
     - 1 each
     - ``clk_io``
     - E
     - beat valid and frame start
   * - ``irq``
     - out
     - 1
     - async
     - E
     - interrupt, active high level

.. list-table:: Pads per side
   :header-rows: 1

   * - side
     - signal
     - core VDD
     - core VSS
     - IOVDD
     - IOVSS
     - total
   * - north
     - 18
     - 1
     - 1
     - 1
     - 1
     - 22
   * - west
     - 16
     - 2
     - 2
     - 1
     - 1
     - 22
   * - south
     - 16
     - 2
     - 2
     - 1
     - 1
     - 22
   * - east
     - 10
     - 1
     - 1
     - 1
     - 1
     - 14


Clocks and port timing
----------------------

The three clocks are mutually asynchronous. A testbench should run them from
unrelated sources and vary their phases between runs. The tuner and decoder
ports are system-synchronous to ``clk_io`` at the pads.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - frequency
     - notes
   * - ``clk_core``
     - 8.51 ns
     - 117.5 MHz
     - must run for any core-domain register read
   * - ``clk_io``
     - 40.69 ns
     - 24.576 MHz
     - also clocks the tuners and the decoder
   * - ``spi_sck``
     - 50 ns or longer
     - 20 MHz or less
     - runs only during a frame, low between frames
   * - all three, scan shift
     - 40 ns
     - 25 MHz
     - driven from one tester source while ``test_mode`` and ``scan_en`` are high

The clocks have a nominal duty cycle of 50%. The timing below is at the pads,
relative to the rising edge of the clock named.

.. list-table::
   :header-rows: 1

   * - signals
     - requirement or guarantee
   * - ``tuner*_data``, ``tuner*_valid``, ``tuner*_frame``
     - change between 2 ns and 16 ns after a rising edge of ``clk_io`` and are
       sampled on the next rising edge
   * - ``dec_data``, ``dec_valid``, ``dec_frame``
     - change between 0 ns and 20 ns after a rising edge of ``clk_io`` into
       10 pF
   * - ``spi_mosi``, ``spi_cs_n``
     - change between 0 ns and 20 ns after a rising edge of ``spi_sck`` and are
       sampled on the next rising edge
   * - ``spi_miso``
     - changes within 22 ns of the rising edge of ``spi_sck`` that launches
       it, into 10 pF


Tuner ports
-----------

A tuner sends one carrier as four consecutive beats with ``valid`` high. I and
Q are 12-bit two's complement values.

.. list-table::
   :header-rows: 1

   * - beat
     - ``data[5:0]``
   * - 0
     - I[11:6]
   * - 1
     - I[5:0]
   * - 2
     - Q[11:6]
   * - 3
     - Q[5:0]

A burst is one symbol of exactly 1,536 carriers, sent as 6,144 consecutive I/O
cycles with ``valid`` high. Bursts are separated by a gap of zero or more cycles
with ``valid`` low, so back-to-back bursts are a continuous run of ``valid``.
The null symbol sends nothing. ``frame`` is high, with ``valid``, on beat 0 of
carrier 0 of the PRS and low on every other beat. ``frame`` is ignored while
``valid`` is low.

Each port counts carriers and symbols by itself. A burst that begins with
``frame`` starts a new frame at l = 1, whatever the previous count was, so a
frame may be shorter than the standard 76 symbols. Every further burst is the
next symbol, up to l = 76. A branch accepts nothing after any reset until a beat
with ``frame`` and ``valid`` both high.

The table gives the port's response to each irregular case. Status bits are
described under Status and interrupt.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - case at tuner port b
     - behaviour
     - status
   * - ``frame`` high on a beat other than the first of a burst
     - The carrier in progress is discarded and this beat starts a new frame
       (beat 0 of carrier 0, l = 1). The branch is excluded from the discarded
       carrier to the end of its symbol, so ``frame`` on beat 1, 2 or 3 of a
       PRS burst keeps it off that PRS. It rejoins at a later frame.
     - ``sync_loss[b]``, then ``dropout[b]``
   * - a burst starts without ``frame`` after l = 76
     - The burst and all beats up to the next ``frame`` are ignored.
     - ``sync_loss[b]``
   * - ``valid`` low before the last beat of carrier 1,535 (mid-carrier or
       between carriers)
     - Branch loss. The carrier in progress is discarded, and the branch is
       excluded from the first missing carrier to the end of that symbol. The
       port ignores every beat up to the next ``frame``, and the branch rejoins
       at that frame.
     - ``dropout[b]``, when the chip reaches the first missing carrier
   * - receive buffer full when a carrier must be stored
     - Overflow. The carrier is lost, the branch is excluded from it to the end
       of the symbol, and the port ignores beats up to carrier 0 of its next
       symbol (up to the next ``frame`` if the symbol was l = 76).
     - ``overflow[b]``, then ``dropout[b]``

Each port buffers up to 256 carriers. At the specified clock periods the 224
rule below keeps every buffer short of 256, so an overflow is reached only when
``clk_core`` runs slower than its specified period.


Combining and branches
----------------------

A carrier k is combined when every active branch has delivered it. The output
is in carrier order and never mixes carriers of different index.

A branch can be out of combining for three reasons, and its absence is seen only
in the combined values and the status bits.

* **Disabled.** ``CONTROL.branch_enable[b] = 0``. The chip never waits for the
  branch and discards its carriers as they arrive, so its port never overflows.
  The port still reports ``sync_loss[b]``. Disabling sets no status.
* **Dropped by skew.** When any branch that the chip waits for has 224 carriers
  waiting while an active branch has not yet delivered carrier k, that branch is
  dropped for the rest of the symbol and ``dropout[b]`` is set. The tuners'
  bursts may start up to 200 carriers apart without a drop-out.
* **Dropped by loss.** A branch loss, a sync loss or an overflow at the port, as
  in the table above, or a carrier 0 that disagrees with the larger group at a
  symbol start.

A dropped branch rejoins at carrier 0 of a later symbol. At the start of each
symbol the chip waits, under the same 224 rule, for every active branch and for
every branch dropped by skew within the previous symbol. A branch whose
carrier 0 was lost (branch loss, overflow or a late ``frame``) is found missing
at that start without a wait. A branch that is out
after a branch loss, a sync loss or an overflow, or that was dropped at a symbol
start, is waited for only at a PRS. At any other symbol it rejoins only if its
carrier 0, with a symbol index that agrees with the chip's, has already arrived
when the symbol starts. Any other carrier 0 that an out branch has delivered
(the PRS carrier 0 of a stray frame at a data symbol, for example) takes no
part in that start and is discarded. An out branch's carrier 0 completed within six
``clk_io`` cycles of the last carrier 0 that the chip waits for at that symbol
may go either way. A branch that has lost count with the others (for
example a tuner that skipped a burst) therefore rejoins at the next frame.
Carriers that an out branch cannot use at the next symbol start are discarded
as they arrive, so its port never overflows at the specified clock periods.

When the carrier 0 words of the branches that the chip waits for disagree, the
chip follows the larger group, and each branch of the other group is found
missing (``dropout[b]``) and rejoins at the next frame. A tie may go either way.

A branch rejoining at a data symbol is combined at once. A branch rejoining at a
PRS after a branch loss, a sync loss or an overflow only has its channel
estimate renewed on that PRS and is combined from l = 2 on. A branch dropped by
skew, or enabled again, is combined on the PRS at which it rejoins. A branch
that is enabled again rejoins in the same way as a branch dropped by skew.

While a branch is waited for, the decoder output pauses. The decoder port
carries carriers at the same rate as a tuner port, so the backlog built up in a
pause is recovered only in gaps between bursts. With back-to-back bursts the
output stays delayed by the pause for as long as the bursts continue.

If every branch is out of combining in the middle of a symbol, the chip returns
to start-up at once, and the rest of that symbol is not sent.

Start-up
^^^^^^^^

After any reset, after BIST, and whenever the chip loses the frame, it starts
again from its next PRS. This PRS is used only to renew the channel estimates
and is not sent to the decoder. The combined output starts with the PRS of the
frame after it, so the decoder always receives a PRS before data and
``dec_valid`` stays low until the second PRS after a reset. The chip also loses
the frame when no enabled branch is active or able to rejoin at a symbol
boundary, and when every branch is out in the middle of a symbol. After l = 76
the chip waits for the next PRS and sends it. With ``branch_enable = 0000`` the
chip never starts.

Start-up begins the frame when every enabled branch has delivered carrier 0 of a
PRS, or when the 224 rule drops the late ones. At least one branch must have
delivered it. A PRS carrier 0 that arrived before the chip lost the frame, and
was not combined, counts as well. When a sync loss takes every branch out in
the middle of a symbol, the PRS begun by the resync beat is therefore the
start-up PRS, and the output resumes with the PRS after it.


Decoder port
------------

Each combined carrier leaves as four consecutive beats with ``dec_valid`` high.
I and Q are 12-bit two's complement values and the reliability is 0 to 15. Their
scaling is given in the Kariba-BF datapath note, sections Formats and Reliability.

.. list-table::
   :header-rows: 1

   * - beat
     - ``dec_data[6:0]``
   * - 0
     - I[11:5]
   * - 1
     - {I[4:0], Q[11:10]}
   * - 2
     - Q[9:3]
   * - 3
     - {Q[2:0], reliability[3:0]}

``dec_frame`` is high on beat 0 of carrier 0 of a combined PRS and low
otherwise. ``dec_data`` and ``dec_frame`` are 0 whenever ``dec_valid`` is low.

Every symbol that is combined gives exactly 1,536 carriers in order, the PRS
included, unless a reset or a return to start-up cuts it short. The port starts
a symbol when it has at least four of its carriers ready, or the symbol's last
carrier, and then sends a carrier every four I/O cycles. With the port idle, a
carrier's first beat leaves at most 24 ``clk_io`` cycles after it (for the first
carrier of a symbol, its fourth) is complete at every port that takes part. If
it runs out of carriers within a symbol, ``dec_valid`` stays low
between two carriers until the next is ready. Gaps always fall between whole
carriers. When every enabled tuner sends back-to-back bursts and no branch is
waited for, each combined symbol leaves in 6,144 I/O cycles from its first beat
to its last, without a gap.

A reset can cut a carrier short. ``dec_valid``, ``dec_frame`` and ``dec_data``
go low when the reset is asserted, without waiting for a ``clk_io`` edge, so the
last beat before a reset can be shorter than one I/O cycle. The decoder must
discard a carrier with fewer than four beats.


SPI
---

The SPI port is a slave in mode 0 (``spi_sck`` low when idle, data sampled on
the rising edge), MSB first. A frame is exactly 32 rising edges of ``spi_sck``
while ``spi_cs_n`` is low. Edge n is the n-th rising edge after ``spi_cs_n``
falls, counting from 1.

.. list-table:: MOSI bits
   :header-rows: 1

   * - bits
     - edges
     - content
   * - 31
     - 1
     - 1 = write, 0 = read
   * - 30:24
     - 2 to 8
     - register address
   * - 23:16
     - 9 to 16
     - zero (ignored)
   * - 15:0
     - 17 to 32
     - write data (ignored in a read)

In a read, the chip launches data bit 15 on edge 16 and bit i on edge 31 - i, so
the host samples bit 15 on edge 17 and bit 0 on edge 32. ``spi_miso`` is low at
every other time, including between frames. It is never released, so the chip
cannot share a MISO line with another slave.

A write takes effect on edge 32. A frame with fewer than 32 edges does nothing,
because ``spi_cs_n`` high clears the bit counter and the shift register
asynchronously. Edges after the 32nd are ignored until ``spi_cs_n`` rises, so a
frame holds one access only.

.. list-table:: SPI timing
   :header-rows: 1

   * - item
     - value
   * - ``spi_sck`` period
     - 50 ns or more, high and low at least 20 ns each
   * - ``spi_cs_n`` falling to edge 1
     - at least 25 ns
   * - edge 32 to ``spi_cs_n`` rising
     - at least 25 ns
   * - ``spi_cs_n`` high between frames
     - at least 50 ns
   * - edge 8 to edge 16 of a read
     - at least 350 ns, the capture time of a core-domain read, which any
       ``spi_sck`` within its period limit gives
   * - ``rst_n`` rising to ``spi_cs_n`` falling
     - at least 1 us, with ``spi_sck`` low throughout

The SPI logic has no clock of its own while the host is idle, so it is reset
directly by ``rst_n``. A frame started less than 1 us after ``rst_n`` rises is
not defined.

Registers hold 16 bits. Unmapped addresses (0x09 to 0x7F) read 0. Writes to
them and to read-only registers are ignored. Reserved bits read 0 and ignore
writes.


Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - domain
   * - 0x00
     - ID
     - R
     - 0x4B42
     - SPI
   * - 0x01
     - CONTROL
     - RW
     - 0x00F0
     - SPI (bit 2 read from the core)
   * - 0x02
     - TRACKING
     - RW
     - 0x0043
     - SPI
   * - 0x03
     - LOADING
     - RW
     - 0x0100
     - SPI
   * - 0x04
     - STATUS
     - R, W1C
     - 0x0000
     - core
   * - 0x05
     - IRQ_MASK
     - RW
     - 0x0000
     - SPI
   * - 0x06
     - BIST_RESULT
     - R
     - 0x0000
     - core
   * - 0x07
     - SYMBOL
     - R
     - 0x0000
     - core
   * - 0x08
     - REVISION
     - R
     - 0x0203
     - SPI

SPI-domain registers are reset only by ``rst_n``. Core-domain registers are
reset only by ``rst_n`` as well, so soft resets and BIST keep the status. A read
of a core-domain register takes its value from one core cycle (the capture
cycle) within the capture time after edge 8 given under SPI timing. The value
is held to the end of the read, however slowly ``spi_sck`` runs, and a change
after the capture time shows only in the next read.

CONTROL (0x01)
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - bits
     - field
     - reset
     - meaning
   * - 0
     - ``core_reset``
     - 0
     - 1 holds the core domain in reset
   * - 1
     - ``io_reset``
     - 0
     - 1 holds the I/O domain in reset
   * - 2
     - ``bist_start``
     - 0
     - Writing 1 starts BIST if bits 1:0 are 11 both before the write and in
       the written value. Otherwise the 1 is ignored and the rest of the write
       takes effect. Reads 1 while a BIST run is in progress, started by pin or
       by SPI.
   * - 3
     - reserved
     - 0
     -
   * - 7:4
     - ``branch_enable``
     - 1111
     - bit 4 + b enables branch b
   * - 15:8
     - reserved
     - 0
     -

TRACKING (0x02) and LOADING (0x03)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 60

   * - register
     - bits
     - reset
     - meaning
   * - TRACKING
     - 3:0 ``track_shift``
     - 3
     - n, the channel tracking step 2^-n
   * - TRACKING
     - 7:4 ``cov_shift``
     - 4
     - m, the covariance averaging step 2^-m
   * - TRACKING
     - 15:8 reserved
     - 0
     -
   * - LOADING
     - 15:0 ``loading``
     - 0x0100
     - diagonal loading of the covariance, format in the Kariba-BF datapath
       note, section Covariance

All 16 values of n and m are accepted. n applies from the next carrier written
back, m from the next subband average that starts, and LOADING from the next
inverse that starts. Each average and each inverse uses one value. The point at
which a new value takes effect depends on the clock phases, so a testbench that
compares with the reference model writes these registers only before traffic or
while the core is held in reset.

STATUS (0x04) and IRQ_MASK (0x05)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - bits
     - field
     - set by
   * - 3:0
     - ``overflow[3:0]``
     - a carrier lost because branch b's buffer was full
   * - 7:4
     - ``sync_loss[3:0]``
     - ``frame`` on a wrong beat, or a burst without ``frame`` after l = 76
   * - 11:8
     - ``dropout[3:0]``
     - branch b dropped, or found missing when it is waited for at a symbol
       start (skew, branch loss, sync loss, overflow or a carrier 0 that
       disagrees with the larger group)
   * - 12
     - ``bist_done``
     - the end of a BIST run
   * - 13
     - ``bist_fail``
     - the end of a BIST run that found a failing macro
   * - 15:14
     - reserved
     -

IRQ_MASK has the same layout. Bit i set to 1 lets STATUS bit i drive ``irq``.

BIST_RESULT (0x06)
^^^^^^^^^^^^^^^^^^

BIST_RESULT has one bit per macro, set when that macro failed in the last run.

.. list-table::
   :header-rows: 1

   * - bits
     - macros
   * - 5:0
     - channel estimate macros est0 to est5
   * - 6
     - covariance
   * - 7
     - covariance inverse
   * - 11:8
     - receive buffers of branches 0 to 3
   * - 15:12
     - reserved

The register is cleared when a run starts, and its value during a run
is not defined.

SYMBOL (0x07)
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - bits
     - field
     - meaning
   * - 6:0
     - ``symbol``
     - l of the last carrier started
   * - 11:8
     - ``active``
     - branches active for that carrier (on a PRS, the branches whose estimates
       it writes)
   * - 12
     - ``running``
     - 1 from the start of a frame until the chip returns to start-up or is reset
   * - 15:13
     - reserved
     -

SYMBOL is a live view. Bits 11:0 read 0 while ``running`` is 0.

REVISION (0x08)
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - bits
     - field
     - meaning
   * - 7:0
     - ``minor``
     - minor release number (2 in release 2.2)
   * - 15:8
     - ``major``
     - major release number (2 in release 2.2)

REVISION is a constant, readable in the first frame after ``rst_n`` is
released. Writes to it are ignored. Its value in each release:

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - release
     - REVISION (0x08)
     - note
   * - 1.0
     - 0x0000
     - no REVISION register: 0x08 reads 0, as any unmapped address
   * - 1.1
     - 0x0101
     - the register is added
   * - 1.2
     - 0x0102
     - metal-only change of bits 0 and 1
   * - 2.0
     - 0x0200
     - a new layout, every mask changed
   * - 2.1
     - 0x0201
     - a new layout, every mask changed
   * - 2.2
     - 0x0202
     - a new layout, every mask changed
   * - 2.3
     - 0x0203
     - a new layout, every mask changed


Status and interrupt
--------------------

Each status bit is set by its event and stays set until the host writes 1 to it
at STATUS, or until ``rst_n``. Writing 0 leaves a bit unchanged. An event on a
bit that is already set has no further effect. While a branch stays out,
``dropout[b]`` can be set again at a later symbol start at which the branch is
waited for and missing, so a cleared bit may return.

``irq`` is high while any bit of STATUS AND IRQ_MASK is set. It is a register in
the core domain, so it rises while ``spi_sck`` is stopped. It rises within a few
core cycles of the event (I/O-domain events take two more core cycles through
their synchroniser) and falls within a few core cycles of the clear, or of the
mask write, that leaves no masked bit set. A testbench may allow 1 us for
either.

A write to STATUS, IRQ_MASK or any other register is seen by every read in a
later frame.


Memory BIST
-----------

A BIST run tests all twelve SRAM macros in parallel with March C- at the core
clock. It is started in one of two ways.

* **By pin.** ``bist_mode`` rising starts one run, and ``bist_mode`` high when
  ``rst_n`` is released starts one run after the reset.
* **By SPI.** A write of ``bist_start`` as described under CONTROL starts a run.
  It is accepted only while both soft resets are held.

A start while a run is in progress is ignored. A run takes 5,171 core cycles.
Done rises on ``scan_out[0]`` on the 5,171st rising edge of ``clk_core`` after
its start, which is ``bist_mode`` rising or edge 32 of the start write, and the
synchronisation of the start can add one cycle. A run started by the release of
``rst_n`` ends two cycles later, counted from ``rst_n`` rising. When
``bist_done`` is unmasked, ``irq`` rises two core cycles after done. Every run
ends within 6,000 core cycles (51 us) of its start.

While a run is in progress, the core and I/O domains are held in reset. The
tuner ports accept nothing and ``dec_valid`` is low. At the end, ``bist_done`` is
set in STATUS, ``bist_fail`` is set if any macro failed, and BIST_RESULT holds
the map. The chip is then in the reset state, with the receive buffers and the
output queue empty and the channel estimates and covariance invalid. If the run
was started by SPI, the soft resets stay held until the host clears them. The
chip then starts up as after any reset.

While ``bist_mode`` is high, ``scan_out[0]`` is the run's done flag and
``scan_out[1]`` its fail flag. Done is low from the start of a run and high from
its end until the next start or ``rst_n``. Done falls within four rising edges of
``clk_core`` after the start. Fail is low during a run and valid while done is
high. These two flags are separate from the STATUS bits and are not cleared by a
write to STATUS. While ``bist_mode`` is low, ``scan_out`` reads 0 outside scan
test.


Resets
------

``rst_n`` resets the whole chip asynchronously and its release is synchronised
into the core and I/O domains. It must be low for at least 100 ns. The clocks
may run or be stopped during reset, and ``clk_core`` and ``clk_io`` must run
for the release to complete. In scan test (``test_mode`` high) ``rst_n`` drives
every flop directly.

The two soft resets in CONTROL and a BIST run each reset part of the chip. A
soft reset asserts at edge 32 of the write that sets its bit and is released at
edge 32 of the write that clears it. Either soft reset holds the receive buffers
and the output queue empty until both domains have left reset, so no stale
carrier survives it. An I/O reset alone reaches the tuner ports, the receive
buffers and the output queue 3 to 5 ``clk_core`` cycles after edge 32, because
the core is stopped first. A tuner beat sampled in that time may still be
taken, and is then dropped with the rest. The decoder port goes low at edge 32.

.. list-table:: What each reset clears
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - state
     - ``rst_n``
     - core reset
     - I/O reset
     - BIST run
   * - SPI registers (CONTROL, TRACKING, LOADING, IRQ_MASK)
     - cleared
     - kept
     - kept
     - kept
   * - STATUS, BIST_RESULT, ``irq``, BIST done and fail flags
     - cleared
     - kept
     - kept
     - kept, BIST results rewritten
   * - SPI frame in progress
     - aborted
     - kept
     - kept
     - kept
   * - tuner ports (count, wait for ``frame``)
     - cleared
     - cleared
     - cleared
     - cleared
   * - receive buffers and output queue
     - emptied
     - emptied
     - emptied
     - emptied
   * - decoder port (``dec_valid`` low, carrier in progress cut)
     - cleared
     - cleared
     - cleared
     - cleared
   * - frame state of the combiner (start-up)
     - cleared
     - cleared
     - cleared
     - cleared
   * - channel estimates and covariance
     - invalid
     - invalid
     - kept
     - invalid

A soft reset or a BIST run never sets a status bit by itself. An event that
happens within a few cycles of a reset being asserted may be lost.

Because the buffers and output queue are held empty, a core reset alone and an
I/O reset alone both stop both data ports. After the release the chip starts up
as described above. The only visible difference is that after an I/O reset
alone the covariance survives, and so do the estimates of any branch that the
start-up PRS does not renew. This changes the first combined frame.

No port accepts a transfer while the logic behind it is in reset:

* Tuner ports. Count rising edges of ``clk_io`` from the release (``rst_n``
  rising, edge 32 of the write that clears the last soft reset bit, or the end
  of a BIST run). Beats sampled on edges 1 and 2 are always ignored, beats from
  edge 4 on are accepted, and a beat on edge 3 may go either way. A ``frame``
  beat on edge 1 is therefore ignored, and the port waits for the next frame.
* Decoder port. ``dec_valid`` stays low until the second PRS after the release.
* SPI. Frames are ignored while ``rst_n`` is low, and the host waits 1 us after
  it rises. Soft resets and BIST do not affect the SPI port, so a frame may
  follow at once, for example a STATUS read in the frame after the release.


Requests that meet
------------------

The table lists every place where two requests can meet on one register,
memory or port, and the outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - SPI write while BIST runs
     - The write takes effect in its register as usual. TRACKING, LOADING and
       ``branch_enable`` are used after the run. Soft reset bits written during
       a run apply when it ends, and clearing them does not stop the run. A
       ``bist_start`` write is ignored. A W1C write to STATUS clears its bits.
   * - STATUS read while a bit is being set
     - A bit set in the capture cycle shows in this read or in the next one.
       Either order is allowed.
   * - W1C clear in the same core cycle as a new event on that bit
     - Set wins, so the bit stays set and ``irq`` stays high if masked.
   * - soft reset in the middle of a frame
     - Carriers in the buffers, in the core and in the output queue are lost,
       and the decoder output stops at once, possibly mid-carrier. After the
       release the tuner ports wait for their next ``frame``, that PRS renews
       the estimates, and output resumes with the PRS after it.
   * - soft reset or BIST start during an SPI frame
     - The SPI frame completes normally.
   * - ``spi_cs_n`` rising before edge 32
     - The frame is discarded with no effect. The next frame starts from edge 1.
   * - ``bist_mode`` rising during an SPI-started run, or an SPI start during a
       pin-started run
     - Ignored. One run at a time.
   * - ``rst_n`` during a BIST run
     - The run is abandoned and its results are cleared.
   * - ``branch_enable`` change while carriers flow
     - A cleared bit takes effect from the next carrier that starts, a set bit
       at the branch's next symbol boundary. The carrier at which a change
       takes effect depends on the clock phases.
   * - channel estimate memory, read of carrier k and write-back of an earlier
       carrier on the same macro
     - Not visible at the ports. Both sit at fixed and different offsets of the
       lane schedule and never fall in the same cycle.
   * - receive buffer or output queue word read while it is being written
     - Not visible at the ports. The read side sees a word only after the
       write pointer has moved, one cycle after the write, so it never reads a
       word being written.
   * - several status events on one bit
     - The bit is set once. Events are not counted.
