Runs
====

One row per run that reached a stage. Slack is at the slow corner with the
function mode SDC, 5% OCV and 3% setup uncertainty; hold is the worst hold
slack at that corner before any hold repair. Area is the placed standard-cell
area without macros and pads.

=====================  ==========  ============  ===============  ========  ========  =====  ==============  ==============================
run                    stage       WNS (ns)      TNS (ns)         hold      overflow  DRC    area (um2)      record
=====================  ==========  ============  ===============  ========  ========  =====  ==============  ==============================
first synthesis        floorplan   not timed     not timed        n/a       n/a       n/a    1,207,906       first_synthesis.rst
first placement        placement   -14.13        -20,936.62       -0.61     not run   n/a    1,225,148       first_placement.rst
second placement       placement   -6.75         -10,026.58       -0.61     not run   n/a    1,291,659       second_placement.rst
0.75 ns transition     repair      stopped       stopped          n/a       n/a       n/a    n/a             second_placement.rst
route trial            global rt   -6.97         not recorded     -1.14     stopped   n/a    n/a             route_trial.rst
density 0.45 trial     global rt   -7.55         -12,320.69       n/a       33,609    n/a    n/a             route_trial.rst
third placement        placement   -1.28         -242.35          -0.62     not run   n/a    1,366,804       third_placement.rst
third placement tree   clock tree  -1.26         -195.28          -0.62     not run   n/a    not recorded    third_placement.rst
fourth placement       placement   -0.67         -0.68            -0.58     not run   n/a    1,375,295       fourth_placement.rst
fourth placement tree  clock tree  -0.15         -0.15            +0.01     not run   n/a    not recorded    fourth_placement.rst
fourth placement grt   global rt   not timed     not timed        n/a       0         n/a    not recorded    fourth_placement.rst
fourth placement drt   detail rt   see signoff   see signoff      n/a       0         0      not recorded    fourth_placement.rst
run A (fourth, again)  sign-off    -3.82         -1,119           -2.25     0         0      1,375,295       first_full_pass.rst
run B (release)        clock tree  -0.38         -0.78            +0.05     not run   n/a    not recorded    first_full_pass.rst
run B (release)        detail rt   see signoff   see signoff      n/a       0         0      not recorded    first_full_pass.rst
pin strips trial       placement   -0.08         -0.08            -0.59     not run   n/a    1,383,716       pin_strips.rst
pin strips trial       clock tree  +0.01         0.00             +0.04     not run   n/a    not recorded    pin_strips.rst
run C (release)        placement   -0.08         -0.08            -0.59     not run   n/a    1,383,716       run_c.rst
run C (release)        clock tree  +0.01         0.00             +0.04     not run   n/a    not recorded    run_c.rst
run C (release)        global rt   -1.06         -95.97           -0.67     0         n/a    not recorded    run_c.rst
run C (release)        sign-off    -2.03         -640             -0.35     0         0      1,383,716       run_c.rst
ECO trials on run C    routed ECO  -1.31         -203.8           +0.02     n/a       n/a    not recorded    eco.rst
trial D                placement   +0.17         0.00             -0.59     not run   n/a    not recorded    trial_d.rst
trial D                clock tree  -0.16         -0.27            +0.05     not run   n/a    not recorded    trial_d.rst
trial D                global rt   -0.22         -3.11            +0.05     0         n/a    not recorded    trial_d.rst
run D (release)        placement   +0.19         0.00             -0.59     not run   n/a    not recorded    run_d.rst
run D (release)        clock tree  -0.08         -0.10            +0.05     not run   n/a    not recorded    run_d.rst
run D (release)        global rt   -0.31         -1.38            -0.04     0         n/a    not recorded    run_d.rst
run D (release)        routed ECO  +0.106        0.000            +0.001    0         0      not recorded    run_d.rst
run D (release)        sign-off    +0.106        0.00             +0.001    0         0      not recorded    run_d.rst
run E (release)        placement   +0.15         0.00             -0.60     not run   n/a    not recorded    run_e.rst
run E (release)        clock tree  -0.06         -0.07            +0.09     not run   n/a    not recorded    run_e.rst
run E (release)        global rt   -0.04         -0.05            +0.01     0         n/a    not recorded    run_e.rst
run E (release)        routed ECO  -0.056        -0.056           +0.094    0         0      not recorded    run_e.rst
run F (release)        placement   +0.16         0.00             -0.58     not run   n/a    not recorded    run_f.rst
run F (release)        clock tree  -0.00         -0.00            +0.10     not run   n/a    not recorded    run_f.rst
run F (release)        global rt   +0.08         0.00             -0.13     0         n/a    not recorded    run_f.rst
run F (release)        sign-off    +0.211        0.00             -0.006    0         0      not recorded    run_f.rst
run G (release 1.0)    placement   +0.16         0.00             -0.58     not run   n/a    not recorded    run_g.rst
run G (release 1.0)    clock tree  -0.00         -0.00            +0.10     not run   n/a    not recorded    run_g.rst
run G (release 1.0)    global rt   +0.08         0.00             -0.13     0         n/a    not recorded    run_g.rst
run G (release 1.0)    routed ECO  +0.385        0.000            +0.084    0         0      not recorded    run_g.rst
run G (release 1.0)    sign-off    +0.385        0.00             +0.084    0         0      1,661,297       run_g.rst
run H (repeat)         placement   +0.16         0.00             -0.58     not run   n/a    not recorded    run_h.rst
run H (repeat)         clock tree  -0.00         -0.00            +0.10     not run   n/a    not recorded    run_h.rst
run H (repeat)         global rt   +0.08         0.00             -0.13     0         n/a    not recorded    run_h.rst
run H (repeat)         routed ECO  +0.385        0.000            +0.084    0         0      not recorded    run_h.rst
run H (repeat)         sign-off    +0.385        0.00             +0.084    0         0      1,661,297       run_h.rst
run J (repeat)         global rt   not timed     not timed        n/a       0         n/a    not recorded    run_j.rst
rev 1.1 trial 1        ECO         +0.055        not timed        +0.084    n/a       0      not recorded    eco_rev1p1.rst
rev 1.1 trial 2        ECO         +0.384        not timed        +0.084    n/a       0      not recorded    eco_rev1p1.rst
run K (release 1.0)    placement   +0.16         0.00             -0.58     not run   n/a    not recorded    run_k.rst
run K (release 1.0)    clock tree  -0.00         -0.00            +0.10     not run   n/a    not recorded    run_k.rst
run K (release 1.0)    global rt   +0.08         0.00             -0.13     0         n/a    not recorded    run_k.rst
run K (release 1.0)    routed ECO  +0.359        0.000            +0.086    0         0      not recorded    run_k.rst
run K (release 1.0)    sign-off    +0.359        0.00             +0.086    0         0      1,661,308       run_k.rst
run K (release 1.1)    ECO         +0.359        not timed        +0.086    n/a       0      not recorded    eco_rev1p1.rst
run K (release 1.1)    sign-off    +0.359        0.00             +0.086    0         0      1,661,931       run_k.rst
run L (release 1.0)    sign-off    +0.441        not recorded     +0.086    0         0      not recorded    run_l.rst
run N (release 1.0)    global rt   +0.08         0.00             -0.13     0         n/a    not recorded    run_n.rst
run N (release 1.0)    routed ECO  +0.343        0.000            +0.084    0         0      not recorded    run_n.rst
run N (release 1.0)    sign-off    +0.343        0.00             +0.084    0         0      1,661,341       run_n.rst
run N (release 1.1)    ECO         +0.342        not timed        +0.082    n/a       0      not recorded    run_n.rst
run N (release 1.1)    sign-off    +0.342        0.00             +0.082    0         0      1,661,974       run_n.rst
run N (release 1.2)    ECO         +0.342        not timed        +0.082    n/a       0      not recorded    eco_rev1p2.rst
run N (release 1.2)    sign-off    +0.342        0.00             +0.082    0         0      1,661,974       run_n.rst
config trial (1.0)     sign-off    +0.353        0.00             +0.091    0         0      not recorded    run_o.rst
run O (release 2.0)    placement   +0.16         0.00             -0.59     not run   n/a    1,486,837       run_o.rst
run O (release 2.0)    clock tree  -0.04         -0.15            +0.09     not run   n/a    not recorded    run_o.rst
run O (release 2.0)    global rt   -0.32         not recorded     +0.10     0         n/a    not recorded    run_o.rst
run O (release 2.0)    routed ECO  +0.074        0.000            -0.018    0         0      not recorded    run_o.rst
run O (release 2.0)    sign-off    +0.074        0.00             -0.018    0         0      1,701,062       run_o.rst
run O (ECO trial 3)    routed ECO  +0.075        0.000            +0.043    0         0      not recorded    run_o.rst
run O (ECO trial 3)    sign-off    +0.075        0.00             +0.043    0         0      1,701,111       run_o.rst
run P (release 2.1)    placement   +0.15         0.00             -0.57     not run   n/a    1,477,125       run_p.rst
run P (release 2.1)    clock tree  -0.10         -0.31            +0.09     not run   n/a    not recorded    run_p.rst
run P (release 2.1)    global rt   -0.09         -0.21            +0.10     0         n/a    not recorded    run_p.rst
run P (release 2.1)    routed ECO  +0.128        0.000            +0.088    0         0      not recorded    run_p.rst
run P (release 2.1)    sign-off    +0.128        0.00             +0.088    0         0      1,691,961       run_p.rst
run Q (release 2.1)    routed ECO  +0.128        0.000            +0.088    0         0      not recorded    run_q.rst
run Q (release 2.1)    sign-off    +0.128        0.00             +0.088    0         0      1,691,975       run_q.rst
run R (release 2.1)    routed ECO  +0.128        0.000            +0.088    0         0      not recorded    run_r.rst
run R (release 2.1)    sign-off    +0.128        0.00             +0.088    0         0      1,691,997       run_r.rst
run S (release 2.1)    placement   +0.18         0.00             -0.61     not run   n/a    1,494,761       run_s.rst
run S (release 2.1)    clock tree  +0.00         0.00             +0.09     not run   n/a    not recorded    run_s.rst
run S (release 2.1)    global rt   +0.09         0.00             +0.10     0         n/a    not recorded    run_s.rst
run S (release 2.1)    routed ECO  -0.098        -0.119           +0.057    0         0      not recorded    run_s.rst
run S (release 2.1)    sign-off    -0.060        -0.06            +0.057    0         n/a    not recorded    run_s.rst
run T (release 2.1)    placement   +0.18         0.00             -0.61     not run   n/a    1,494,761       run_t.rst
run T (release 2.1)    clock tree  +0.00         0.00             +0.09     not run   n/a    not recorded    run_t.rst
run T (release 2.1)    global rt   +0.06         0.00             +0.10     0         n/a    not recorded    run_t.rst
run T (release 2.1)    routed ECO  -0.019        -0.023           +0.041    0         0      not recorded    run_t.rst
run T (release 2.1)    sign-off    -0.019        -0.02            +0.041    0         0      1,710,645       run_t.rst
run W (release 2.1)    routed ECO  -0.019        -0.023           +0.041    0         n/a    not recorded    run_w.rst
run X (release 2.1)    routed ECO  -0.019        -0.023           +0.041    0         n/a    not recorded    run_z.rst
run Y (release 2.1)    routed ECO  -0.233        -1.746           +0.064    0         n/a    not recorded    run_z.rst
run Z (release 2.1)    routed ECO  -0.019        -0.023           +0.041    0         n/a    not recorded    run_z.rst
run Z (release 2.1)    sign-off    -0.019        -0.02            +0.041    0         0      1,710,645       run_z.rst
run AA (release 2.2)   placement   +0.13         0.00             -0.61     not run   n/a    1,476,105       run_aa.rst
run AA (release 2.2)   clock tree  -0.10         -0.10            +0.08     not run   n/a    not recorded    run_aa.rst
run AA (release 2.2)   global rt   -0.21         -0.42            +0.10     0         n/a    not recorded    run_aa.rst
run AA (release 2.2)   routed ECO  +0.178        0.000            +0.054    0         0      not recorded    run_aa.rst
run AC (release 2.2)   routed ECO  +0.178        0.000            +0.054    0         0      not recorded    run_aa.rst
run AC (release 2.2)   sign-off    +0.178        0.00             +0.054    0         0      1,686,773       run_aa.rst
run AD (release 2.3)   placement   +0.12         0.00             -0.58     not run   n/a    1,499,618       run_ad.rst
run AD (release 2.3)   clock tree  -0.03         -0.05            +0.09     not run   n/a    not recorded    run_ad.rst
run AD (release 2.3)   global rt   +0.08         0.00             +0.06     0         n/a    not recorded    run_ad.rst
run AD (release 2.3)   routed ECO  +0.241        0.000            +0.082    0         6      not recorded    run_ad.rst
run AD (release 2.3)   sign-off    +0.241        0.00             +0.082    0         2      1,717,348       run_ad.rst
run AE (release 2.3)   routed ECO  +0.241        0.000            +0.084    0         0      not recorded    run_ad.rst
run AE (release 2.3)   sign-off    +0.241        0.00             +0.084    0         0      1,717,348       run_ad.rst
=====================  ==========  ============  ===============  ========  ========  =====  ==============  ==============================

