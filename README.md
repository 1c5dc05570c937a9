# Kariba-BF

Kariba-BF is a four-antenna coherent beamformer for DAB Mode I in IHP SG13G2.
It sits between four tuner front ends and a channel decoder, combines the four
branches carrier by carrier with MMSE weights from a tracked channel estimate
and the inverse of each subband's interference covariance, and sends each
combined carrier with a 4-bit reliability. The chip is one flat level,
`kariba_bf`: an 80-pad ring, twelve SRAM macros and the core logic, with a
117.5 MHz core clock, a 24.576 MHz I/O clock and SPI.

![Routed layout of run D](runs/run_d_routed.png)

## Targets and results

Figures come from the runs recorded in `runs/`. Run D is `make signoff` on a
fresh clone of commit 6e8d823 with `build/` empty: synthesis to GDS in 79
minutes, then `signoff run` in the `func`, `bist` and `shift` modes at three
corners (`runs/run_d.rst`). Its sign-off process was stopped by the
out-of-memory killer after 15 minutes, so routing, ir, drc, mutants and rtl
were run again on the same database, and LVS and the goals were not. The
extra-rule DRC figure is run C's (`runs/run_c.rst`, commit 66f4637, same
outline, pad ring and grid). Run D's RTL is that of commit a33e484; the RTL
changed since (see Status). Run E (`runs/run_e.rst`) took the current RTL
and flow (commit a0309b4, stages before global routing built at 4b6f730 with
the same inputs) through layout and sign-off; where its figures differ they
are given beside run D's. Run E's verdict: `SIGNOFF FAIL kariba_bf (not
signed off): 25 passed; failed: slack; open: clocks, electrical`, with LVS
(25 of 25), DRC and the goals passing. Slow corner is 1.08 V, 125 C with 5%
OCV.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns) at the slow corner, every mode | run D: func and bist setup +0.106 ns (slow), hold +0.001 ns (fast); shift hold -1.59 ns on 111 clock domain crossings. Run E (current RTL and SDC): hold met in every mode and corner, shift met; setup -0.056 ns on 1 of 20,321 endpoints (func and bist, slow) | run D, run E sign-off | open by 0.056 ns on one endpoint |
| placed slack | within about 5% of the period (-0.43 ns), with the fitted wire estimate | +0.19 ns placed (ideal clocks); the fitted placement estimate is 0.57 to 1.70 ns more hopeful than sign-off on run C's worst paths, the global-route estimate -0.63 to +0.16 ns (`runs/rc_fit.rst`) | run D | met |
| setup and hold uncertainty | 3% of each period, 50 ps | in the SDC of every mode; `sdc` check passes | run D sign-off | met |
| outline | die at most 9,272,025 um2 (3,045 um square) | 3,045 um square die, 2,339.8 um core; utilisation 51.9% at the floorplan, 58.9% routed without filler | run D | met |
| global route | no overflow | 0, 20 min 48 s with repair | run D | met |
| detailed route | no router violation | 0 in 30 min on 14 threads with antenna repair; 8.18 m of wire, 776,364 vias | run D | met |
| sign-off routing check | rules, opens, shorts, top layer | passes, 6 of 6 | run D sign-off (rerun) | met |
| antennas | none | none after the route stage's repair (68 diodes); `antenna` passes | run D sign-off | met |
| slew, capacitance | Liberty's and the SDC's limits | run D: 14 SRAM input pins at up to 0.651 ns against 0.595 ns, spi_sck root fanout 16; run E: 9 SRAM input pins at up to 0.753 ns, no fanout miss | run D, run E sign-off | open |
| clock slew | 150 ps at the typical corner | run D: 12 of 9,120 clock pins over, worst 252.7 ps; run E: 19 of 9,328, worst 267.6 ps (run C: 52, worst 453.7 ps) | run D, run E sign-off | open |
| macro clock balance | macro at most 1.5 ns before its capture registers (slow), never after | 1.06 to 1.47 ns before (slow), 0.41 to 0.70 ns (fast) | run D, `runs/macro_clock.rst` | met |
| static IR drop | 19.2 mV (1.6%) at the workload's power; 24 mV at 1.25 times | run D: workload 7.82 mV on VDD, 6.48 mV on VSS (9.78 mV at 1.25 times), BIST window 7.64 and 6.32 mV at 139.3 mW (`runs/power_grid.rst`); run E: workload 7.99 and 6.61 mV | run D, run E sign-off | met |
| carrier latency | at most 32 core cycles | 29 cycles (28 at four lanes) | `tests/unit` | met |
| throughput | 6,144 I/O cycles per symbol | 6,144 | `+test=workload` | met |
| instance count | about 31,000 (estimate); signoff's size bar 93,000 | 83,264 after synthesis, buffers and ties aside, 2.7 times the estimate (`runs/unit_sizes.rst`); size check passes | run D sign-off | estimate missed; size check met |
| spine cells | at most 75% of the spine (plan 60%, corrected in the specification) | 72.4% at the floorplan (73.7% with the current RTL) | run D, CI rehearsal | met |
| lanes | 3 or 4 from the first synthesis | 3 | first synthesis | set |
| bench | at most 12 runs, under 40 s | 11 runs, 22.8 to 24.0 s for the runs; 30 s for sign-off's bench check alone | `tb/run.sh`, `signoff --only bench` | met |
| coverage | 90% of lines and branches | 99.2% of lines, 98.9% of branches | sign-off on the current RTL | met |
| mutants | 85% over all modules, 70% in control | 27 of 30 and 17 of 20 on the current RTL; survivors and their reasons in `runs/mutants.rst` | sign-off on the current RTL | met |
| gate-level bench, BIST on the final netlist | bench on the synthesised and final netlists; BIST on all twelve macros | 22 of 22; `bist_final` passes in 285 s | run D | met |
| equivalence, structure, crossings | | pass on the final netlist | run D sign-off | met |
| LVS | layout against the final netlist | run E: 25 of 25 (not run on run D) | run E sign-off | met |
| scan | four chains within 5%, flushed at 25 MHz | 2,280, 2,280, 2,279, 2,279 flops; flush passes on the final netlist | run D | met |
| GDS with seal ring and fill | kit's DRC deck clean | run D: drc passes (main, density, front, back and wells decks); the extra rules were last run on run C's GDS, 0 counted markers | run D sign-off (rerun), run C | met |

