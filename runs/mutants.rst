Mutation check
==============

Current draw
------------

The CI rehearsal of commit 13d0e98 (`.ci/run` on a clean clone with an empty
home, `signoff run signoff/kariba_bf.toml --only
lock,design,bench,mutants,coverage`), on the RTL and bench of release 2.1 with
the sequencer's full-count and skew-drop corrections, gave:

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 698 s

The draw is 26 of 30 over all modules (86.7%) and 19 of 20 in control logic
(95%), with two of each proved equivalent. The new `word_full` subtraction of
the sequencer drew mutant 2 (bit 0 stuck at 0), which `reset_chip` catches, so
the numbers after it moved up by one. The survivors are those of release
2.0's draw below: 6 (the port's pending lost marker ahead of a carrier word,
release 2.0's mutant 5), 11, 19, 25 and control mutant 105. Run T's sign-off
(``runs/run_t.rst``) drew the same mutants with the same survivors. Coverage
in both runs was 99.53% of lines and 99.06% of branches. The sequencer's branch
that puts out a branch on a fetched word, uncovered in run Q, is now covered.

Release 2.0's draw
------------------

`signoff run signoff/kariba_bf.toml --only design,bench,mutants,coverage -j 4
--out build/so_mut` on main at b29e2d8, the RTL of release 2.0 (run O) with
its bench, beside run O's detailed routing. The mutant check took 897 s.

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 897 s
           note: survivor 5 (all): rtl/rx_port.sv:75: u_core.u_rx_port2.marker_pending stuck at 0 in '~marker_pending', in the logic of u_core.u_rx_port2.word_write
           note: survivor 11 (all): rtl/inverse_unit.sv:137: bit 21 of 'value[38:0] ^ value[39:1]' stuck at 0 ...
           note: survivor 19 (all): rtl/sram_1p_512x64.sv:75: u_core.u_pipeline.u_estimate_store.u_est0.read_data is never reset
           note: survivor 25 (all): rtl/clock_gate.sv:9: u_core.u_pipeline.u_covariance_unit.u_cov.u_gate_bist.test_enable stuck at 0 ...
           note: survivor 105 (control): rtl/sram_2p_256x32.sv:104: u_core.u_rx_buffer1.u_rxb.read_pending stuck at 1

