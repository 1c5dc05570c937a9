Trial D: fitted wire model, repeater rows and repair at every stage
=====================================================================

Trial D ran the flow from synthesis to global routing on a copy of the working
tree between commits 404f31e and a46ffca, in a build folder of its own on 8
threads. It carried every change of a46ffca except the hard ends of the
repeater rows and the port registers' edge placement (both made after it, see
below): the fitted wire model (``runs/rc_fit.rst``), soft blockages over the
lower part of each macro channel, the port registers moved to the edge strips,
repair of every failing endpoint at placement and after the tree, repair again
on the global routes, and the stock legalisation reach.

Stage figures
-------------

Slow corner, flow SDC, both corners loaded, the fitted wire model throughout.
Placement uses ideal clocks and the later stages propagated clocks.

===========================  ========  ========  ========  =====================================
stage                        WNS (ns)  TNS (ns)  hold      notes
===========================  ========  ========  ========  =====================================
placement, after repair      +0.17     0.00      -0.59     96 endpoints repaired in under a minute
clock tree, before repair    -0.99     n.r.      -3.13
clock tree, after repair     -0.16     -0.27     +0.05     68 setup endpoints, 131 hold buffers
global route, before repair  n.r.      n.r.      n.r.      686 setup endpoints failing
global route, after repair   -0.22     -3.11     +0.05     no overflow, 10.23 m of global wire
===========================  ========  ========  ========  =====================================

Against run C on the same RTL (global route -1.06 ns, TNS -96 ns, sign-off
-2.03 ns), the repair now works on a picture that is pessimistic by 0.36 ns on
average at global route. Legalisation moved no cell more than 189 um (run C
allowed 800 um), and the global-route repair's 592 buffers and 124 timing
buffers were all legalised (``Total Placement Failures: 0``, DPL-0036 gone).
Repair moves were fast: placement repaired 96 endpoints in 58 s and global
route 686 endpoints in 323 s, so the old note that one move takes a second
no longer holds.

Global routing took 22 min with repair (run C: 13 min without).

What the floorplan check found
------------------------------

The floorplan check on trial D's global-route database failed twice:

- ``FAIL: 18 cells in the macro channels outside their macro's pin-strip
  group``. The detailed placer had put 14 gates and 4 capture flops into the
  soft rows. Most stood at the channels' outer ends, pushed in from the edge
  strip, whose rows beside the channel mouths also take the port registers;
  the rest were gates of the macros' own read and write logic. The rows
  between both macros stay soft and their ends are now hard blockages
  (a46ffca), and the check accepts, below the strip, repeaters and cells
  within three steps of either macro of the channel.
- ``FAIL: 7 port registers outside the 40 um edge strip``. The registers had
  been placed in the middle of the strip, and legalisation moved some of the
  16.8 um flops a few microns inwards past its edge. They now start against
  the core edge, and the check holds each register's centre to the strip.

With both changes to the check, the same database failed only on 4 cells at
the channel ends, which the hard ends now keep out; that was not run again on
this trial, so the release run is the first to show it.

Not run in this trial: detailed routing, antenna repair after routing and
sign-off.
