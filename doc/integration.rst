Kariba-BF integration notes
===========================

Kariba-BF is delivered as a complete die in IHP SG13G2, 3,045 um square, with
the core, the 80-pad ring, the bond pads, the seal ring and metal fill in one
flat level (``kariba_bf``). These notes are for the team that packages the
chip, places the process monitor, tests it and brings it up, and for whoever
builds it again. The ports and registers are specified in the Kariba-BF
interface note and the design in the Kariba-BF specification.

The die outline and the pad ring are locked. The flow holds a 2,339.8 um core
and a 3,045 um die for every netlist, so the pad positions at the end of this
note hold for any later database.


Pad ring
--------

The ring holds 80 I/O cells of the kit's I/O library, each 80 x 180 um, with
``sg13g2_Corner`` cells in the corners and I/O fillers between the pads. The
north, west and south sides carry 22 pads each and the east side 14. Pads
stand at equal pitch between the corner cells, 109.3 um on a 22-pad side and
171.8 um on the east side.

.. list-table::
   :header-rows: 1

   * - use
     - cell
   * - inputs, clocks included
     - ``sg13g2_IOPadIn``
   * - outputs
     - ``sg13g2_IOPadOut30mA``
   * - core supply
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
   * - I/O supply
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``

Each I/O cell has a 70 x 70 um bond pad (``bondpad_70x70``) between the cell
and the seal ring, bonded on TopMetal2. The bond pad is centred on its cell
along the side, and its centre lies 105 um inside the die edge. Pad instances are
named ``u_pad_<port>`` for a scalar port and ``u_pad_<port>_<bit>`` for a bus
bit (``u_pad_tuner0_data_5``), and each bond pad is named ``IO_BOND_`` followed
by its pad's name. The supply pads are ``u_pad_vdd_<side><n>``,
``u_pad_vss_<side><n>``, ``u_pad_iovdd_<side>`` and ``u_pad_iovss_<side>``,
with the side as n, e, s or w.

Every pad's side, order and bond pad centre is listed in section Pad
positions. Pads are numbered from south to north on the west and east sides,
and from west to east on the north and south sides.

The output pads drive the 10 pF board load that every output is timed into
(``dec_*``, ``spi_miso``, ``irq`` and ``scan_out[3:0]``). That load is above
the cell's Liberty limit of 2.6 pF but inside its delay tables, which reach
30 pF. ``spi_miso`` is always driven, so it cannot share a line with another
SPI slave.


Supplies and IR drop
--------------------

.. list-table::
   :header-rows: 1

   * - supply
     - nominal
     - corners
     - pads
   * - core VDD and VSS
     - 1.20 V
     - 1.08 V at 125 C (slow), 1.32 V at -40 C (fast)
     - six each: west 2, south 2, north 1, east 1
   * - IOVDD and IOVSS
     - 3.3 V
     - 3.0 V (slow), 3.6 V (fast)
     - one each per side

Each VDD pad stands beside a VSS pad, and the six pairs are spread round the
ring. This split is part of the locked ring.

The core grid is a ring and a mesh on TopMetal1 and TopMetal2, with Metal5
straps only over the macros. It is fed only through the twelve core supply
pads, and the static IR budget is signed off on that assumption, so every core
supply pad must be bonded. The I/O supply pads feed the pad ring alone.

The budget is 24 mV per rail at 1.25 times the power of the power virus. The
drop scales with power, so at the virus's own power the limit is 19.2 mV, 1.6%
of 1.20 V, and sign-off checks that percentage. The power virus is the bench's
workload run (back-to-back PRS bursts of full-scale random carriers on all
four branches with the clock gates open). Because the tuner ports limit it to
about 0.7 macro accesses per core cycle, the grid is also judged under a
window of parallel BIST, which accesses all twelve macros in every cycle, and
must meet the limit under both.

How the grid and the pad order were sized from the drop maps, with the drop of
each grid version, is recorded in "Power grid from the static drop map". The
drop of the latest sign-off is given in the README, and ``make views`` hands
on sign-off's drop reports under both workloads (section Hand-off views).


Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pad
     - period
     - setup uncertainty
     - source
   * - ``clk_core``
     - north 12
     - 8.51 ns (117.5 MHz)
     - 0.256 ns
     - board oscillator, free-running
   * - ``clk_io``
     - north 5
     - 40.69 ns (24.576 MHz)
     - 1.221 ns
     - the tuners' sample clock
   * - ``spi_sck``
     - north 6
     - 50 ns or longer (20 MHz or less)
     - 1.5 ns
     - the host, stopped and low between frames

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Every mode
is timed with 5% on-chip variation on cell and net delays. The clocks have a
nominal duty cycle of 50%.