The draw is 26 of 30 over all modules (86.7%, 26 needed) and 19 of 20 in
control logic (95%, 14 needed), with two mutants of each draw proved
equivalent. Mutants 11, 19 and 25 are the survivors 11, 19 and 24 of the
earlier draw below, renumbered, with the same reasons, and control mutant
105 is the earlier 101 (``u_rxb1``'s read pending stuck at 1), with its
reason. The earlier control survivor 113 is not among this draw's survivors.

Mutant 5 is new. The port's pending lost marker now goes ahead of a carrier
word that completes in the same cycle, so that the marker reaches the buffer
before the carrier 0 of a late frame. A marker is pending for more than a
cycle only while the buffer is full, so the term matters only when a carrier
completes in the very cycle in which a full buffer frees a slot, after an
overflow at a core clock below its specified rate. No run of the bench does
that, and no test for it was written in this release; it stays a survivor.

Earlier draw
------------


`signoff run signoff/kariba_bf.toml --only bench,coverage,mutants -j 4
--out build/mutants_h` on main at 487c4e4 (RTL and bench of fc27182, the RTL
of runs G and H), beside run H's flow. It took 18 min 51 s, of which 1,130 s
were the mutant check.

.. code-block:: none

   PASS  bench        16 of 16 items passed, 105 s
   PASS  coverage     3 of 3 items passed, 150 s
   PASS  mutants      2 of 2 items passed, 1130 s
           note: survivor 11 (all): rtl/inverse_unit.sv:137: bit 21 of 'value[38:0] ^ value[39:1]' stuck at 0 ...
           note: survivor 19 (all): rtl/sram_1p_512x64.sv:75: u_core.u_pipeline.u_estimate_store.u_est0.read_data is never reset
           note: survivor 24 (all): rtl/clock_gate.sv:9: u_core.u_pipeline.u_covariance_unit.u_cov.u_gate_bist.test_enable stuck at 0 at pin SCE of ...u_cov.u_gate_function.u_cell
           note: control: set aside by rule, without proof, and redrawn: 108. ...

The draw is 27 of 30 over all modules (90%, 26 needed) and 18 of 20 in
control logic (90%, 14 needed). Run G's sign-off gave the same counts on the
same RTL. Against the ac5317e draw below, the RTL change for the PRS residual
(fc27182) lets ``silent_tuner`` catch mutant 12, because the covariance takes
PRS carriers again and the residual of a PRS now feeds it.

=================  ============================  ===============================
first run to fail  caught, all modules           caught, control logic
=================  ============================  ===============================
``spi``            7 14 17 18 20 23 26           90 95 102 103 107
``reset_chip``     2 4 15 21 25 31               91 93 98 100 104 105
``bist_pad``       5 8 10 22 29 30               94 99
``skew_overflow``  6 9                           92 111
``silent_tuner``   1 3 12                        112
``workload``       13 27 28                      106
``bist_spi``                                     109
=================  ============================  ===============================

Mutants 0 and 16 (all modules) and 96, 97 and 110 (control) were proved
equivalent, and 108 was set aside and redrawn. Mutants 11, 19 and 24 (all
modules) and 101 and 113 (control) survive.

Survivors
^^^^^^^^^

Each survivor's own command (``mutants/runs/N.log.cmd``) was run again and
ended with ``BENCH PASS``. We then looked for a stimulus at the pins that
shows each survivor and found none, so the bench is unchanged.

A scratch copy of the bench, built as sign-off builds its mutant bench (its
models and mutated netlist), hashed every change on ``dec_*``, ``irq``,
``scan_out`` and ``spi_miso`` with its time. The eleven runs gave the same
hash for the clean design and for each of the five mutants, and mutant 109 as
a control changed the hash of ``bist_spi``. Further scratch runs added:

* BIST with ``test_mode`` high, by pin at eight offsets in traffic and by SPI
* BIST by pin abandoned by ``rst_n`` in every March element (600 to 5,150
  core cycles), with traffic right after the release
* core, I/O and SPI-started BIST resets at four offsets each
* the first combined PRS after reset cut by a frame beat on carriers 30 to 46

Every hash matched the clean design's. A scratch RTL build with monitors
inside the core (57 runs) gave the figures in the table.

====  =============================================  ==============================================
no.   seen in the scratch RTL runs                   why no stimulus at the pins shows it
====  =============================================  ==============================================
11    89,240 diagonal roundings, none negative or    a diagonal of R^-1 is a sum of squared
      above the trace, overflow never set; the       magnitudes and never above the trace, so no
      largest diagonal (singular case) has 33 bits   bit from two above the trace's leading one
                                                     changes. 150,000 inverses of the model,
                                                     matrices that are not positive definite
                                                     among them, agree
19    after 16 core-domain resets, the stale word    every carrier reads its own estimate before
      of ``u_est0`` went into the estimator only     it is used, and empty slots feed nothing
      in empty slots
24    hashes equal with ``test_mode`` high, in       the gate's enable is also the macro's
      traffic and in BIST                            ``A_MEN``. The kit's model gives one extra
                                                     edge when its clock switches to the BIST
                                                     clock, with the BIST enables low
101   the word of ``u_rxb1`` used 0 times between    the macro output changes only on a read
      a release and the first read
113   0 engine stall cycles; invalid requests came   both events sit on fixed slot phases, so the
      176 cycles before or 32 to 96 after the first  gap of 1 to 4 cycles never occurs. Cuts at
      valid set, always in whole 16-cycle slots      carriers 33 to 42 found the inverse busy with
                                                     subband 3, and no request was made
====  =============================================  ==============================================

The interface note does not define functional results with ``test_mode``
high, so a check of 24 there would have no reference. The scratch benches are
not in the repository, and none of these reasons is a proof.

Signoff's proof of each mutant runs under a CPU limit of 20 s
(``mutants/proofs/N.log.cmd``). `signoff run signoff/kariba_bf.toml --only
mutants -j 3 --out build/mut_p30` on a clean clone of main at b3bd69a (RTL of
runs G to I), with ``patience = 30`` instead of 4 set in that clone only, took
1,346 s beside two other jobs. The proofs kept their 20 s limit, so
``patience`` does not lengthen them, and every verdict in ``mutants.csv`` was
the same as in run I's sign-off, with the same five survivors. No setting was
found that gives the proof more time, and the committed setting stays at 4.

One weakness came out of these runs. The inverse unit drops a start that
arrives while it is busy, so after a frame cut between carriers 33 and 42 the
start-up PRS gets no inverse for subband 1. No effect was seen at the pins,
because the start-up PRS sends nothing and the next symbol asks again. That
reading comes from the RTL, without a comparison against the model.

Earlier draws
-------------

Draw on commit ac5317e
^^^^^^^^^^^^^^^^^^^^^^

`signoff run signoff/kariba_bf.toml --only bench,coverage,mutants -j 4` on main
at ac5317e (RTL of a33e484) with the slow STATUS read below added to
``bist_spi``, with its own output folder and beside other jobs on the machine.
It took 11 min 46 s, of which 705 s were the mutant check.

.. code-block:: none

   PASS  bench        16 of 16 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 74 s
   PASS  mutants      2 of 2 items passed, 705 s
           pass all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
           pass control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent, 1 set aside)

