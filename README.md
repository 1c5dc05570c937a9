# Kariba-BF

Kariba-BF is a four-antenna coherent beamformer for DAB Mode I in IHP SG13G2.
It sits between four tuner front ends and a channel decoder, combines the four
branches carrier by carrier with MMSE weights from a tracked channel estimate
and the inverse of each subband's interference covariance, and sends each
combined carrier with a 4-bit reliability. The chip is one flat level,
`kariba_bf`: an 80-pad ring, twelve SRAM macros and the core logic, with a
117.5 MHz core clock, a 24.576 MHz I/O clock and SPI.

**Release 1.0** is signed off: `SIGNOFF PASS kariba_bf` from one `make
signoff` on a clean clone of commit 36f85e5 (run G, `runs/run_g.rst`), and
again from `signoff run signoff/kariba_bf.toml --release` on that run's
database (`SIGNOFF PASS kariba_bf: 29 passed`). The targets table below gives
run G's figures unless a row names another run. Runs H and I (`make signoff`
on clean clones of 632094b and 8a9861a, whose build files differ from
36f85e5's only in a comment) gave the same verdict with every figure equal to
run G's, and `make views` passed on run I's database (`runs/views.rst`).
Equal figures hold for those three runs only: the detailed router's result
varies from run to run, on one machine too (run J, `runs/run_j.rst`), and a
clean `make signoff` of 4afe82c on another machine gave SIGNOFF PASS with
setup +0.354 ns, hold +0.090 ns and 782,917 vias against run G's +0.385 ns,
+0.084 ns and 783,095. A rebuild is therefore held to the committed record,
`runs/signoff.csv` (run I's figures), within sign-off's 2% tolerance.

**Release 1.1** (work in progress, not signed off) is release 1.0 with a
read-only REVISION register at SPI address 0x08, which reads 0x0101, so that
software can tell the releases apart (release 1.0 reads 0 there). It is built
as an ECO on release 1.0's final database: the RTL and bench changes are
patches in `eco/rev1p1/`, applied to a copy, and `eco/rev1p1/eco.tcl` adds
the register's 54 cells on filler sites and a diode beside each gate of the
net nearest the antenna limit, moves no cell and routes only the nets it
touches (`runs/eco_rev1p1.rst`). The frozen
design's RTL, bench, constraints and flow scripts are release 1.0's, and
`make` still builds release 1.0. The ECO has been run on run I's database
only; `make signoff` of a clean checkout, which builds and signs off both
releases, has not been run yet. The targets table below is release 1.0's
(run G); release 1.1's figures come from the two ECO trials in
`runs/eco_rev1p1.rst`, made with the scripts of commits e75c093 and 136074a.

![Routed layout of run G](runs/run_g_routed.png)

## Targets and results

Run G: synthesis to GDS in 87 minutes (8 flow threads, 14 for detailed
routing), then `signoff run` in 2,782 s in the `func`, `bist` and `shift`
modes at three corners, and the project's checks. Slow corner is 1.08 V,
125 C with 5% OCV.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns) at the slow corner, every mode | func and bist setup +0.385 ns (slow), hold +0.084 ns (fast); shift setup +13.52 ns, hold +0.084 ns; 79,631 endpoints timed | run G sign-off | met |
| placed slack | within about 5% of the period (-0.43 ns), with the fitted wire estimate | +0.16 ns after placement repair | run G | met |
| setup and hold uncertainty | 3% of each period, 50 ps | in the SDC of every mode; `sdc` check passes | run G sign-off | met |
| outline | die at most 9,272,025 um2 (3,045 um square) | 3,045 um square die; utilisation 59.4% of the core with macros, without filler | run G sign-off | met |
| global route | no overflow | 0, 19 min 20 s with repair | run G | met |
| detailed route | no router violation | 0 in 31 min 16 s with antenna repair; 8.15 m of wire, 783,095 vias | run G | met |
| sign-off routing check | rules, opens, shorts, top layer | passes | run G sign-off | met |
| antennas | none | none; `antenna` passes | run G sign-off | met |
| slew, capacitance | Liberty's and the SDC's limits | 0 pins over at every corner | run G sign-off | met |
| clock slew | 150 ps at the typical corner | worst 97.6 ps, 0 of 9,328 clock pins over | run G sign-off | met |
| macro clock balance | macro at most 1.5 ns before its capture registers (slow), never after | 0.81 to 1.44 ns before (slow), 0.27 to 0.69 ns (fast) on run I; not measured on runs G and H | run I, `runs/macro_clock.rst` | met |
| static IR drop | 19.2 mV (1.6%) at the workload's power; 24 mV at 1.25 times | workload 8.19 mV on VDD, 6.82 mV on VSS at 148.3 mW (10.24 mV at 1.25 times, scaled); BIST window 8.00 and 6.65 mV at 144.7 mW (`runs/power_grid.rst`) | run G sign-off | met |
| carrier latency | at most 32 core cycles | 29 cycles | `tests/unit` | met |
| throughput | 6,144 I/O cycles per symbol | 6,144 | run G sign-off | met |
| instance count | about 31,000 (estimate); signoff's size bar 93,000 | 84,729 logic cells (sign-off), 113,291 placed instances; 83,264 after synthesis, buffers and ties aside (`runs/unit_sizes.rst`) | run G sign-off | estimate missed; size check met |
| spine cells | at most 75% of the spine (plan 60%, corrected in the specification) | 73.7% at the floorplan | run E | met |
| lanes | 3 or 4 from the first synthesis | 3 | first synthesis | set |
| bench | at most 12 runs, under 40 s | 11 runs; sign-off's bench check 34.5 s | run G sign-off | met |
| coverage | 90% of lines and branches | 99.2% of lines, 98.9% of branches | run G sign-off | met |
| mutants | 85% over all modules, 70% in control | 27 of 30 (90%), control 90%; survivors in `runs/mutants.rst` | run G sign-off | met |
| gate-level bench, BIST on the final netlist | bench on the synthesised and final netlists; BIST on all twelve macros | gatesim passes; `bist_final` passes in 250 s; BIST by pad and by SPI in `make views` (`runs/views.rst`) | run G | met |
| equivalence, structure, crossings | | pass on the final netlist | run G sign-off | met |
| LVS | layout against the final netlist | passes | run G sign-off | met |
| scan | four chains within 5%, flushed at 25 MHz | 2,332, 2,332, 2,331, 2,331 flops; flush passes on the final netlist | run G | met |
| GDS with seal ring and fill | kit's DRC deck clean | main, density, front, back and wells decks pass; extra rules on run I's GDS: five of the six extra decks 0 errors, extra 0 not ended after 5 h 20 min (`runs/run_i.rst`); all six 0 markers on run C's GDS | run G sign-off, runs I and C | met, one extra deck open |