The three clocks are asynchronous to each other. The chip needs no phase
relation between them and has no generated or divided clock. Each crossing
has one mechanism, listed in the Kariba-BF specification (section Clocks,
resets and modes). ``clk_core`` must run for any read of a core-domain
register.

The tuner and decoder ports are system-synchronous to ``clk_io``. The board
must therefore deliver ``clk_io`` to the tuners, the decoder and Kariba-BF
with skew inside the port budgets of the interface note (tuner inputs change
2 ns to 16 ns after the edge, decoder outputs within 20 ns).

Two modes change this picture. During BIST the write port of each receive
buffer runs on ``clk_core`` instead of ``clk_io``. In scan shift the tester
drives all three clock pads from one 25 MHz source, and the three trees are
timed as one 40 ns clock (section Scan test).


Resets and start-up
-------------------

``rst_n`` asserts every reset asynchronously. Its release is synchronised into
the core and I/O domains by six ``reset_sync`` instances, each two flops on
its domain's clock, so a domain leaves reset on the second rising edge of its
clock after its condition clears. The soft resets in CONTROL and a running
BIST hold part of each domain through the same synchronisers.

.. list-table::
   :header-rows: 1
   :widths: 20 9 33 38

   * - synchroniser
     - clock
     - held while
     - holds
   * - ``u_reset_core_chip``
     - core
     - ``rst_n`` low
     - status and ``irq``, core side of ``reg_file``, ``mbist``,
       ``u_io_reset_sync``, ``io_reset_wait``, ``io_reset_hold``
   * - ``u_reset_core``
     - core
     - ``rst_n`` low, ``core_reset`` set or BIST running
     - ``carrier_sequencer``, ``carrier_pipeline``
   * - ``u_reset_core_fifo``
     - core
     - any condition of ``u_reset_core``, or ``io_reset`` and
       ``io_reset_hold`` set
     - read sides of the receive buffers, write side of the output FIFO
   * - ``u_reset_io_chip``
     - io
     - ``rst_n`` low
     - I/O side of the status events
   * - ``u_reset_io_fifo``
     - io
     - the same conditions as ``u_reset_core_fifo``
     - ``rx_port``, write sides of the receive buffers, read side of the
       output FIFO, ``tx_port`` except its outputs
   * - ``u_reset_io_output``
     - io
     - any condition of ``u_reset_core`` or ``io_reset`` set
     - ``dec_data``, ``dec_valid`` and ``dec_frame``
   * - none
     - spi
     - ``rst_n`` low
     - ``spi_slave``, SPI side of ``reg_file``

Note that the I/O side of the status events takes the chip reset alone, because
a toggle cleared by a soft reset would read as an event in the core. Both FIFO
resets take every condition, so no stale word survives a reset of one domain.
An I/O reset alone asserts them only after the sequencer has stopped, through
the ``sync_2ff`` ``u_io_reset_sync`` on ``clk_core`` and the two flops
``io_reset_wait`` and ``io_reset_hold``, while the decoder outputs fall at once
through ``u_reset_io_output``.
The SPI logic has no free-running clock to leave reset with, so ``rst_n``
resets it directly, and ``spi_cs_n`` high also clears its bit counter and
shift register. In ``test_mode`` the pad reset drives every flop directly and
the synchronisers are bypassed.

We recommend this sequence at power-up.

1. Hold ``rst_n`` low for at least 100 ns with ``test_mode``, ``scan_en``,
   ``bist_mode`` and ``spi_sck`` low. The clocks may run or be stopped. With
   ``bist_mode`` high, a BIST run starts after the release.
2. Release ``rst_n`` with ``clk_core`` and ``clk_io`` running. The tuner
   ports ignore beats on the first two ``clk_io`` edges after the release.
3. Wait at least 1 us before the first SPI frame, with ``spi_sck`` low.
4. Read ID (0x4B42), then write TRACKING, LOADING, IRQ_MASK and the branch
   enables in CONTROL.