The RTL and the seed are those of run C's sign-off, so the draw is the same 32
mutants over all modules (0 to 31) and 24 in control logic (90 to 113). Mutant
109 is now caught by ``bist_spi``, and every other verdict is the same as in run
C:

.. code-block:: none

   109,control,caught,test=bist_spi,"rtl/reg_file.sv:196: u_core.u_regs.request_change[3] stuck at 1
       as the condition of 'capture <= core_value;', in the logic of u_core.u_regs.capture"
   BENCH FAIL 327.660 us [bist_spi]: STATUS read 0x1000 with bist_done set after the capture time

=================  ============================  ===============================
first run to fail  caught, all modules           caught, control logic
=================  ============================  ===============================
``spi``            7 14 17 18 20 23 26           90 95 102 103 107
``reset_chip``     2 4 13 15 21 25 27 31         91 93 98 100 104 105 106
``bist_pad``       5 8 10 22 29 30               94 99
``skew_overflow``  6 9                           92 111
``silent_tuner``   1 3                           112
``workload``       28
``bist_spi``                                     109
=================  ============================  ===============================

Signoff names the first run that failed in the order it tried them. The
mutants that ``bist_spi`` was the first to catch in run C (5, 8, 10, 22, 28, 29,
30, 94 and 99) are now listed under ``bist_pad`` and ``workload``, and each is
still caught. Mutants 0 and 16 (all modules) and 96, 97 and 110 (control) were
proved equivalent, and 108 was set aside and redrawn.

Mutant 109
~~~~~~~~~~

Edge 8 of a read toggles the read request, which crosses a two-flop
synchroniser into ``clk_core``. The capture register is loaded on the core edge
after the synchroniser's output changes, which is the third core edge after
edge 8, or the fourth when the first stage resolves late. At 8.51 ns that is 17
to 26 ns after edge 8, and up to 34 ns in the late case. The acknowledge returns
over two ``spi_sck`` edges, edge 16 loads the shift register from the capture,
and the capture is not loaded again until the next read's request. The SPI
timing table reserves 350 ns after edge 8 for the capture, so the RTL keeps well
inside it.

The mutant loads the capture in every core cycle, so a read returns the register
as it stood just before edge 16. The interface note allowed any core cycle
between edges 8 and 16, and no check could tell the two apart. The note
(Registers) now places the capture cycle within the capture time after edge 8
and holds its value to the end of the read, however slowly ``spi_sck`` runs. A
change after the capture time therefore shows only in the next read. The SPI
timing row names its 350 ns as that capture time.

``bist_spi`` now reads STATUS once with ``spi_sck`` at 5 MHz while the
SPI-started BIST run ends, so that edge 16 comes 1.6 us after edge 8. The read
starts so that done falls near edge 12. ``irq`` from ``bist_done`` must rise
more than 350 ns plus its two core cycles after edge 8 and before edge 16, which
shows at the pads that the bit was set between the capture time and edge 16. It
rose 805.2 ns after edge 8 in every core phase and random start tried. The slow
read must return 0x0000 and the next read 0x1000. The unmutated RTL passes, and
with the mutant the slow read returns 0x1000. The run now sees done 51.8 us
after the start instead of 46.7 us and ends at 862 us of simulated time instead
of 857 us. The bench keeps eleven runs.

Bench time, on the shared machine with a load of 9 to 11 on 15 cores:

=====================================  ===============  ===============
measure                                before           after
=====================================  ===============  ===============
`bash tb/run.sh`, the eleven runs      22.9 s           24.0 s
``bist_spi`` alone                     1.3 s            1.3 s
`signoff run --only bench`             29 s and 33 s    30 s
bench check beside the mutant jobs     68 s             67 s
=====================================  ===============  ===============

