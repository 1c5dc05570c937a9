PRS residual in a standard frame
================================

After the second review the PRS residual was formed against the PRS's own
least-squares estimate, so it was zero and the PRS left the covariance
unchanged (review case R1). In the ``interferer`` case, two frames of three
symbols at ``m = 0``, the combined SINR fell from 12.3 dB to 2.0 dB. We
measured whether the loss holds in a standard mode I frame of 76 symbols. It
does, so the residual is now formed against a prediction from the two
carriers before it, in the model and in the RTL.

Method
------

``model/frame_sinr.py`` drives the bit-accurate datapath model with the scene
of the ``interferer`` case (seed 11, interferer -1 dB, noise -22 dB, branch
SINR -0.3 dB, static channels), ``n = 3`` and LOADING 0x0100. The carriers go
in the order the sequencer issues them for four clean tuners. The first frame
is the start-up frame, which is not sent, so frames 2 and 3 are measured. The
combined SINR is the case generator's measure, the power of the sent points
over the error power of the decoder output on the 1,536 carriers of a data
symbol. Four versions of the PRS residual are run:

* predicted, the model as it stands, which matches the RTL,
* zero, the residual of commit a33e484, made by editing three lines of the
  model's source in memory,
* stored, the residual against the stored estimate, made the same way,
* scaled, the predicted residual with the PRS products shifted right by 2
  before they enter the sums.

The script reproduces the case's figures. Before the change, the decoder words of this
direct drive were also compared once, outside the script, with those of the
case generator's path through the receive ports and the sequencer for
the two short frames, and all 4,608 were equal.

.. code-block:: sh

   python3 model/frame_sinr.py --frames 3 3 --cov 0 4
   python3 model/frame_sinr.py --cov 0
   python3 model/frame_sinr.py --cov 4
   python3 model/frame_sinr.py --cov 0 --turn 3
   python3 model/frame_sinr.py --checks

The short frames take 2 s. Each standard-frame command (four versions, three
frames of 76 symbols) took about 130 s with the four side by side.

Results
-------

Combined SINR in dB at ``m = 0``, for the first two data symbols after the PRS
and over all data symbols of the frame:

==========================  ==============  ===============  ============  ===========
frames                      frame measured  PRS residual     symbols 2, 3  whole frame
==========================  ==============  ===============  ============  ===========
two of 3 symbols            2               stored           11.9, 12.7    12.3
\                                           zero             1.5, 2.6      2.0
\                                           predicted        11.8, 12.4    12.1
three of 76 symbols         2               stored           6.5, 7.0      6.5
\                                           zero             3.7, 4.6      2.5
\                                           predicted        11.9, 12.4    12.7
three of 76 symbols         3               stored           10.5, 10.3    9.4
\                                           zero             4.8, 5.4      3.5
\                                           predicted        12.8, 12.2    12.9
==========================  ==============  ===============  ============  ===========

.. code-block:: none

   m = 0, PRS residual zero, frames [76, 76, 76], branch SINR -0.3 dB
     frame 2, symbols 2 to 6: SINR   3.7   4.6   3.5   4.0   3.2 dB, reliability   9.0   7.0   8.0   7.5   8.4; 75 data symbols 2.5 dB
     frame 3, symbols 2 to 6: SINR   4.8   5.4   3.9   4.4   3.9 dB, reliability   9.1   7.4   7.8   7.7   8.5; 75 data symbols 3.5 dB
   m = 0, PRS residual predicted, frames [76, 76, 76], branch SINR -0.3 dB
     frame 2, symbols 2 to 6: SINR  11.9  12.4  13.0  12.8  13.3 dB, reliability   5.0   8.0   8.6   8.7   8.9; 75 data symbols 12.7 dB
     frame 3, symbols 2 to 6: SINR  12.8  12.2  13.0  12.7  12.8 dB, reliability   4.9   8.3   8.4   8.7   9.0; 75 data symbols 12.9 dB

The loss of the zero residual holds in a standard frame. At ``m = 0`` the
first data symbols after the PRS of frame 3 gave 4.8 and 5.4 dB against 10.5
and 10.3 dB with the stored residual. With a zero PRS residual the covariance
only ever sees decision-directed residuals. The decisions of the
maximum-ratio start are too poor at this SINR, and 150 data symbols do not
lift it. With the stored residual the PRS gives each frame one clean
interference sample, and from there the decisions hold the SINR near 10 dB.

