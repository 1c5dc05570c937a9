# Kariba-BF

Kariba-BF is a four-antenna coherent beamformer for DAB Mode I in IHP SG13G2.
It sits between four tuner front ends and a channel decoder, combines the four
branches carrier by carrier with MMSE weights from a tracked channel estimate
and the inverse of each subband's interference covariance, and sends each
combined carrier with a 4-bit reliability. The chip is one flat level,
`kariba_bf`: an 80-pad ring, twelve SRAM macros and the core logic, with a
117.5 MHz core clock, a 24.576 MHz I/O clock and SPI.

**Release 1.1** is the current release: release 1.0 with a read-only
REVISION register at SPI address 0x08, which reads 0x0101, so that software
can tell the releases apart (release 1.0 reads 0 there). It is built as an ECO
on release 1.0's final database: the RTL and bench changes are patches in
`eco/rev1p1/`, applied to a copy, and `eco/rev1p1/eco.tcl` adds the
register's cells on filler sites and a diode beside each gate of the nets
nearest the antenna limit, moves no cell and routes only the nets it touches.
Release 1.1 is signed off: run K, one `make signoff` on a clean clone of
commit 3a8dd52 with `build/` empty, built both releases and gave `SIGNOFF
PASS kariba_bf_rev1p1: 30 passed` with `frozen` and `goals` passing, `SIGNOFF
PASS kariba_bf: 30 passed` for release 1.0 with its figures within the
committed record, and every project check passing on both final netlists (16
passed, 0 failed; `runs/run_k.rst`, `runs/eco_rev1p1.rst`). The figures below
come from run K unless a row names another run; later commits change only
documentation, run records and a report script that the build does not call.

**Release 1.0** was signed off by run G (`make signoff` on a clean clone of
commit 36f85e5, `runs/run_g.rst`) and again from `signoff run
signoff/kariba_bf.toml --release` on that run's database. Its RTL, bench,
constraints and flow scripts are frozen, and `make` still builds it. Runs H
and I repeated run G's figures exactly. Runs J (on run I's machine) and K
(in a later session) repeated each other pass for pass in detailed routing,
and differ from run I from that stage on (setup +0.359 ns against +0.385 ns,
782,873 vias against 783,095). A rebuild is therefore held to the committed
record, `runs/signoff.csv`, within sign-off's 2% tolerance, and run K's
release 1.0 sign-off passed that comparison.

![Routed layout of release 1.1, run K](runs/run_k_rev1p1_routed.png)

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

Release 1.1 is signed off. Run K (`make signoff` on a clean clone of commit
3a8dd52, `build/` empty, in a folder beside the lock so that `lock` was
compared) gave:
- `SIGNOFF PASS kariba_bf: 30 passed; not applicable: frozen, rebuilt,
  levels, faults` for release 1.0, with `record` passing (18 figures within
  2% of the committed record)
- `SIGNOFF PASS kariba_bf_rev1p1: 30 passed; not applicable: rebuilt, levels,
  faults, record` for release 1.1, with `frozen` (ports, pins, pin order,
  outline, placement and clock tree unchanged) and `goals` (38 cells added,
  none removed, moved or resized, 132 nets routed again) passing. Its record
  check had no rows to compare on this first run, which wrote them; they are
  committed in `runs/signoff.csv`.
- every project check on both final netlists: floorplan, scan flush,
  four-state reset and BIST, and the BIST-window power and drop runs (16
  passed, 0 failed)

`signoff/pending` is empty. `make views` wrote and read back both releases'
views from run K's databases (`runs/run_k.rst`). Release 1.0's release run
(`--release`) passed on run G's database (`runs/run_g.rst`).

Changed since release 1.0, and why:
- REVISION register at 0x08 (0x0101), so that software can tell the
  releases apart; each bit comes from a tie-high and tie-low pair beside its
  mux, so a later minor number is a metal-only change (`doc/interface.rst`,
  `doc/integration.rst`)