The build in `tb/run.sh` took another 73 to 84 s on its three jobs. The new
check was not run on the synthesised or final netlists, and `make ci` was not
run.

Survivors
~~~~~~~~~

====  ==============================================  =================================================
no.   mutant                                          why no check from the interface note catches it
====  ==============================================  =================================================
11    bit 21 of the overflow test in the rounding of  each diagonal of R^-1 is a sum of squared
      the inverse's diagonal stuck at 0               magnitudes and never above the trace. The lanes
                                                      conjugate through the sign of a partial product,
                                                      so a square is never negative. No bit above the
                                                      trace's leading one changes, and coverage lists
                                                      the overflow arm as never reached
12    branch 1's PRS flag stuck at 0 in the estimate  on a PRS the residual feeds nothing, because the
      that the residual subtracts                     covariance skips PRS carriers and tracking writes
                                                      x conj(p)
19    ``u_est0``'s capture register not reset         every carrier reads its own estimate before it is
                                                      used, and the write-back runs only for valid
                                                      carriers
24    ``u_cov``'s clock gate test enable stuck at 0   the gate clocks only the COV macro, which ignores
                                                      edges while its enable is low. With ``test_mode``
                                                      high a scratch workload gave the same 3,072
                                                      carriers with and without the mutant
101   ``u_rxb1``'s read pending stuck at 1            the macro output changes only on a read, so the
                                                      captured word differs only between a reset and
                                                      the first read. The sequencer uses the word only
                                                      after a read
113   the covariance loader's target valid stuck at   it matters only if a subband is set valid four
      0 in its busy flag                              cycles after the loader was asked for it as
                                                      invalid. Requests and the engine's exponent write
                                                      both fall on phase 4 of the slot, and no valid
                                                      load can stall the engine in between
====  ==============================================  =================================================

For mutant 113 the scratch bench cut the first data symbol after a reset behind
carrier 31 on every tuner, so that the next PRS asked for subband 1 close to the
engine's first average of it. That PRS started 0 to 70 I/O cycles after the cut,
in steps of 2. The load request fell between 176 cycles before and 144 cycles
after the exponent write, always a whole number of 16-cycle slots away and never
the 4 cycles before it that the mutant needs. The decoder output was the same
with and without the mutant.

The table of the 7dbfc9c draw below numbers the mutants of the RTL before
a33e484. Its 102, 110 and 114 are 101, 109 and 113 here, and its 19 and 24 are
the same mutants. Apart from 109, the tests it names do not reach them now:

* A BIST run with a failing two-port macro cannot be set up from the pads, and
  BIST addresses above 255 do not read the two-port macros.
* The scan flush runs on netlists, outside the mutant check, and no chain passes
  through the COV macro.
* The model comparison over more than one symbol with a valid covariance is in
  place (``interferer``, ``silent_tuner``, ``skew`` and ``tail_loss`` cases) and
  passes with mutant 113.
* An SPI read of a core register while it changes is now the slow STATUS read in
  ``bist_spi``, which catches mutant 109 since the interface note fixed the
  capture time.

Signoff's proof settled none of the six survivors in its time. The reasons above
come from the design and the interface note, and the scratch runs cover 24 and
113 only. The scratch bench is not in the repository.

=================  ===================================  ===================================
item               run C sign-off and the a886694 draw  this draw
=================  ===================================  ===================================
all modules        26 of 30, 2 proved equivalent        26 of 30, 2 proved equivalent
control logic      17 of 20, 3 proved, 1 set aside      18 of 20, 3 proved, 1 set aside
survivors          11, 12, 19, 24, 101, 109, 113        11, 12, 19, 24, 101, 113
bench              11 runs, 29 to 33 s alone            11 runs, 30 s alone
=================  ===================================  ===================================


Draw on commit 7dbfc9c
^^^^^^^^^^^^^^^^^^^^^^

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
13    one microcode select decode of the inverse      an inverse that uses that step, compared with the
      program                                         model (the unit vectors never reach it)
17    a carrier-copy read select not reset            a random start with traffic in the first interval
                                                      after reset
19    estimate macro capture register not reset       none that the ports can see: the register is
                                                      written before it is read
24    a clock gate's test enable stuck at 0           shows only with ``test_mode`` high; the scan shift
                                                      simulation will cover it