The stored residual is no fix either. With a quarter turn of every channel
across the null symbol before frame 3 (``--turn 3``), it drops frame 3 to
1.1 dB on symbols 2 and 3 and -0.7 dB over the frame, and the case generator's
quarter-turn check fails on five carriers of the symbol after the PRS (carriers
742, 1180 to 1182 and 1221). That is the failure the second review removed.
After the same turn the zero residual gives 4.8 and 5.5 dB and the predicted
residual 12.6 and 12.4 dB, 12.6 dB over the frame.

At ``m = 4``, the reset value, the gain is smaller, because the
decision-directed average limits every version at this SINR:

==========================  =================  =================  ===============
PRS residual                short frames,      frame 3, symbols   frame 3, whole
                            whole frame        2, 3
==========================  =================  =================  ===============
zero                        2.2                3.5, 2.9           1.2
stored                      2.7                4.1, 3.5           1.5
predicted                   3.4                5.8, 5.2           2.5
==========================  =================  =================  ===============

Fix
---

The predicted residual of carrier k is formed against ``2 L(k-1) - L(k-2)``,
where ``L = x conj(p)`` is the least-squares estimate of the two carriers
before it in the same PRS, saturated to 16 bits. Carriers 0 and 1 keep a zero
residual. The PRS adds its ``e e^H`` to the covariance and forms averages as a
data symbol does, and only the start-up PRS stays out. A smooth channel is
predicted closely from its neighbours, while the interferer's part of ``L``
carries the PRS phase of each carrier and is not predicted, so the residual
holds the interference. No stored estimate enters, so a rotation across the
null symbol changes nothing. The combining estimate and the tracking write
are unchanged.

The change in the RTL:

* ``estimator``, each branch: two registers hold ``L(k-1)`` and ``L(k-2)``.
  They are loaded with the LS estimate at the load strobe (phase 4) of every
  valid PRS carrier. Each keeps the upper 13 bits of I and Q (26 flops), since
  the three low bits of ``x conj(p)`` are always zero, so the chip gains 208
  flops. A 14-bit prefix adder per component forms ``2 L(k-1) - L(k-2)``, and
  a saturation follows. The ``h`` register of the residual takes the
  prediction on a PRS from carrier 2 on.
* ``covariance_unit``: the PRS flag no longer blocks the product sums or the
  start of an average, and its port is gone.
* ``carrier_pipeline``: the estimator receives the stage-0 valid flag and
  whether the carrier index is 2 or more.

The prediction starts from registers, so its adder does not sit behind the
rotation of ``x``. ``estimator`` was synthesised alone at three lanes with
Yosys and the flow's ABC area script against the slow corner Liberty, and
timed in OpenSTA with ideal clocks and no wires, before and after:

===========================================  ==========  ==========
item                                         before      after
===========================================  ==========  ==========
cells                                        12,391      14,594
area (um2)                                   149,397     175,797
flops                                        1,120       1,328
worst arrival into the ``h`` registers (ns)  3.35        3.39
from ``read_estimate`` to ``h`` (ns)         0.33        0.46
from the new registers to ``h`` (ns)                     2.79
===========================================  ==========  ==========

The stage keeps more than 4.9 ns of slack at the slow corner, so the
prediction is not registered. The area is 26,400 um2 more, of which about
10,200 um2 are the flops and most of the rest the four pairs of prefix adders.
A plain subtraction in their place saved 3,200 um2 and added 0.34 ns to the
worst path into ``h``, so the prefix adders stay as in the rest of the
datapath. This is about two thirds of the 40,000 um2 that the 75% spine limit
leaves for the datapath to grow, and the scan replacement of the new flops
adds to it.

The latency is unchanged (29 cycles at three lanes, 28 at four, in the unit
bench).

Reliability after the PRS
-------------------------

The prediction error carries about six times the interference power of one
carrier (1 + 4 + 1), so the covariance that symbol 2 is combined with at
``m = 0`` is about six times too large for the reliability scale. A trial used a
right shift of 2 on the PRS products (version scaled). Mean reliability at
``m = 0`` on symbol 2 and on the next symbols:

==========================  ==============  ==========  ==============
frames                      PRS residual    symbol 2    symbols 3 to 6
==========================  ==============  ==========  ==============
two of 3 symbols            predicted       5.0         8.2 (symbol 3)
\                           scaled          9.0         8.2 (symbol 3)
three of 76, frame 2        predicted       5.0         8.0 to 8.9
\                           scaled          9.0         8.0 to 8.9
three of 76, frame 3        predicted       4.9         8.3 to 9.0
\                           scaled          8.8         8.3 to 9.0
==========================  ==============  ==========  ==============