The fourth placement's clock tree row gives hold after the stage's hold
repair. Run A's sign-off row gives sign-off's own figures: worst setup and its
total over the endpoints in ``func`` at the slow corner, worst hold at the slow
corner, and the router's violations; its area is the placed area of its first
build. Run B's placement figures are in ``first_full_pass.rst``. The two trials' slack is after the clock tree (propagated clocks, no setup
repair), on the RTL of commit 7dbfc9c and of the session's start; their
overflow is that of global routing after one congestion iteration, or stopped.

Run C's global route row gives slack with global-route parasitics and hold
before any repair there; its sign-off row gives sign-off's setup and TNS in
``func`` at the slow corner and its worst hold (fast corner), and the router's
violations. The ECO trials' row is the setup repair's last pass before it
stopped (``runs/eco.rst``) and the hold repair's result; that repair was never
routed.

The first synthesis stopped at the floorplan's spine check at the plan's 60%
limit (its area is the synthesised cell area that the floorplan counted).

From trial D on, every stage times with the fitted wire model
(``runs/rc_fit.rst``), and the placement, tree and global-route rows give the
slack after that stage's repair. Run D's sign-off row gives func and bist at
the slow corner for setup and the fast corner for hold; shift hold there was
-1.59 ns on clock domain crossings (``runs/run_d.rst``).

