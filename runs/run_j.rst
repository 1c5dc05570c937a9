Run J: where a rebuild of release 1.0 departs from run I
=======================================================

Run J is ``make final`` on a clean clone of commit 4afe82c, whose build files
are release 1.0's, on the machine and thread counts of run I (8 flow threads,
14 for detailed routing), started from an empty ``build/``. We compared each
stage's output with run I's, which is kept on the same machine.

Stage by stage
--------------

- Synthesis: ``1_2_yosys.v`` differs from run I's in 78 lines, yet the two
  files hold the same lines once sorted. Thirteen of the buffers that Yosys
  puts on assignments between nets (``bist_fail[0]`` to ``bist_fail[7]`` and
  five carry nets of the estimator's prediction adder) are numbered in
  another order. The flow removes these buffers (``REMOVE_ABC_BUFFERS``), so
  the difference ends there.
- Floorplan, global placement, detailed placement, clock tree and global
  route: every instance has the same name, master and location as in run I
  (``2_floorplan``, ``3_3_place_gp``, ``3_place``, ``4_cts`` and ``5_1_grt``
  dumped and compared, 84,325 to 113,650 instances, no line differs), and the
  global-route guides are the same file (sha1 80aeaab7...).
- Detailed routing is the first stage whose output differs. From the same
  guides, the router's first pass left 40,277 markers against run I's
  39,937, and the routed database ends with 782,860 vias against 783,112.

.. list-table:: Detailed routing, markers after each pass
   :header-rows: 1

   * - run
     - first round (passes 0 to 7)
     - antenna rounds
     - vias
   * - I
     - 39,937, 16,606, 14,627, 322, 33, 31, 31, 0
     - 1,418, 169, 100, 0 and 67, 6, 5, 0
     - 783,112
   * - J
     - 40,277, 16,599, 14,738, 412, 40, 24, 24, 0
     - 1,910, 160, 102, 5, 0 and 73, 6, 3, 0
     - 782,860

The detailed router's threads therefore make its result vary from run to
run, and not only between machines. Runs G, H and I gave equal figures, but a
rebuild can differ from them in its wiring and in every figure that follows
from it, so a rebuild is held to the committed record (``runs/signoff.csv``)
within sign-off's tolerance, not to equal figures.

Not done
--------

Run J was not signed off. It stopped after ``make final``. Two runs of the
release 1.1 ECO on its database were started and stopped to free the machine
for the trials on run I's database, so the ECO has not been run on a second
release 1.0 layout.
