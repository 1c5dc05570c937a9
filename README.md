# Kariba-BF

Kariba-BF is a four-antenna coherent beamformer for DAB Mode I in IHP SG13G2.
It sits between four tuner front ends and a channel decoder, combines the four
branches carrier by carrier with MMSE weights from a tracked channel estimate
and the inverse of each subband's interference covariance, and sends each
combined carrier with a 4-bit reliability. The chip is one flat level,
`kariba_bf`: an 80-pad ring, twelve SRAM macros and the core logic, with a
117.5 MHz core clock, a 24.576 MHz I/O clock and SPI.

**Release 1.2** is release 1.1 with REVISION (SPI address 0x08) reading
0x0102 in place of 0x0101, changed in metal and vias only. Each REVISION bit
is loaded from a tie-high or a tie-low cell of a pair beside its mux; release
1.2 moves bits 0 and 1 to the other cell of their pair. The RTL and bench
changes are patches in `eco/rev1p2/`, applied on top of release 1.1's in a
copy, and `make rev1p2-eco` rewires the two mux inputs on release 1.1's final
database, routes only those two nets in a scratch session where every other
net is held as fixed wiring, and writes their wiring back. No cell is added,
removed, moved or resized; the masks that change are Metal1, Via1, Metal2,
Via2 and Metal3, and every layer below Metal1 and from Via3 up is the start
database's. Run N built release 1.2 from a clean clone, on its own rebuild of
releases 1.0 and 1.1, with 0 router markers, and its sign-off gave `SIGNOFF
OPEN kariba_bf_rev1p2 (not signed off): 29 passed; open: goals`: the two
goals on cells added and removed stay open in `signoff/pending` as the sign-
off command's own limit (below), while `frozen` passed all 15 items. Release
1.2 is not signed off (see Status).

**Release 1.1** (REVISION 0x0101, the register added as an ECO on release
1.0's final database, `eco/rev1p1/`) was signed off by run K (`make signoff`
on a clean clone of commit 3a8dd52, `runs/run_k.rst`, `runs/eco_rev1p1.rst`).
Its scripts, patches and configurations are released and stay as they are.

**Release 1.0** was signed off by run G (`make signoff` on a clean clone of
commit 36f85e5, `runs/run_g.rst`) and again from `signoff run
signoff/kariba_bf.toml --release` on that run's database. Its RTL, bench,
constraints and flow scripts are frozen, and `make` still builds it. Runs H
and I repeated run G's figures exactly, and runs J and K repeated each other;
runs L and N each gave a routing of their own (`runs/run_n.rst`). On run L's
routing release 1.0's sign-off failed `electrical` (one slew at an SRAM
input, 0.6221 ns against 0.5952 ns) and release 1.1's released ECO found no
free sites for its cells (`runs/run_l.rst`); on run N's it failed `antenna`
(one net at a ratio of 300 against 200, which release 1.0's flow leaves after
its two repair rounds). So a rebuild of the frozen release 1.0 is signed off
only when its routing happens to leave none of these misses, and the signed-
off release 1.0 is run G's database.

![Routed layout of release 1.2, run N](runs/run_n_rev1p2_routed.png)