Run F's and run G's sign-off rows give func and bist setup at the slow corner
and the worst hold at any corner and mode (fast corner); run G's area is
sign-off's cell area with the macros left out. Run G's routed ECO row is after
its repair. Run H repeated run G from a clean clone; every figure of its rows
is equal to run G's.

Run J's row is its global route, whose cells, places and guides equal run I's;
its detailed routing differs from run I's. The release 1.1 rows are the ECO's
timing check on run I's database (flow extraction, worst over the slow and
fast corners), with DRC as the router's markers after the ECO's routing.

Run K's rows follow run G's conventions. Its release 1.1 ECO row is the ECO's
timing check on run K's release 1.0 database, and its sign-off rows are the
two sign-off runs of one ``make signoff``.

Run L's row is its release 1.0 sign-off (which failed ``electrical``); its
logs were lost with its machine, and the figures are those read while it
ran. Run N's rows follow run K's; its release 1.0 sign-off failed
``antenna``, and its release 1.1 and 1.2 rows are the ECOs on its own
release 1.0 and 1.1 databases.

The configuration trial is release 1.0's flow on release 1.0's RTL, run to
try the sign-off settings of release 2.0 (power over the virus window, the
crossings of ``bist_mode``); its row is its timing check, and it failed
``electrical`` on one SRAM input slew. Run O's rows follow run K's. Its
routed ECO row is the stage's own figure before its repair, since the stage
kept the routed database, and its sign-off failed ``slack`` on three hold
endpoints. The ECO trial 3 row is the stage again on a copy of run O's routed
database with the neighbour nets rerouted, whose database was signed off.
Run P's rows are release 2.1's one ``make signoff`` from a clean checkout. Its
placement row is after the channel step, its routed ECO found no miss and kept
the routed database, and its sign-off failed ``electrical`` on two macro slew
pins and ``record`` on one count (``run_p.rst``). Run Q repeated run P up to
the routed database (its placement, clock tree and global route rows are run
P's); its routed ECO put one buffer on the BIST enable net with the slack
unchanged, and its sign-off failed ``antenna`` on one net that the ECO routed
and ``electrical`` on its stale pending row (``run_q.rst``). Run R repeated run Q
and added two antenna rounds to the routed ECO; its sign-off failed
``routing``, ``lvs`` and ``parasitics`` on 22 open nets (``run_r.rst``).
Run S is the first layout of the corrected sequencer. Its routed ECO row is
the stage's figure before its repair; its sign-off row is the ECO's figure
after it, which sign-off's ``slack`` check read too (-0.0599 ns). Its sign-off
was stopped after ``antenna``, ``slack`` and ``clocks`` had failed, before
the DRC decks ran (``run_s.rst``).
Run T's routed ECO row is the routed database, which the stage kept; its
sign-off failed ``slack`` and ``record`` (``run_t.rst``).
Run W made run T's placed and routed databases again byte for byte; its row
is the routed database before the ECO's repair, and the run was stopped in the
ECO's clean-up rounds with no sign-off (``run_w.rst``). Runs U and V were
stopped during routing and have no row.
Runs X, Y and Z (``run_z.rst``) ran with the routed ECO reporting only (X
and Z) or were stopped in it (Y), so their routed ECO rows are the routed
databases. Run X is commit 67eda9e made again to read its GDS; run Y moved the
core ring's inner line on all four sides, which changed global routing; run Z
moved only its TopMetal2 lines and filled every site outside the monitor's
keep-out.
Run AA's routed ECO row is the routed database, which the stage kept with one
net over the antenna ratio; its sign-off failed ``antenna`` and the stale
pending row under ``slack``, and was stopped by the kernel for want of memory
before its DRC and LVS (``run_aa.rst``). Run AB was stopped in placement and
has no row. Run AC repeated run AA up to the routed database (its placement,
clock tree and global route rows are run AA's). Its routed ECO row is the database after the
ECO's antenna buffer and diodes; its sign-off failed ``record`` alone.
Run AD's routed ECO row is the routed database, which the stage kept with the
route stage's six Metal4 shorts between one net and VDD; the sign-off row's
DRC column gives sign-off's routing check (two shorts at one via), and its
sign-off failed ``routing``, ``lvs`` and ``record``. Run AE repeated run AD up to the
routed database (its placement, clock tree and global route rows are run
AD's). Its routed ECO row is the database after the ECO routed the shorted net
and its neighbours again; its sign-off passed.