The chip starts on the tuners' next PRS, which only renews the channel
estimates. Decoder output begins with the PRS of the following frame, so the
first combined carrier appears up to two frames (about 192 ms) after the
release. The configuration may also be written while both soft resets are
held (CONTROL bits 1:0 set), which keeps the datapath idle until they are
cleared.


Scan test
---------

Every flop is a scan flop, stitched after global placement into four chains.
Each chain runs from its ``scan_in`` pad to its ``scan_out`` pad, which it
reaches through a multiplexer that ``test_mode`` selects. A lockup latch
(``scan_lockup_<chain>_<n>``) sits wherever a chain passes from one clock tree
to another. The flow makes the chains equal to within one flop and writes
their lengths to ``scan_chains.rpt`` in the reports folder.

.. list-table:: Chains of run I
   :header-rows: 1

   * - chain
     - input
     - output
     - flops
     - lockup latches
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 2,332
     - 0
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 2,332
     - 0
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 2,331
     - 0
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 2,331
     - 2

During shift the tester sets the pins as below.

.. list-table::
   :header-rows: 1

   * - pin
     - value
   * - ``test_mode``, ``scan_en``, ``rst_n``
     - high
   * - ``bist_mode``
     - low
   * - ``clk_core``, ``clk_io``, ``spi_sck``
     - one 25 MHz source (40 ns)
   * - tuner, ``spi_mosi`` and ``spi_cs_n`` inputs
     - one value through the whole load and unload, changed only at the 10 ns
       point between patterns

Within each 40 ns cycle the tester keeps this timing.

.. list-table::
   :header-rows: 1

   * - event
     - time after the rising clock edge
   * - every input changes (scan data and held inputs alike)
     - 10 ns
   * - clock falls
     - 20 ns
   * - outputs strobed
     - 30 ns to 40 ns

The shift mode's constraints give every tester input a 10 ns input delay, both
earliest and latest, and every output a latest output delay of 10 ns. The
tuner and SPI inputs reach only D pins, which ``scan_en`` deselects, so their
value has no effect on the chains.

The flush bench (``bash scripts/netsim_scan.sh NETLIST REPORT``) checks the
chains on a netlist against the report. It counts the lockup latches, shifts a
72-bit pattern with a marker of its own through each chain, and ends with
``SCAN PASS``. The bench runs without delays, so it shows the chains' order
and length but not the tester timing. Sign-off's shift mode times the chains
with the tester timing above at every corner. No capture patterns are part of
the hand-off.


Memory BIST
-----------

Memory BIST runs March C- on all twelve macros in parallel at the core clock.
A run takes 5,171 core cycles (44 us at 117.5 MHz), and every run ends within
6,000 cycles of its start. It can be started in two ways.

* **By pin.** With ``test_mode`` and ``scan_en`` low, raise ``bist_mode``.
  ``scan_out[0]`` goes high when the run is done and ``scan_out[1]`` then shows
  fail. Lower ``bist_mode`` before functional use.
* **By SPI.** Write CONTROL = 0x00F3 to hold both soft resets, then 0x00F7 to
  start. Wait for ``bist_done`` in STATUS (or for ``irq`` if bit 12 of
  IRQ_MASK is set), read BIST_RESULT for the failing macros, and write
  CONTROL = 0x00F0 to release the resets.

.. list-table:: BIST_RESULT
   :header-rows: 1

   * - bits
     - macros
   * - 5:0
     - channel estimates ``u_est0`` to ``u_est5``
   * - 6
     - covariance ``u_cov``
   * - 7
     - inverse ``u_inv``
   * - 11:8
     - receive buffers ``u_rxb0`` to ``u_rxb3``

A run holds the core and I/O domains in reset and leaves the chip in its reset
state, so traffic restarts as after a reset. A chip reset during a run
abandons it. STATUS and BIST_RESULT survive the soft resets. BIST_RESULT is
cleared when a run starts, and both are cleared by ``rst_n``.

Both ways of starting are simulated on the final netlist with the kit's
behavioural SRAM models (``bash scripts/netsim_bist.sh NETLIST bist_pad
bist_spi``). ``make views`` runs them on the hand-off netlist, and its logs
are the BIST simulation log of the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - log in the views folder
     - what to read
   * - ``netsim_bist.log``
     - for each run the cycle counts (``bist_pad done on scan_out[0]: 5171
       core cycles``) and ``BENCH PASS, 12 macros tested``, and ``BIST PASS``
       as the last line
   * - ``bist_pad.log``, ``bist_spi.log``
     - the bench's own logs, with one ``MACRO BIST`` line per macro port
       giving its writes and reads through the BIST pins. The script asks for
       at least 2,560 of each on a 512-word macro and 1,280 on a 256-word one.