The change of release 1.2, run N's release 1.1 on the left and its release
1.2 on the right (the two muxes and their four tie cells framed in red;
Metal1 grey, Metal2 blue, Metal3 green; `eco/rev1p2/area_picture.py` on run
N's two GDS files):

<img src="runs/eco_rev1p2_before.png" width="300"> <img src="runs/eco_rev1p2_after.png" width="300">

## Targets and results

Run K: release 1.0 from synthesis to GDS in 113 minutes (8 flow threads, 14
for detailed routing), the release 1.1 ECO in 26 minutes, then `signoff run`
of each release in the `func`, `bist` and `shift` modes at three corners
(3,683 s and 3,727 s, overlapping), and the project's checks. Figures are
release 1.1's; where release 1.0's differ, they follow in brackets. Slow
corner is 1.08 V, 125 C with 5% OCV.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns) at the slow corner, every mode | func and bist setup +0.359 ns (slow), hold +0.086 ns (fast); shift setup +13.48 ns, hold +0.086 ns; 79,631 endpoints timed; the same in release 1.0 to 1 ps | run K sign-off | met |
| placed slack | within about 5% of the period (-0.43 ns), with the fitted wire estimate | +0.16 ns after placement repair | run K | met |
| setup and hold uncertainty | 3% of each period, 50 ps | in the SDC of every mode; `sdc` check passes | run K sign-off | met |
| outline | die at most 9,272,025 um2 (3,045 um square) | 3,045 um square die; utilisation 59.43% of the core with macros, without filler (59.42%) | run K sign-off | met |
| global route | no overflow | 0, 24 min with repair | run K | met |
| detailed route | no router violation | 0 in 43 min 38 s with antenna repair; the ECO routes 71 nets with no marker; 8.16 m of wire, 783,213 vias (782,873) | run K | met |
| sign-off routing check | rules, opens, shorts, top layer | passes | run K sign-off | met |
| antennas | none | none; `antenna` passes; the strict deck (diodes counted only where they protect) on release 1.1: see Status | run K sign-off | met |
| slew, capacitance | Liberty's and the SDC's limits | 0 pins over at every corner | run K sign-off | met |
| clock slew | 150 ps at the typical corner | worst 97.0 ps, 0 of 9,328 clock pins over | run K sign-off | met |
| macro clock balance | macro at most 1.5 ns before its capture registers (slow), never after | 0.81 to 1.44 ns before (slow), 0.27 to 0.69 ns (fast) on run I; not measured on runs G and H | run I, `runs/macro_clock.rst` | met |
| static IR drop | 19.2 mV (1.6%) at the workload's power; 24 mV at 1.25 times | workload 8.19 mV on VDD, 6.82 mV on VSS at 148.3 mW (10.24 mV at 1.25 times, scaled); BIST window 144.7 mW (`runs/power_grid.rst` for the BIST-window drop of run G, 8.00 and 6.65 mV) | run K sign-off | met |
| carrier latency | at most 32 core cycles | 29 cycles | `tests/unit` | met |
| throughput | 6,144 I/O cycles per symbol | 6,144 | run K sign-off | met |
| instance count | about 31,000 (estimate); signoff's size bar 93,000 | 84,873 logic cells (sign-off; 84,729), 113,351 placed instances (113,293); 83,264 after synthesis, buffers and ties aside, release 1.0 (`runs/unit_sizes.rst`) | run K sign-off | estimate missed; size check met |
| spine cells | at most 75% of the spine (plan 60%, corrected in the specification) | 73.7% at the floorplan | run E | met |
| lanes | 3 or 4 from the first synthesis | 3 | first synthesis | set |
| bench | at most 12 runs, under 40 s | 11 runs; their simulation 19.0 s (29.9 s) in run K's sign-off beside other jobs, the check with its Verilator build 57 s (49 s) | run K sign-off | met |
| coverage | 90% of lines and branches | 99.2% of lines, 98.9% of branches in both releases | run K sign-off | met |
| mutants | 85% over all modules, 70% in control | 27 of 30 (90%), control 90%, in both releases, with the same five survivors (`runs/mutants.rst`) | run K sign-off | met |
| gate-level bench, BIST on the final netlist | bench on the synthesised and final netlists; BIST on all twelve macros | gatesim passes; `bist_final` passes in 370 s (441 s); BIST by pad and by SPI in `make views` (`runs/views.rst`) | run K | met |
| equivalence, structure, crossings | | pass on the final netlist; release 1.1 against the resynthesised patched RTL | run K sign-off | met |
| LVS | layout against the final netlist | passes (3,693 s) | run K sign-off | met |
| scan | four chains within 5%, flushed at 25 MHz | 2,332, 2,332, 2,331, 2,331 flops; flush passes on both final netlists | run K | met |
| GDS with seal ring and fill | kit's DRC deck clean | main, density, front, back and wells decks pass (2,966 s); extra rules: see Status | run K sign-off | met, extra rules open |

## Status

Release 1.1 (run K) and release 1.0 (run G) are signed off, and their
databases are the releases. Release 1.2 is not signed off as a change of the
released release 1.1: its scripts work, and run N built and judged it, but on
run N's own rebuild of releases 1.0 and 1.1, not on run K's database.