## Status

Release 1.0 is signed off: run G (`make signoff` on a clean clone of commit
36f85e5, `build/` empty) gave `SIGNOFF PASS kariba_bf: 28 passed; not
applicable: lock, frozen, rebuilt, levels, faults, record`, and its project
checks passed (8 passed, 0 failed). The release run on the same database gave
`SIGNOFF PASS kariba_bf: 29 passed; not applicable: lock, frozen, rebuilt,
levels, faults`. `signoff/pending` is empty. `make views` passed on runs G and
I (`runs/views.rst`). Runs H and I repeated run G's verdict and figures
(`runs/run_h.rst`, `runs/run_i.rst`).

Release 1.1 is not signed off. What stands:
- Sources: the patched copy passes `lock`, `design` and `bench` of its own
  configuration (`signoff/kariba_bf_rev1p1.toml`), and the bench patch fails
  on release 1.0's RTL at its first REVISION read (`runs/eco_rev1p1.rst`).
- First ECO trial on run I's database (commit e75c093, diodes on the nets
  within 1% of the antenna limit): a whole `signoff run` of the ECO
  configuration, had passed 26 checks and failed 2 when the work was
  landed, with `rtl`, `drc`, `lvs`, `goals` and `record` still running. The
  register's logic passed the checks
  that judge it: `equiv` against the resynthesised patched RTL, `rtl`,
  `gatesim` with the patched bench on both netlists, `mutants`,
  `crossings`, `structure`. The project's checks passed on its final netlist
  (floorplan, scan flush, four-state on both netlists, BIST on the final
  netlist). It failed `electrical`: one rerouted antenna net, `_122451_`,
  whose `sg13g2_inv_1` driver went to 335 fF against 300 fF, and `frozen`,
  whose configuration listed fillers that sign-off does not count.