## Status

The chip goes from a clean checkout through every stage with one `make
signoff`, and run D (commit 6e8d823) meets setup and hold in the `func` and
`bist` modes at all three corners on sign-off's extraction, with no antenna
violation and no router violation. The flow's wire model is fitted to
sign-off's extraction, every failing endpoint is repaired at placement, after
the tree and on the global routes, repeaters have rows in the macro channels,
and the port registers stand in the edge strips.

RTL: commit fc27182 changed the estimator and the covariance unit for review
finding R1 (the PRS residual is predicted from the two carriers before it,
because the zero residual lost about 6 dB of combined SINR in standard
76-symbol frames, `runs/short_frame.rst`). That RTL passed the unit bench,
the eleven bench runs, coverage, mutants and the CI rehearsal, and in run E
design, bench, coverage, equivalence, gate-level bench and the netlist
checks.

Closed:
- specification (sized from the synthesised design, with the spine limit, the
  shift-mode tester timing and the macro clock bound), interface, datapath,
  integration notes with a generated pad table, and the review table (`doc/`)
- bit-accurate model, generated cases, the eleven-run top-level bench; mutant
  109 is killed by a slow STATUS read
- floorplan on the locked outline, pin strips and repeater rows in the macro
  channels, port registers in the edge strips, scan chains, clock trees,
  global and detailed routing, antenna repair
- func and bist timing at every corner in run D, antennas, the grid and IR
  drop, and the hand-off views target (`make views`, `runs/views.rst`)

Open (also listed in `signoff/pending`):
- setup: run E misses by 0.056 ns on one endpoint (estimator into lane 2's
  product rows); the routed ECO stage that would repair it only reports
- slew: 9 SRAM input pins over 0.595 ns in run E (worst 0.753 ns); the second
  slew repair after the global-route diodes did not reach them, and the
  cause is not yet found
- clock slew: 19 clock pins over 150 ps in run E (12 in run D), pin-strip
  flops and clock gates on branch buffers 200 to 500 um away across a macro
  (`runs/run_d.rst`)
- the extra DRC rules were started on run D's GDS and stopped after 25 minutes
  to give the release run memory, so they were last run on run C's GDS
  (passed, 4 h 4 min)
- the kit's antenna deck with diodes counted only where they protect flags
  two gate inputs on one net of run D at a ratio of 200.7 against 200
  (`runs/antenna_strict.rst`)
- the routed ECO stage only reports (`ECO_REPAIR = 0`); its routing pass took
  up every net in a trial on run C (`runs/eco.rst`)
- the bench's 76-symbol frame runs its idle stretch on a slow core clock
- the bench takes up to 68 s when it shares the machine with the flow

The design is not signed off.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/kariba_bf.toml --only lock,design,bench,mutants`, the core
pipeline unit bench (`sh tests/unit/run_unit.sh`), the flow through global
placement with its own checks (`make ci-flow`), and `signoff run --early` on the
placed database (`make early`). It ends with a line `N passed, N failed`.
A rehearsal of `.ci/run` on a clean clone of commit 7f050ca, with an empty
home, passed (4 passed, 0 failed) in 29 min 9 s beside a release run and a
sign-off; on a quiet machine it took 19 min 13 s (commit 5105139).

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis and scan replacement |
| `make floorplan` | pad ring, macro placement, keep-out, first power grid |
| `make place` | placement, scan stitching, setup repair and the placed timing report |
| `make cts`, `make route` | clock trees with the SDC read again, then global and detailed routing |
| `make eco` | routed slack with extracted parasitics read per corner as sign-off scales them; with `ECO_REPAIR=1`, setup and hold repair and an incremental routing pass, keeping the routed database if that pass fails or leaves violations |
| `make final` | final report, seal ring, stream-out and fill (`flow/scripts/finish_gds.sh`) |
| `make ir-map IR_DB=4_cts.odb [IR_PDN=grid.tcl] [IR_PAD_SLOTS=1]` | static drop fed at the supply pads on a stage's database, optionally with another grid or pad order |
| `make signoff` | the whole flow, then `signoff run` and the project's netlist checks (`scripts/signoff_steps.sh`) |
| `make views [VIEWS_DIR=...]` | hand-off views of the final database (GDS, LEF, Liberty per corner, netlists, SPEF, mode SDCs, BIST and scan logs, drop reports, manifest), each read back (`scripts/views/`) |
| `signoff run signoff/kariba_bf_extra.toml --only drc --out DIR` | the kit's extra DRC rules on the final GDS, which the release configuration leaves out |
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
| `model/` | bit-accurate reference model, schedule and table generators |
| `flow/` | flow configuration, constraints by mode, per-stage scripts |
| `scripts/` | floorplan and scan check, CI and sign-off steps, netlist simulations |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, datapath, review table, integration notes |
| `runs/` | run table, run records and the layout picture |