Without the shift symbol 2 reads 3.2 to 3.4 steps below symbol 3, and with it
0.5 to 1.0 steps above. At ``m = 0`` the shift leaves the SINR of symbols 2
and 3 unchanged (11.9 and 12.4 dB in frame 2, 12.8 and 12.2 dB in frame 3)
and the whole frames within 0.1 dB, and the quarter-turn check passes with
it.

At ``m = 4`` it loses most of the gain. Frame 3 gives 4.2 and 3.6 dB on
symbols 2 and 3 and 1.5 dB over the frame, against 5.8, 5.2 and 2.5 dB without
the shift and 3.5, 2.9 and 1.2 dB with the zero residual. The short frames
give 2.5 dB against 3.4 dB. At ``m = 4`` symbol 2 shows no low reading without
the shift (7.1 against 7.0 on symbol 3 of frame 3). We left the shift out,
because it costs SINR at the reset value of ``m``.

Checks
------

``model/make_cases.py`` keeps the quarter-turn check and gains two, each with
a 10 dB bar: the combined SINR of the ``interferer`` case, and symbols 2 and 3
of frame 3 of the standard frames at ``m = 0``. The standard frames are
checked on the model only, because a bench run of that length would not fit
the bench's 40 s. The generator now takes 42 s. ``--checks`` runs all three
checks with each version, and both new checks fail with the zero residual:

.. code-block:: none

   PRS residual predicted: 0 checks fail
   PRS residual zero: 2 checks fail
     interferer: combined SINR 2.0 dB, under 10 dB
     standard frames: symbols 2 and 3 of frame 3 at 4.8 and 5.4 dB, under 10 dB
   PRS residual stored: 1 checks fail
     unit_pipeline: combined PRS after a quarter turn fails on 5 checks
   PRS residual scaled: 0 checks fail

All cases were regenerated. The expected decoder words of ``interferer``,
``silent_tuner``, ``skew`` and ``tail_loss`` and the unit vectors changed. The
``singular`` case sends only one combined PRS, which its own covariance does
not reach, so its files are unchanged.

Benches and sign-off
--------------------

The core pipeline unit bench passes at three and at four lanes (6,144 words
matched, worst latency 29 and 28 cycles). It takes 18 s with its build. The
RTL of commit a33e484 fails the new unit vectors on 1,535 words of the symbol
after the second PRS.

The top-level bench passes all eleven runs and compares every decoder carrier
with the model. The RTL and the cases before and after the change:

=================  ============  ========  ==========  ==========  =============
run                case          carriers  mismatches  mismatches  combined SINR
                                           before      after       before, after
=================  ============  ========  ==========  ==========  =============
``interferer``     interferer    4,608     0           0           2.0, 12.1 dB
``silent_tuner``   silent_tuner  4,608     0           0
``skew_overflow``  skew          4,608     0           0
``sync_loss``      tail_loss     7,680     0           0
``reset_chip``     singular      1,536     0           0
=================  ============  ========  ==========  ==========  =============

The RTL of commit a33e484 on the new cases gives 2,880, 2,992, 3,068 and
5,744 mismatches in the first four runs, and none in ``reset_chip``. The
eleven runs took 22.8 s together (23.8 s before the change), and the whole
``tb/run.sh`` with its build 105 s (95 s before), on a machine at a load of
about 10 from other jobs, where the build takes most of the time.

Sign-off's function checks on the changed tree, with four cores and its own
output folder, took 12 min 14 s:

.. code-block:: none

   PASS  bench        16 of 16 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 102 s
   PASS  mutants      2 of 2 items passed, 732 s
   SIGNOFF PARTIAL kariba_bf (not signed off): 3 passed; not run: lock, design, gatesim, ...

Coverage is 99.2% of lines and 98.9% of branches. The mutants reach 27 of 30
over all modules (26 needed, 2 others proved equivalent) and 17 of 20 in
control logic (14 needed). The survivors are 11, 19 and 24 over all modules
and 101, 109 and 113 in control logic. Mutant 12, branch 1's PRS flag stuck
at 0 in the residual, survived earlier draws because the PRS residual was not
read. It now changes the covariance and is caught by ``silent_tuner``.

Not run
-------

Neither synthesis of the whole chip nor the flow was run on the changed RTL,
so the cell count, the spine fill, timing, power and IR are those of run C.
The workload's back-to-back PRS bursts now also drive the covariance sums and
the averaging engine, so its power is expected to rise. The scan chains gain
208 flops and were not rebalanced. The channels are static across the frames,
no Doppler or fading was run, and the prediction's leakage of the wanted
signal on channels with echoes longer than the case's was not measured. The
reliability against the decoder's error rate was not checked for any version.
