PRS residual in a standard frame
================================

Since the second review the PRS residual is formed against the PRS's own
least-squares estimate, so it is zero and the PRS leaves the covariance
unchanged (review case R1). In the ``interferer`` case, two frames of three
symbols at ``m = 0``, the combined SINR fell from 12.3 dB to 2.0 dB. We measured
whether the loss holds in a standard mode I frame of 76 symbols.

Method
------

``model/frame_sinr.py`` drives the bit-accurate datapath model with the scene
of the ``interferer`` case (seed 11, interferer -1 dB, noise -22 dB, branch
SINR -0.3 dB, static channels), ``n = 3`` and LOADING 0x0100. The carriers go
in the order the sequencer issues them for four clean tuners. The first frame
is the start-up frame, which is not sent, so frames 2 and 3 are measured. The
combined SINR is the case generator's measure, the power of the sent points
over the error power of the decoder output on the 1,536 carriers of a data
symbol. Three versions of the PRS residual are run:

* zero, the model as it stands, which matches the RTL of commit a33e484,
* stored, the model before the change, made by undoing its three lines in a
  copy of the model's source,
* predicted, a candidate fix described below, made the same way.

The script reproduces the case's figures, 2.0 dB and 12.3 dB. We also
compared once, outside the script, the decoder words of this direct drive with
those of the case generator's path through the receive ports and the
sequencer for the two short frames, and all 4,608 were equal.

.. code-block:: sh

   python3 model/frame_sinr.py --frames 3 3
   python3 model/frame_sinr.py --cov 0
   python3 model/frame_sinr.py --cov 4
   python3 model/frame_sinr.py --cov 0 --turn 3
   python3 model/frame_sinr.py --quarter-turn-check

The short frames take 2 s. Each standard-frame command (three versions, three
frames of 76 symbols) took about 105 s, the three side by side.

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

The loss holds in a standard frame. At ``m = 0`` the first data symbols after
the PRS of frame 3 fall from 10.5 and 10.3 dB to 4.8 and 5.4 dB, and the whole
frame from 9.4 dB to 3.5 dB. With a zero PRS residual the covariance only ever
sees decision-directed residuals. The decisions of the maximum-ratio start are
too poor at this SINR, and 150 data symbols do not lift it. With the stored
residual the PRS gives each frame one clean interference sample, and from
there the decisions hold the SINR near 10 dB.

The stored residual is still no fix. With a quarter turn of every channel
across the null symbol before frame 3 (``--turn 3``), it drops frame 3 to
1.1 dB on symbols 2 and 3 and -0.7 dB over the frame, and the case generator's
quarter-turn check fails on five carriers of the symbol after the PRS (carriers
742, 1180 to 1182 and 1221). That is the failure the second review removed. The
zero residual gives 4.8 and 5.5 dB after the turn, as without it.

At ``m = 4``, the reset value, frame 3 gives 4.1 and 3.5 dB (stored), 3.5 and
2.9 dB (zero) and 5.8 and 5.2 dB (predicted) on symbols 2 and 3, and all three
fall through the frame to 1.5, 1.2 and 2.5 dB over it. That limit of the
decision-directed average at this SINR is separate from the PRS and was not
analysed further.

Candidate fix
-------------

The predicted version forms the PRS residual of carrier k against
``2 L(k-1) - L(k-2)``, where ``L = x conj(p)`` is the least-squares estimate
of the two carriers before it in the same PRS, and lets the PRS add its
``e e^H`` to the covariance and form averages as a data symbol does. A smooth
channel is predicted closely from its neighbours, while the interferer's part
of ``L`` carries the PRS phase of each carrier and is not predicted, so the
residual holds the interference. No stored estimate enters, so a rotation
across the null symbol changes nothing. Carriers 0 and 1 keep a zero residual.

It gives 12.1 dB in the short frames, 12.7 and 12.9 dB over frames 2 and 3 of
the standard frames, 12.6 dB over frame 3 after the quarter turn, and it
passes the quarter-turn check on all 1,536 carriers. Its cost seen here is the
reliability of symbol 2 at ``m = 0``, about 5.0 against 8.0 to 9.0 on the next
symbols at a similar SINR. The prediction error carries about six times the
interference power of one carrier (1 + 4 + 1), so the covariance that symbol 2
is combined with is about six times too large for the reliability scale.

Not run
-------

The candidate exists only in this script, not in ``model/datapath.py``, the
RTL or the benches. The channels are static across the frames, no Doppler or
fading was run, and the prediction's leakage of the wanted signal on channels
with echoes longer than the case's was not measured. The reliability
against the decoder's error rate was not checked for any version.