``make signoff`` runs the same two runs on the flow's ``6_final.v`` as its
``bist_final`` step, logged in ``build/signoff_steps/bist_final.log``.


Process monitor keep-out
------------------------

A 200 x 200 um area at the northeast corner of the core is kept free for the
product line's process monitor. In run I's final database its routing
obstructions span from (2,492.32, 2,491.36) um to (2,692.32, 2,691.36) um,
measured from the die's lower-left corner, up to the core's north and east
edges. The placement blockage reaches 7.56 um further west and south, so that
no cell sits on the row whose Metal1 rail the obstruction cuts.

The area holds no standard cells, no rows and no Metal1 to Metal4 routing of
ours, and the metal fill leaves it empty on every layer. Signal routing may
cross it on Metal5, and the grid's TopMetal1 and TopMetal2
straps cross it with vias only between those two layers. The monitor must
therefore use Metal4 and below for its own wiring, or be checked against the
wires above it. The chip team places the monitor and runs DRC and LVS again on
the merged GDS.


Releases
--------

Release 2.3 is a new layout of release 2.2's RTL with one rule of the
sequencer corrected, so every mask differs from release 2.2. A branch that is
enabled again and then delivers a lost marker (after a sync loss or a branch
loss of its tuner) is out from that marker on, as an active branch is, so the
next symbol starts from the other branches without a wait. In release 2.2 the
marker was discarded and the branch stayed waited for, so a sync loss could
drop the three other branches and start a stray PRS, and a branch loss held
the next symbol start until the 224 rule. Release 2.2 made a branch that is
enabled again while its tuner lags the others wait for the next symbol start,
as a branch dropped by skew does, with its lagging carriers of the symbol in
progress discarded. Release 2.1 corrected the
carrier 0 decision at data symbol starts, and release 2.0 the receive and
combining control (the interface note's sections Tuner ports, Combining and
branches, Decoder port and Resets give the rules they keep). Release 2.0 also
holds the REVISION register of releases 1.1 and 1.2 as plain RTL. The ports,
pads, outline, pad ring and register map are those of release 1.2.

.. list-table::
   :header-rows: 1

   * - release
     - REVISION (0x08)
     - change
   * - 1.0
     - 0x0000 (unmapped)
     -
   * - 1.1
     - 0x0101
     - REVISION register, as an ECO on release 1.0's database
   * - 1.2
     - 0x0102
     - REVISION bits 0 and 1 rewired in metal on release 1.1's database
   * - 2.0
     - 0x0200
     - corrected receive and combining control, new layout
   * - 2.1
     - 0x0201
     - corrected carrier 0 decision at data symbol starts, new layout
   * - 2.2
     - 0x0202
     - a branch enabled again behind its lagging tuner rejoins as one dropped by skew, new layout
   * - 2.3
     - 0x0203
     - a lost marker puts out a branch enabled again, new layout

Software tells the releases apart by one read of address 0x08 after reset.
The high byte is the major number and the low byte the minor number. No
register address or pin differs between them, so a driver that knows release
1.0 runs on release 2.3.

Each REVISION bit is loaded from its own tie cell, and a tie-high and a
tie-low cell stand side by side at every bit, so that a later release can
change a bit in metal and vias only.

Releases 1.1 and 1.2 were built as ECOs on their predecessors' databases.
Their patches and scripts stay in ``eco/``, outside the build and CI, and
they run at commit 8d9912f, where ``make signoff`` builds releases 1.0, 1.1
and 1.2 (``runs/eco_rev1p1.rst``, ``runs/eco_rev1p2.rst``).


Rebuilding the chip
-------------------

The tools are those listed in the README. From a clean checkout, ``make
signoff`` runs the flow from synthesis to the GDS with seal ring and fill,
then signs off the layout in the ``func``, ``bist`` and ``shift`` modes at
three corners with the project's own checks beside it (pipeline unit bench,
floorplan check, scan flush, four-state reset checks and BIST on the final
netlist), and ends with the power and drop check under the BIST window. The
step ends with a line ``N passed, N failed``, and the verdict of the sign-off
is its ``SIGNOFF`` line. The sign-off run compares its main figures with its
rows of ``runs/signoff.csv``, the committed record; with no rows yet it
records its first ones, which are then committed, and ``make record`` runs
the same steps and renews the record instead.