- diodes beside the gates of the nets within 0.5% of the antenna limit,
  among them `net38504`, whose loads the kit's deck read at 200.16 against
  200 with diodes counted only where they protect; that deck gives 0 markers
  on release 1.1's GDS (run K, `runs/eco_rev1p1.rst`)
- the ECO lifts the clock nets' non-default rule while it routes, so its
  router no longer reports the 126 to 140 markers that release 1.0's routed
  ECO leaves among wires it did not route; those were a read-back fault of
  the router on the tapered pin ends of those nets, not in the layout (the
  kit's deck passes the same spots, `runs/eco_rev1p1.rst`)
- the sign-off record is committed (`runs/signoff.csv`, release 1.0's from
  run I and release 1.1's from run K), `make signoff` compares with it, and
  `make record` renews it on purpose
- `make signoff` builds and signs off both releases, with release 1.1's
  synthesis beside release 1.0's flow and the two sign-off runs overlapping

Open:
- the kit's extra DRC rules on release 1.1's GDS: decks extra1, extra2, extra3, extra5 ended with 0 errors; extra0, extra4 had not ended after 1 h 16 min, at 01:33, when the work was landed, and the stop ends them (`runs/eco_rev1p1.rst`)
- the ECO's lift of the clock rules makes the router write the 61 lifted nets
  back with the same shapes but without the rule on their paths, which
  sign-off counts as rerouted nets (132 in run K: 71 of the change and 61
  lifted)
- the two overlapping sign-off runs need about 66 GB of memory and swap
  together; run K added swap files on the 47 GB machine
  (`doc/integration.rst`)
- what makes detailed routing differ between rebuilds is not known: run K
  repeated run J pass for pass, while run J had differed from run I on the
  same machine, so rebuilds are held to the record's 2% tolerance
- the instance count is 2.7 times the requirement's estimate
- mutants 11, 19 and 24 survive the draw over all modules and 101 and 113
  the control draw, in both releases (`runs/mutants.rst`); none has a better
  test, and the record gives each one's reason
- the bench's 76-symbol frame runs its idle stretch on a slow core clock
- the repository keeps no tags, so the releases are named by commit: release
  1.0 by 36f85e5, and release 1.1 by 3a8dd52, whose build files this and
  later commits keep

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/kariba_bf.toml --only lock,design,bench,mutants`, the core
pipeline unit bench (`sh tests/unit/run_unit.sh`), release 1.1's patched copy
with `signoff run signoff/kariba_bf_rev1p1.toml --only lock,design,bench`, the
flow through global placement with its own checks (`make ci-flow`), and
`signoff run --early` on the placed database (`make early`). It ends with a
line `N passed, N failed`.
A rehearsal of `.ci/run` on a clean clone of commit 3a8dd52, with an empty
home, passed (5 passed, 0 failed) in 31 min 18 s at the lowest priority
beside run K's flow; later commits change only documentation, run records and
a report script. On a quiet machine the older four steps took 19 min 13 s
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
| `make signoff` | the whole flow of release 1.0 and the release 1.1 ECO, `signoff run` on both (`signoff/kariba_bf.toml`, `signoff/kariba_bf_rev1p1.toml`) against the committed record (a configuration with no rows yet records its first), and the project's netlist checks on both final netlists (`scripts/signoff_steps.sh`) |
| `make record` | as `make signoff`, but both sign-off runs renew their rows of `runs/signoff.csv` |
| `make views` | the hand-off views of both releases, each read back (`scripts/views/`): release 1.0's in `build/views` and release 1.1's in `build/views_rev1p1` (GDS, LEF, Liberty per corner, netlists, SPEF, mode SDCs, BIST and scan logs, drop reports, manifest) |
| `make views-rev1p0`, `make views-rev1p1` | one release's views (`VIEWS_DIR=...`, `REV_VIEWS_DIR=...`) |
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