30    the combiner's saturation of ``u`` ignored      a case that drives ``u`` out of range
31    one carry-propagate term of a lane adder        random operands through the lanes beyond the cases
102   two-port buffer ``read_pending`` stuck at 1     a BIST run with a failing two-port macro at an
                                                      address above 255
110   a register-read capture request always on       an SPI read of a core register while it changes
114   covariance loader ``target_valid`` stuck at 0   a subband whose covariance is valid when loaded,
                                                      checked against the model over more than one symbol
====  ==============================================  =================================================

An earlier draw on commit 1c5c77b, before the datapath was restructured,
caught 25 of 30. On the restructured datapath the reference run (no mutant)
first failed, because the netlist that Yosys writes back read a variable
part-select on the left of an assignment in ``covariance_unit`` as zero beyond
slot 0. The RTL now writes those slots through constant part-selects, and the
run above is after that change.

Draw on the restructured RTL
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

`signoff run --only mutants` on commit 3c26174 (RTL of a33e484, three cores,
1,581 s). The RTL changes moved the draw.

.. code-block:: none

   all:      25 of 30 caught, 83.3% (26 needed), 2 proved equivalent
   control:  17 of 20 caught (14 needed), 1 set aside and redrawn

Mutants 31 (an extract that does not fit its field is not saturated) and 100
(a stale PRS flag in the covariance average) were caught by a new model case
with three identical tuners and no diagonal loading, replayed after the chip
reset. The survivors, with what the ports can show of each:

====  ==============================================  =================================================
no.   mutant                                          reason it survives
====  ==============================================  =================================================
9     ``rx_port`` 2 writes words it should skip       reachable: only when buffer room returns on a
                                                      carrier's last beat, about one overflow in four;
                                                      a test needs a structured case and more time than
                                                      the bench budget has
11    one bit of the inverse's rounding overflow      each diagonal of R^-1 is a sum of squared
                                                      magnitudes, never above the trace, so the masked
                                                      overflow never occurs
12    branch 1's PRS flag stuck at 0 in the residual  on a PRS the residual is not read (tracking writes
                                                      x conj(p), the covariance skips the PRS)
19    an estimate capture register not reset          always reloaded by the carrier's own read first
24    a clock gate's test enable stuck at 0           matters only with ``test_mode`` high, and the macro
                                                      ignores edges while its enable is low
101   a receive buffer's read pending stuck at 1      the captured word differs only before the first
                                                      read after reset, when nothing uses it
109   a register capture request stuck at 1           the capture moves within the window of SPI edges 8
                                                      to 16 that the interface note allows
113   the covariance loader's target valid stuck 0    the loader's words arrive in consecutive cycles, so
                                                      the busy flag clears at the same time either way
====  ==============================================  =================================================

Mutants 11, 12, 19, 24, 101 and 113 look equivalent at the pads; the proof
that signoff runs did not settle them in its time. Mutant 9 needs a test.

Structured overflow case
^^^^^^^^^^^^^^^^^^^^^^^^

Mutant 9 (``~skip`` stuck at 1 in ``u_rx_port2``'s word write) shows only when
buffer room returns on a carrier's last beat: the word is written, the lost
marker is dropped, and the branch stays in with shifted carriers. The
``skew_overflow`` run now adds four overflows of all branches in a start-up
PRS. ``clk_core`` is held until every buffer is full and a carrier is lost,
then runs only inside the I/O cycles of one chosen beat, so buffer room returns
on each beat of a carrier once. Within one full buffer's drain every branch
must be out (SYMBOL reads 0) with overflow and drop-out in STATUS.

With the mutant in port 2 only, the bench fails that run alone (``SYMBOL read
0x1401, not back in start-up``) for every core phase and random start tried;
the same mutant in all ports or in port 3 also fails it. The clean RTL passes
all eleven runs. The change adds 0.77% to the bench's instruction count.

`signoff run --only bench,mutants` on the RTL of a33e484 with this bench (four
cores, beside the detailed route, 1,205 s):

.. code-block:: none

   all      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control  85 % (at least 70), 17 of 20 caught (3 others proved equivalent, 1 set aside)
   note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow

The survivors are 11, 12, 19 and 24 over all modules and 101, 109 and 113 in
control logic, as in the table above. The bench took 42 s under that load
against its 40 s budget; it was 37.7 s on a quiet machine before this change.