The detailed router's result has varied from rebuild to rebuild of the same
commit (``runs/run_j.rst``, ``runs/run_n.rst``), so a rebuild gives the same
cells and places up to global routing and a layout that may differ in its
wiring after it. Each rebuild is therefore signed off again and held to the
record's tolerance.

What the build needs. The sign-off run's own process holds about 17 to 20 GiB
for most of its run, and the DRC and LVS tools that it starts add up to 13
GiB more (``runs/run_n.rst``), so only the project's netlist checks run
beside it. It keeps to 15 threads: 12 for the sign-off run and one for each
check beside it, and 8 for the flow (14 in detailed routing). It needs 15
cores, 48 GiB of memory and no swap, and about 15 GB of disk in ``build/``.

The kit's extra DRC rules are left out of this run, because they take over
four hours on this die. They run on the closing GDS with their own output
folder (``signoff run signoff/kariba_bf_extra.toml --only drc --out
FOLDER``).

After a rebuild we regenerate the pad table (section Pad positions). Because
the outline and ring are locked, ``doc/pad_ring.rst`` should not change, and a
difference means the ring has moved.


Hand-off views
--------------

``make views`` writes the hand-off views into ``build/views`` from the final
database, sign-off's parasitics and drop reports, and the committed
constraints and benches. It then reads every view back, runs the BIST and
scan flush simulations on the hand-off netlist, and writes ``manifest.txt``
(size and sha256 of each file) only when every check passes. It needs a
finished ``make signoff``, and its last line is ``VIEWS PASSED`` or ``VIEWS
FAILED``. Besides the flow's tools it needs OpenSTA, Verilator, Yosys and the
KLayout Python module. The views of run I are recorded in "Hand-off views".

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - variable
     - default
     - use
   * - ``VIEWS_DIR``
     - ``build/views``
     - the views and the manifest
   * - ``VIEWS_WORK``
     - ``build/views_work``
     - session logs, simulation builds and SDC fingerprints
   * - ``VIEWS_RESULTS``
     - ``build/kariba_bf/results/ihp-sg13g2/kariba_bf/base``
     - ``6_final.odb`` and ``6_final.gds``
   * - ``VIEWS_REPORTS``
     - ``build/kariba_bf/reports/ihp-sg13g2/kariba_bf/base``
     - ``scan_chains.rpt``
   * - ``VIEWS_SIGNOFF``
     - ``build/signoff/kariba_bf``
     - sign-off's SPEF per corner, workload drop reports and ``report.json``
   * - ``VIEWS_SIGNOFF_BIST``
     - ``build/signoff/kariba_bf_bist``
     - drop reports and ``report.json`` of the BIST window
   * - ``VIEWS_REVISION``
     - ``HEAD``
     - commit whose constraints, benches and simulation scripts are used

Three points need care:

* Both folders are emptied first, so each must be new or hold views of an
  earlier run.
* The constraints, benches and simulation scripts are taken from
  ``VIEWS_REVISION`` with ``git archive``, not from the working tree. Set it
  to the commit the database was built from.
* Both sign-off folders must hold drop reports, and their ``report.json`` must
  name the same ``6_final.odb`` (by sha256) as ``VIEWS_RESULTS``, found by
  its path. If the BIST
  window's run stopped early, run it again with ``signoff run
  signoff/kariba_bf_bist.toml --only power,ir --out FOLDER`` before the
  target.