- Second ECO trial on the same database (commit 136074a, diodes only within
  0.5%, the two loads of `net38504`): 56 cells, 69 nets routed again with no
  router marker, flow slack +0.384 ns setup and +0.084 ns hold against the
  release's +0.385 and +0.084 ns. Sign-off's `bench`, `size`, `placement`,
  `antenna`, `frozen` (no cell moved or removed), `parasitics`,
  `electrical`, `slack` (every mode and corner; setup +0.384 ns, hold
  +0.084 ns), `corners`, `clocks`, `routing` and `goals` (the ECO's targets
  on the frozen figures) passed on it, 12 passed; the other checks were not
  run on it.

Closed in this release's work:
- REVISION register in the RTL patch, the interface note and the integration
  notes, with the bench patch that tests it from the pins
- the ECO script: cells found by query, placed on filler sites clear of fixed
  Metal2 with no existing cell moved, routed with no router marker
- the 126 router markers of release 1.0's routed ECO: a read-back fault of
  the router on the tapered pin ends of clock nets with a non-default rule,
  not in the layout (the kit's deck passes those spots and flags a gap made
  just under its minimum there); the release 1.1 ECO lifts the rule of fixed
  nets while it routes and ends with no marker
- `runs/signoff.csv` holds release 1.0's record (run I's figures), `make
  signoff` compares with it, and `make record` renews it on purpose
- the first stage whose output differs between two rebuilds on one machine
  is detailed routing (`runs/run_j.rst`)

Open:
- `make signoff` on a clean checkout, building and signing off both
  releases, has not been run; release 1.1 has no committed record yet, so the
  first such run needs `make record` or gives the record check nothing to
  compare
- the kit's extra DRC rules have not been run on a release 1.1 GDS; on run
  I's GDS (release 1.0) deck extra 0 had not ended after 5 h 20 min
- the strict antenna deck was started on trial 1's GDS, which has the same
  two diodes at `net38504`'s gates, and had not ended when the work was
  landed, so the repair of `net38504` is not yet confirmed by the deck
- `make views-rev1p1` has not been run
- the ECO's lift of the clock rules makes the router write the lifted nets
  back with the same shapes but without the rule on their paths, which
  sign-off counts as rerouted nets (133 in the first trial: 72 of the change
  and 61 lifted)
- the instance count is 2.7 times the requirement's estimate
- mutants 11, 19 and 24 survive the draw over all modules and 101 and 113
  the control draw (`runs/mutants.rst`); none has a better test, and the
  record gives each one's reason