Run N (`make signoff` on a clean clone of commit 90485cc, `build/` empty, no
swap, on a machine of 15 cores and 47 GiB, in a folder beside the lock;
`runs/run_n.rst`) gave:
- `SIGNOFF FAIL kariba_bf (not signed off): 29 passed; failed: antenna` for
  its rebuild of release 1.0: one net, `u_core.u_pipeline/net47785`, at an
  antenna ratio of 300.18 on Metal3 against 200, which the frozen flow's two
  repair rounds left; `record` passed (18 figures within 2% of the committed
  rows)
- `SIGNOFF PASS kariba_bf_rev1p1: 31 passed; not applicable: rebuilt,
  levels, faults` for release 1.1's released ECO on that rebuild, with
  `frozen`, `goals` (38 cells added, 134 nets routed again) and `record`
  (18 figures within 2% of run K's rows) passing; the ECO's diode and
  rerouting of the nets nearest the antenna limit cleared `net47785`
- `SIGNOFF OPEN kariba_bf_rev1p2 (not signed off): 29 passed; open: goals;
  not applicable: rebuilt, levels, faults, record` for release 1.2 on run N's
  release 1.1: `frozen` passed all 15 items (ports, pins, pin order, outline,
  placement, clock tree and base layers unchanged; every layer but Metal1,
  Via1, Metal2, Via2 and Metal3 unchanged), goals gave 0 cells moved or
  resized and 2 nets routed again, and `cells_added` and `cells_removed` read
  2 against 0, which stay open as `tool:` rows (the check counts a tie cell
  only while one of its pins is connected, so the two spares that the change
  connects count as added and the two it frees as removed). Sign-off 1.6d
  still counts them so. Its first rows of `runs/signoff.csv` were recorded by
  this run.
- the project's checks on the three final netlists and the three BIST-window
  power runs: all passed (22 steps passed; the one failed step was release
  1.0's sign-off)
- peak memory 35.43 GiB (at 182 min, during release 1.1's sign-off), no
  swap used, and 277 min from start to end

The last line of run N was `22 passed, 1 failed`. It is not the three passes that
`make signoff` is meant to give, for the reason below.

Rebuilds differ. A rebuild of the frozen release 1.0 repeats the committed
files, the tools and the thread counts, and its cells and places up to global
routing, but its wiring has differed from rebuild to rebuild: runs G, H and
I gave one routing, J and K a second, L a third and N a fourth. Two starts of
the detailed router on run N's global-routed database, at the flow's 14
threads, repeated its pin access and track assignment counts exactly
(`scripts/route_repeat.sh`, `runs/run_n.rst`), so the router repeats itself
on one database, and what differs between rebuilds lies in the database that
it is given, in something that run J's comparison of instance names, masters,
places and guides did not see. The global-routing stage, run again from run N's clock-tree
database on the same machine, printed every line of run N's log again and
gave a database that the router read to the same counts, though its bytes
differ; so on one machine run N repeats from the clock tree on, and what
made runs K, L and N differ (before the clock tree, or between machines) is
not found. Two of the last two rebuilds then
missed a sign-off item that runs G to K met: run L a slew at an SRAM input,
run N an antenna net. Because releases 1.1 and 1.2 are ECOs on the database
they start from, a rebuild also gives them other base layers: run N's release
1.1 placed its 60 cells where run N's routing left room, not where run K's
did, and run N's release 1.2 keeps run N's release 1.1 masks below Metal1
and from Via3 up, not run K's. A metal-only release needs the released
database itself as its start.

Changed since release 1.1, and why:
- release 1.2 (REVISION 0x0102) as a metal-only ECO: the two mux inputs move
  to the other tie cell of their pair and only those two nets are routed, on
  Metal1 to Metal3, in a scratch session where every other net is held as
  fixed wiring (`runs/eco_rev1p2.rst`); on run K's release 1.1 and on run
  N's it routed with 0 markers, no cell added, removed, moved or resized
- `make signoff` runs one sign-off at a time with only the ECOs and the
  project's netlist checks beside it, samples the machine's memory, and ends
  on a 47 GiB machine with no swap (run N); release 1.1's sign-off needed swap
  files beside run K's overlapping runs
- `make signoff-rev1p2` builds and signs off release 1.2 alone on the
  release 1.1 database in `build/`

Open:
- `make signoff` on a clean clone does not give three passes: release 1.0's
  rebuild failed sign-off in runs L (`electrical`) and N (`antenna`), and in
  run L release 1.1's released ECO stopped (FLW-0968, no free span for a
  mux), so release 1.2 was not built there. The frozen flow and the released
  ECO stay as they are; what makes a rebuild's global-routed database differ
  is not found.
- release 1.2 has not been built or signed off on run K's release 1.1
  database, the released one, since that database did not outlive its
  machine; run N's release 1.2 is on run N's own rebuild
- release 1.2's goals `cells_added` and `cells_removed` (2 against 0) stay
  open in `signoff/pending` with reasons that start with `tool:`; the smallest
  own evidence is `frozen`'s placement and base_layers items, which pass, and
  the ECO's cell list (`6_eco_cells.txt`: the six cells it reconnects, all
  in release 1.1's layout)
- the kit's extra DRC rules were not run on release 1.2's GDS: the sign-off
  runs of run N left no memory to spare for them, and the session ended its
  runs first
- `make views-rev1p2` was not run
- if release 1.2's ECO fails, `scripts/signoff_steps.sh` skips release 1.1's
  sign-off as well, although release 1.1 was built
- the kit's extra DRC rules on release 1.1's GDS: decks extra1, extra2,
  extra3, extra5 ended with 0 errors; extra0, extra4 had not ended after 1 h
  16 min (`runs/eco_rev1p1.rst`)
- release 1.1's ECO lifts the clock rules while it routes, so that the router
  writes the 61 lifted nets back with the same shapes but without the rule on
  their paths, which sign-off counts as rerouted nets (134 in run N: 73 of the
  change and 61 lifted)
- the instance count is 2.7 times the requirement's estimate
- mutants 11, 19 and 24 survive the draw over all modules and 101 and 113
  the control draw, in all three releases (`runs/mutants.rst`); none has a
  better test, and the record gives each one's reason
- the bench's 76-symbol frame runs its idle stretch on a slow core clock
- the repository keeps no tags, so the releases are named by commit: release
  1.0 by 36f85e5, release 1.1 by 3a8dd52, and release 1.2's scripts by
  90485cc, whose build files this and later commits keep

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/kariba_bf.toml --only lock,design,bench,mutants,coverage`,
the core pipeline unit bench (`sh tests/unit/run_unit.sh`), the reset
synchroniser proof (`make formal`), the flow through
global placement with its own checks (`make ci-flow`), and `signoff run
--early` on the placed database (`make early`). It ends with a line `N
passed, N failed`.
No rehearsal of `.ci/run` has been run on a clean clone of this commit yet.

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis and scan replacement |
| `make floorplan` | pad ring, macro placement, keep-out, first power grid |
| `make place` | placement, scan stitching, setup repair and the placed timing report |
| `make cts`, `make route` | clock trees with the SDC read again, then global and detailed routing with up to three rounds of antenna repair |
| `make eco` | routed slack with extracted parasitics read per corner as sign-off scales them; with `ECO_REPAIR=1` (the default), setup and hold repair and an incremental routing pass over the nets it changed, keeping the routed database if that pass fails or leaves a marker on one of them |
| `make final` | final report, seal ring, stream-out and fill (`flow/scripts/finish_gds.sh`) |
| `make ir-map IR_DB=4_cts.odb [IR_PDN=grid.tcl] [IR_PAD_SLOTS=1]` | static drop fed at the supply pads on a stage's database, optionally with another grid or pad order |
| `make signoff` | the whole flow, `signoff run signoff/kariba_bf.toml` against the committed record (with no rows yet it records the first), the project's netlist checks on the final netlist beside it, the BIST-window power run, and the machine's memory sampled (`scripts/signoff_steps.sh`, `scripts/memory_sampler.py`) |
| `make record` | as `make signoff`, but the sign-off run renews its rows of `runs/signoff.csv` |
| `make views` | the hand-off views, each read back (`scripts/views/`), in `build/views` (GDS, LEF, Liberty per corner, netlists, SPEF, mode SDCs, BIST and scan logs, drop reports, manifest) |
| `signoff run signoff/kariba_bf_extra.toml --only drc --out DIR` | the kit's extra DRC rules on the final GDS, which the release configuration leaves out |
| `python3 scripts/memory_sampler.py summary CSV` | peak memory of a sampled run (`make signoff` writes `build/signoff_steps/memory.csv`) |
| `bash scripts/antenna_strict.sh GDS kariba_bf DIR` | the kit's antenna deck with diodes counted only where they protect |
| `bash scripts/route_repeat.sh ODB` | repeats the detailed router's pin access and track assignment on a global-routed database and says whether the counts match |
| `openroad -exit scripts/pad_table.tcl` | regenerates the pad table of the integration notes |
| `python3 scripts/ir_picture.py SIGNOFF_DIR VDD PNG` | drop map picture of a rail from a sign-off folder |
| `make -f $FLOW_HOME/Makefile ... RUN_SCRIPT=flow/scripts/rc_fit.tcl` | the wire model comparison of `runs/rc_fit.rst` |
| `make -f $FLOW_HOME/Makefile ... RUN_SCRIPT=flow/scripts/macro_clock.tcl` | the macro clock balance of `runs/macro_clock.rst` |
| `bash scripts/netsim_scan.sh NETLIST REPORT` | scan flush of every chain at 25 MHz |
| `bash scripts/netsim_xprop.sh NETLIST` | four-state reset check of the control outputs in Icarus |
| `bash scripts/netsim_bist.sh NETLIST [run ...]` | the bench's BIST runs on a netlist with the macros' models |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make formal` | proves in SymbiYosys that a reset synchroniser output rises two or three clock edges after release and never glitches, also when the release misses removal (`tests/formal/reset_sync.sby`) |
| `bash tb/run.sh [run ...]` | the top-level bench in Verilator, all runs or the named ones |
| `python3 model/make_cases.py` | regenerates the bench cases from the reference model |

Releases 1.1 and 1.2 were ECOs on the databases of releases 1.0 and 1.1.
Their patches, scripts and sign-off configurations (`eco/rev1p1/`,
`eco/rev1p2/`, `signoff/kariba_bf_rev1p1*.toml`, `signoff/kariba_bf_rev1p2*.toml`)
stay in the tree outside the build and CI, since they patch release 1.0's RTL.
They run at commit 8d9912f, whose `make signoff`, `make rev1p1`, `make
rev1p2` and `make views` build and sign off releases 1.0, 1.1 and 1.2.

`build/` holds every generated file. It may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), SymbiYosys with Yices, Verilator,
Icarus Verilog 13 or later (the four-state check), KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in
`$PDK_ROOT`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`lane_microcode*.sv` and `prs_table.sv` are generated by `model/`) |
| `tb/` | top-level self-checking bench |
| `tests/unit/` | core pipeline unit bench (latency and bit-exact output) |
| `tests/scan/`, `tests/xprop/`, `tests/gate/` | netlist benches for the scan flush, the four-state check and gate-level BIST |
| `tests/formal/` | formal proof of the reset synchroniser release |
| `tests/cases/` | bench stimulus and expected outputs, generated by `model/make_cases.py`; in `memory/`, three bad sample files on which the memory summary fails |
| `eco/rev1p1/`, `eco/rev1p2/` | releases 1.1 and 1.2: RTL and bench patches, the ECO scripts and their picture scripts (run at commit 8d9912f) |
| `model/` | bit-accurate reference model, schedule and table generators |
| `flow/` | flow configuration, constraints by mode, per-stage scripts |
| `scripts/` | floorplan and scan check, CI and sign-off steps, netlist simulations |
| `signoff/` | sign-off configurations (shared part in `kariba_bf.common.toml`, those of releases 1.1 and 1.2 kept for commit 8d9912f) and the locked limits |
| `doc/` | specification, interface, datapath, review table, integration notes |
| `runs/` | run table, run records and the layout pictures |