.. list-table:: Views
   :header-rows: 1
   :widths: 26 42 32

   * - file
     - content
     - left out
   * - ``kariba_bf.gds``
     - the flow's GDS: whole die with pad ring, bond pads, seal ring and fill
       on nine layers
     - the process monitor. DRC and LVS are sign-off's and are not run again.
   * - ``kariba_bf.lef``
     - abstract of the die (``CLASS BLOCK``, 3,045 x 3,045 um). Each of the 64
       ports has its bond pads on TopMetal2 as its pin, six pads each for VDD
       and VSS and four each for IOVDD and IOVSS. The die is obstructed on
       Metal1 to TopMetal1, and on TopMetal2 except the bond pads and 2 um
       around them.
     - any inner detail, the keep-out included, which lies under the
       obstruction
   * - ``kariba_bf.v``
     - gate-level netlist of the final database, with the 60 signal ports,
       I/O cells, macros and the antenna diodes
     - supply pins, fill and other physical-only cells, corners, I/O fillers
       and bond pads
   * - ``kariba_bf.pg.v``
     - the same netlist with supply pins and the 64 ports
     - as above
   * - ``kariba_bf_<corner>.lib``
     - timing model of the chip at each corner, in the ``func`` mode
     - the ``bist`` and ``shift`` modes, supplies and power
   * - ``kariba_bf_<corner>.spef``
     - sign-off's extraction at each corner, copied
     - parasitics of the port nets and of drivers with no load
   * - ``kariba_bf_<mode>.sdc``
     - the constraints of ``func``, ``bist`` and ``shift``, each as one
       standalone file
     -
   * - ``ir_workload_<net>.log``, ``ir_bist_<net>.log``
     - sign-off's static drop reports for VDD and VSS under the workload and
       the BIST window
     -
   * - ``netsim_bist.log``, ``bist_pad.log``, ``bist_spi.log``,
       ``netsim_scan.log``, ``scan_flush.log``
     - BIST and scan flush simulations of ``kariba_bf.v``
     -

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. Some views differ from what the flow or the tools give by
default, and the reasons matter to their users.

* The flow places each signal port on its I/O cell's pad pin, a Metal5 strip
  under the bond pad, because signals stay on Metal1 to Metal5. Bonding needs
  the pads themselves, so the abstract is written by the target rather than by
  ``write_abstract_lef``, and its pins are the bond pads.
* Both netlists keep the antenna diodes, which the flow's ``6_final.v``
  leaves out. The diodes load their nets and sign-off's SPEF names their pins,
  so the SPEF must be read with these netlists.
* The SPEF gives no parasitics for the 60 port nets, which join a port to its
  I/O cell's pad pin without a wire, or for drivers whose net reaches no load.
* Each timing model is written in its own session, which loads only its
  corner's Liberty, links the netlist view and reads sign-off's SPEF of that
  corner. With several corners loaded, the fast model took the slow corner's
  clock-to-output. The model takes the ``func`` constraints without driving
  cells on the clock ports and with propagated clocks. It keeps that mode's
  derates and uncertainty, and the tuner and SPI inputs' driving cells, in its
  setup and hold values.
* The mode constraints source sign-off's SDC helpers, so the standalone files
  are the ones to hand on. Each is checked against the mode's own files by
  the clocks, limit violators and every endpoint's slack on the netlist at the
  typical corner.


SRAM models
-----------

.. list-table::
   :header-rows: 1
   :widths: 32 28 20 20

   * - macro
     - instances
     - read access, slow corner
     - budget left for wire and setup
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``u_est0`` to ``u_est5``, ``u_cov``, ``u_inv``
     - 6.4 to 6.7 ns
     - about 1.6 ns
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``u_rxb0`` to ``u_rxb3``
     - 5.3 to 5.6 ns
     - about 2.7 ns

The access times are those of the specification's macro read budget, taken
from the macros' Liberty at the slow corner against the 8.51 ns period less
3% uncertainty.

The macros' views come from the kit. Their LEF and GDS are used for layout,
their Liberty for timing and power, and their behavioural Verilog for the
gate-level simulations. The Liberty are abstract models, and the kit has no
view at -40 C, so the fast corner times the macros with their -55 C view. The
figures below rest on these models and are estimates:

* every setup, hold and slew figure at a macro pin, and the read budget above
* the macros' share of the chip's power, and so of both drop maps
* the BIST runs and the gate-level bench, which use the behavioural models
  without delays (the two-port model is the kit's ideal one). They show the
  BIST logic, its wiring to every macro port and the March C- sequence, not
  the memory arrays.


Sign-off status
---------------

Release 2.3 is signed off. Run AE, ``make signoff`` from a clean checkout of
commit c9bf958, ended with ``SIGNOFF PASS kariba_bf`` (30 passed): timing in
the ``func``, ``bist`` and ``shift`` modes at three corners (setup +0.241 ns
at the slow corner, hold +0.084 ns at the fast), DRC on the main decks, LVS,
routing, antennas, slew, capacitance and clock slew, the grid and the static
drop over the power-virus window (8.30 mV), equivalence, the gate-level
bench, crossings, structure, coverage, mutants and the record. Beside it the
TM2.bR check on the GDS, the scan flush, the four-state reset checks, BIST on
the final netlist and the static drop over the BIST window (9.22 mV) passed
(``runs/run_ad.rst``).

Run AD, ``make signoff`` from a clean checkout of commit ff7e5f8, laid out the
same netlist and ended with ``SIGNOFF FAIL kariba_bf`` (27 passed) on
``routing`` and ``lvs``, which found a short between VDD and one signal net
at a Metal4 via inside the top edge of a receive buffer macro, and on
``record``. Its GDS must not be used.

Release 2.2 is not signed off. Run AC, ``make signoff`` from a clean
checkout of commit 09ddf8c, ended with ``SIGNOFF FAIL kariba_bf`` (29 passed)
on one figure of the record: 1,700 excepted endpoints against the 1,684 that
the record then held, a count that rose with the RTL change
(``runs/run_aa.rst``). Every check of
the layout passed: timing in the ``func``, ``bist`` and ``shift`` modes at
three corners (setup +0.178 ns at the slow corner, hold +0.054 ns at the
fast), DRC on the main decks, LVS, routing, antennas, slew, capacitance and
clock slew, the grid and the static drop over the power-virus window
(8.06 mV), equivalence, the gate-level bench, crossings, structure, coverage
and mutants, and beside them the TM2.bR check on the GDS, the scan flush, the
four-state reset checks, BIST on the final netlist and the static drop over
the BIST window (9.32 mV).

Release 2.0's sign-off is as follows. Run O built it from a clean clone, and its routed
database, repaired by the routed ECO of commit 4c117ff, ended with ``SIGNOFF
PASS kariba_bf`` (29 passed): timing in the ``func``, ``bist`` and ``shift``
modes at three corners, slew, capacitance and clock slew, antennas, the grid
and the static drop over the power-virus window, LVS, the main DRC decks,
equivalence, the gate-level bench, crossings, structure, coverage and mutants
among them. The scan flush, the four-state reset checks, BIST on the final
netlist and the static drop over the BIST window passed beside it
(``runs/run_o.rst``). Releases 1.0 and 1.1 were signed off by runs G and K.

These were not checked for the hand-off, or were checked with the result
given:

* The kit's extra DRC rules were not run on release 2.3's GDS. On the whole
  die they took over four hours on earlier GDS files of this outline; on run
  C's GDS all six decks gave no marker. The fill stage checks the pSD band
  along every VSS rail, which stands for the one extra rule (pSD.b) found on
  release 2.1, and it passed in run AE.
* The kit's antenna deck with diodes counted only where they protect
  (``scripts/antenna_strict.sh``) was not run on release 2.3's GDS. Sign-off's
  antenna check passes.
* ``make views`` ran on run AE's layout of release 2.3 and read every view
  back (22 files, 559 s).
* The LEF was read only by OpenROAD with the kit's technology LEF, not by a
  packaging tool, and its pins were compared with the database's bond pads,
  not with the pad openings in the GDS.
* The timing models were not used in a top-level timing run or compared with
  sign-off's timing.
* Detailed routing did not repeat between rebuilds of one commit in runs F
  and G, I and J, K, L and N. Runs T and W, runs AA and AC, and runs AD and AE,
  whose flows up to routing are the same in content and pin their thread
  counts, gave byte-identical placed databases and the same routing. A rebuild that differs in its wiring must be signed off
  again.
* DRC and LVS with the process monitor merged are for the chip team.


Pad positions
-------------

The table is generated from the final database by ``scripts/pad_table.tcl``
and was last generated from run I's final database. Coordinates are the bond
pads' centres in um from the die's lower-left corner. The script fails if a
pad has no bond pad touching it, or if the ring does not hold 80 pads. To
regenerate it after ``make final``, from the repository root:

.. code-block:: sh

   openroad -threads 1 -no_splash -exit scripts/pad_table.tcl

``PAD_TABLE_DB`` names another database (by default
``build/kariba_bf/results/ihp-sg13g2/kariba_bf/base/6_final.odb``) and
``PAD_TABLE_FILE`` another output file (by default ``doc/pad_ring.rst``).

.. include:: pad_ring.rst