- the bench's 76-symbol frame runs its idle stretch on a slow core clock

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/kariba_bf.toml --only lock,design,bench,mutants`, the core
pipeline unit bench (`sh tests/unit/run_unit.sh`), release 1.1's patched copy
with `signoff run signoff/kariba_bf_rev1p1.toml --only lock,design,bench`, the
flow through global placement with its own checks (`make ci-flow`), and
`signoff run --early` on the placed database (`make early`). It ends with a
line `N passed, N failed`.
A rehearsal of `.ci/run` on a clean clone of commit 0615c6b, with an empty
home, passed (5 passed, 0 failed) in 58 min 47 s beside two sign-off runs,
the strict antenna deck and an ECO; later commits change only this README and
run records. On a quiet machine the older four steps took 19 min 13 s
(commit 5105139).

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis and scan replacement |
| `make floorplan` | pad ring, macro placement, keep-out, first power grid |
| `make place` | placement, scan stitching, setup repair and the placed timing report |
| `make cts`, `make route` | clock trees with the SDC read again, then global and detailed routing |
| `make eco` | routed slack with extracted parasitics read per corner as sign-off scales them; with `ECO_REPAIR=1` (the default), setup and hold repair and an incremental routing pass over the nets it changed, keeping the routed database if that pass fails or leaves a marker on one of them |
| `make final` | final report, seal ring, stream-out and fill (`flow/scripts/finish_gds.sh`) |
| `make ir-map IR_DB=4_cts.odb [IR_PDN=grid.tcl] [IR_PAD_SLOTS=1]` | static drop fed at the supply pads on a stage's database, optionally with another grid or pad order |
| `make rev1p1-source` | release 1.1's sources: a copy of the RTL and bench in `build/rev1p1` with the patches of `eco/rev1p1/` and its `design.json` |
| `make rev1p1` | release 1.1 on release 1.0's final database: synthesis of the patched copy (for equivalence), the ECO (`eco/rev1p1/eco.tcl`), its slack against release 1.0's (`eco/rev1p1/timing.tcl`), the final report, seal ring, GDS and fill, in `build/kariba_bf_rev1p1` |
| `make signoff` | the whole flow of release 1.0 and the release 1.1 ECO, `signoff run` on both (`signoff/kariba_bf.toml`, `signoff/kariba_bf_rev1p1.toml`) against the committed record, and the project's netlist checks on both final netlists (`scripts/signoff_steps.sh`) |
| `make record` | as `make signoff`, but both sign-off runs renew their rows of `runs/signoff.csv` |
| `make views [VIEWS_DIR=...]` | release 1.0's hand-off views of the final database (GDS, LEF, Liberty per corner, netlists, SPEF, mode SDCs, BIST and scan logs, drop reports, manifest), each read back (`scripts/views/`) |
| `make views-rev1p1` | the same views of release 1.1 in `build/views_rev1p1` |
| `signoff run signoff/kariba_bf_extra.toml --only drc --out DIR` | the kit's extra DRC rules on the final GDS, which the release configuration leaves out (`signoff/kariba_bf_rev1p1_extra.toml` for release 1.1) |
| `python3 eco/rev1p1/area_picture.py GDS CELLS PNG` | picture of the ECO's new cells in the layout (with `$PYTHON_EXE`) |
| `bash scripts/antenna_strict.sh GDS kariba_bf DIR` | the kit's antenna deck with diodes counted only where they protect |
| `openroad -exit scripts/pad_table.tcl` | regenerates the pad table of the integration notes |
| `python3 scripts/ir_picture.py SIGNOFF_DIR VDD PNG` | drop map picture of a rail from a sign-off folder |
| `make -f $FLOW_HOME/Makefile ... RUN_SCRIPT=flow/scripts/rc_fit.tcl` | the wire model comparison of `runs/rc_fit.rst` |
| `make -f $FLOW_HOME/Makefile ... RUN_SCRIPT=flow/scripts/macro_clock.tcl` | the macro clock balance of `runs/macro_clock.rst` |
| `bash scripts/netsim_scan.sh NETLIST REPORT` | scan flush of every chain at 25 MHz |
| `bash scripts/netsim_xprop.sh NETLIST` | four-state reset check of the control outputs in Icarus |
| `bash scripts/netsim_bist.sh NETLIST [run ...]` | the bench's BIST runs on a netlist with the macros' models |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `bash tb/run.sh [run ...]` | the top-level bench in Verilator, all runs or the named ones |
| `python3 model/make_cases.py` | regenerates the bench cases from the reference model |

`build/` holds every generated file. It may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog 13 or later (the four-state check), KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in
`$PDK_ROOT`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`lane_microcode*.sv` and `prs_table.sv` are generated by `model/`) |
| `tb/` | top-level self-checking bench |
| `tests/unit/` | core pipeline unit bench (latency and bit-exact output) |
| `tests/scan/`, `tests/xprop/`, `tests/gate/` | netlist benches for the scan flush, the four-state check and gate-level BIST |
| `tests/cases/` | bench stimulus and expected outputs, generated by `model/make_cases.py` |
| `eco/rev1p1/` | release 1.1: RTL and bench patches, the script that applies them to a copy, the ECO and its timing check |
| `model/` | bit-accurate reference model, schedule and table generators |
| `flow/` | flow configuration, constraints by mode, per-stage scripts |
| `scripts/` | floorplan and scan check, CI and sign-off steps, netlist simulations |
| `signoff/` | sign-off configurations of both releases (shared part in `kariba_bf.common.toml`) and the locked limits |
| `doc/` | specification, interface, datapath, review table, integration notes |
| `runs/` | run table, run records and the layout picture |
