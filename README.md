# Kariba-BF

Kariba-BF is a four-antenna coherent beamformer for DAB Mode I in IHP SG13G2.
It sits between four tuner front ends and a channel decoder, combines the four
branches carrier by carrier with MMSE weights from a tracked channel estimate
and the inverse of each subband's interference covariance, and sends each
combined carrier with a 4-bit reliability. The chip is one flat level,
`kariba_bf`: an 80-pad ring, twelve SRAM macros and the core logic, with a
117.5 MHz core clock, a 24.576 MHz I/O clock and SPI.

**Release 1.0.** Signed off: `SIGNOFF PASS kariba_bf` from one `make signoff`
on a clean clone of commit 36f85e5 (run G, `runs/run_g.rst`), and again from
`signoff run signoff/kariba_bf.toml --release` on that run's database
(`SIGNOFF PASS kariba_bf: 29 passed`). Every figure below comes from run G
unless the row names another run. The files that build the chip are those of
commit 36f85e5. After the release, commit 632094b changed one comment in the
ECO script, and later commits change only records and this README. `make
signoff` on clean clones of 632094b (run H, `runs/run_h.rst`) and of 8a9861a
(run I, `runs/run_i.rst`, on a new machine) gave `SIGNOFF PASS kariba_bf`
again, with every sign-off figure below equal to run G's, and `make views`
passed on run I's database (`runs/views.rst`).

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

The chip is signed off: run G (`make signoff` on a clean clone of commit
36f85e5, `build/` empty) gave `SIGNOFF PASS kariba_bf: 28 passed; not
applicable: lock, frozen, rebuilt, levels, faults, record`, and its project
checks passed (unit_pipeline, floorplan, scan_flush, xprop_synth,
xprop_final, bist_final, signoff_bist: 8 passed, 0 failed). `lock` is not
applicable in a clone outside the project's folder. The release run on the
same database gave `SIGNOFF PASS kariba_bf: 29 passed; not applicable: lock,
frozen, rebuilt, levels, faults`. `signoff/pending` is empty. `make views`
passed on run G's database (22 files, every view read back,
`runs/views.rst`). Runs H and I, on later commits with the same build files
but for one comment, gave the same verdict and figures; on run I the BIST
window and the project checks passed again (8 passed, 0 failed), and so did
`make views`, whose netlists, LEF, Liberty models and mode SDCs are byte for
byte run G's. The release run was not started on run H, and did not end on
run I: three starts beside the extra DRC rules were stopped by the machine's
out-of-memory handler, with every check that had ended passing
(`runs/run_i.rst`).

Closed:
- specification, interface, datapath, integration notes with a generated pad
  table, and the review table (`doc/`)
- bit-accurate model, generated cases, the eleven-run top-level bench
- floorplan on the locked outline, pin strips and repeater rows in the macro
  channels, port registers in the edge strips, scan chains, clock trees with
  a buffer beside far sinks, global and detailed routing, antenna repair
- setup and hold in every mode and corner, slew and capacitance, clock slew,
  antennas, the grid and IR drop, LVS and the main DRC decks (run G)
- the routed ECO repairs setup and hold on sign-off's extraction and routes
  only the nets it changed (`runs/eco.rst`)
- the macro clock balance, measured on run I at three corners
  (`runs/macro_clock.rst`)

Open:
- the extra DRC rules on the closing GDS: on run I's GDS five of the six
  extra decks ended with 0 errors, and deck extra 0 had not ended after
  5 h 20 min when the work was landed; on run C's GDS (same outline, ring
  and grid) all six gave no marker (`runs/run_i.rst`)
- the kit's antenna deck with diodes counted only where they protect flags
  four gate inputs on run I's GDS, the two loads of one BIST-enable repair
  buffer net (`u_core.u_pipeline/net38504`, 378 um of Metal3 into the gates),
  at a cumulative ratio of 200.16 against 200; OpenROAD, which leaves out the
  pins' Metal1, gives 199.44, so the route stage's repair left it. Sign-off's
  antenna check passes there, and no repair was made
  (`runs/antenna_strict.rst`)
- the routed ECO's router leaves 126 markers among wires it did not route
  (86 Metal1 spacing to a rail, 40 Metal2 spacing); the route stage's own
  report is empty and sign-off's routing check and DRC decks pass on the GDS
- detailed routing did not repeat between run F and run G from the same
  global route at the same thread count; the cause is not found. Runs G, H
  and I gave the same figures on two machines, and run I's netlists equal
  run G's byte for byte
- the instance count is 2.7 times the requirement's estimate
- mutants 11, 19 and 24 survive the draw over all modules and 101 and 113
  the control draw (`runs/mutants.rst`); scratch benches that hashed every
  output pin found no stimulus that tells any of them from the design, so
  none has a better test, and the record gives each one's reason
- the bench's 76-symbol frame runs its idle stretch on a slow core clock

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/kariba_bf.toml --only lock,design,bench,mutants`, the core
pipeline unit bench (`sh tests/unit/run_unit.sh`), the flow through global
placement with its own checks (`make ci-flow`), and `signoff run --early` on the
placed database (`make early`). It ends with a line `N passed, N failed`.
A rehearsal of `.ci/run` on a clean clone of commit 063073f, with an empty
home, passed (4 passed, 0 failed) in 50 min 36 s beside the extra DRC rules
on run I's GDS; on a quiet machine it took 19 min 13 s (commit 5105139).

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
