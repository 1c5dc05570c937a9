Run AD: release 2.3
===================

Release 2.3 corrects one rule of the sequencer (``rtl/carrier_sequencer.sv``).
In release 2.2 a fetched lost marker put a branch out only when the branch was
active or dropped by skew within the symbol in progress. A branch enabled
again behind its lagging tuner is neither, but it is a core branch and the
next symbol start waits for it, so its port's lost marker was discarded. After
a sync loss of that tuner late in its own l = 3, its stray PRS carrier 0 took
part in the carrier 0 decision and its filling buffer met the 224 rule while
the three other branches still lacked carrier 0 of l = 4. They were dropped
and a stray PRS went out in place of l = 4. After a branch loss nothing came
from the branch, and the next start waited about 910 I/O cycles, until the
other buffers reached the 224 level. A lost marker now puts out every core
branch (``cfg_branch_enable & ~absent``), while a carrier 0 of the symbol in
progress from a branch enabled again is still only discarded. REVISION reads
0x0203.

The bench run ``skew_overflow`` ends with a segment of two frames in which
the lagging tuner's branch is enabled again in l = 3 and the tuner is then
lost late in its own l = 3: tuner 2, 150 carriers late, drops ``valid`` from
its carrier 836, and tuner 0, 190 carriers late, sends ``frame`` at its
carrier 1,297. On release 2.2's sequencer it fails 22 checks, among them:

.. code-block:: text

   BENCH FAIL 10582.178 us [skew_overflow]: tuner 2 150 carriers late, valid low from its carrier 836 of l = 3: l = 4 leaves 910 I/O cycles after its carrier 3, expected 0 to 24
   BENCH FAIL 11777.488 us [skew_overflow]: tuner 0 190 carriers late, frame at its carrier 1297 of l = 3: carrier 4608 of the frame has dec_frame, at I/O cycle 286976
   BENCH FAIL 11779.213 us [skew_overflow]: tuner 0 190 carriers late, frame at its carrier 1297 of l = 3: SYMBOL in l = 4: register 0x07 read 0x0000, expected 0x1e04 under mask 0xffff
   BENCH FAIL 12059.160 us [skew_overflow]: tuner 0 190 carriers late, frame at its carrier 1297 of l = 3: STATUS after l = 4: register 0x04 read 0x0f10, expected 0x0010 under mask 0xfeff
   BENCH FAIL 12875.141 us [skew_overflow]: branch lost behind its lagging tuner: 10990 carriers at the decoder, per symbol F1536 1536 1536 1536 F1536 1536 1536 F238, expected F1536 1536 1536 1536 F1536 1536 1536 1536 F1536 1536
   decoder port: 16 errors of kind prs in all

On release 2.3's RTL ``skew_overflow`` passes, with l = 4 leaving 17 and 14
I/O cycles after its carrier 3. The segment makes the run about 10 s longer
(22.4 s to 32.5 s run alone, 13 ms simulated).

The record (``runs/signoff.csv``) holds run AC's 1,700 excepted endpoints,
which release 2.2's four added flops moved from 1,684. Release 2.3's rule adds
no flop.

Run AD is ``make signoff`` on a clean clone of commit ff7e5f8, with ``build/``
a link to an empty folder under ``/var/cache``, on a machine of 15 cores and
47 GiB with no swap, started at 23:24. A rehearsal of ``.ci/run`` on another
clean clone of the same commit, with an empty home, ran beside its first 26
minutes at the lowest priority (7 passed, 0 failed).

Route stage markers
-------------------

Run AD synthesised, placed and routed release 2.3 with no global-route
overflow. Its route stage ended with six Metal4 shorts, all between one net
and VDD. Its three routing runs (the main run and two antenna rounds) left
two, four and six of them, each unchanged through its last passes:

.. code-block:: text

   violation type: Short
   	srcs: net:u_core.u_pipeline/u_estimate_store.macro_data\[5\] net:VDD
   	bbox = (966.1400, 750.3950) - (966.3400, 753.1100) on Layer Metal4

The net runs from an estimate store flop at (486, 791) um to a buffer at
(1,212, 750) um, along the top edge of the receive buffer macro
``u_core.u_rx_buffer1.u_rxb.u_macro`` (outline up to y = 753.11 um). It ran on
Metal5 at y = 750.1 and 750.5 um, over the macro, and came down to Metal4
inside the macro's outline. The markers are at x = 527, 802 and 966 um, on the
macro's VDD pins. The routed ECO of commit ff7e5f8 read setup +0.241 ns, hold
+0.082 ns, no SRAM slew miss and no antenna, and kept the routed database
with its shorts:

.. code-block:: text

   [INFO FLW-0951] No setup, hold, SRAM input slew or antenna miss; the routed database is kept.

The sign-off run, started at 01:16, was left to finish on its own, since
it would fail on these shorts. The
``make signoff`` script was stopped, so the BIST window's run did not follow.
