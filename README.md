# Kariba-BF

Kariba-BF is a four-antenna coherent beamformer for DAB Mode I in IHP SG13G2.
It sits between four tuner front ends and a channel decoder, combines the four
branches carrier by carrier with MMSE weights from a tracked channel estimate
and the inverse of each subband's interference covariance, and sends each
combined carrier with a 4-bit reliability. The chip is one flat level,
`kariba_bf`: an 80-pad ring, twelve SRAM macros and the core logic, with a
117.5 MHz core clock, a 24.576 MHz I/O clock and SPI.

![Routed layout of run C](runs/run_c_routed.png)

## Targets and results

Figures come from the runs recorded in `runs/`. Run C is `make signoff` on a
fresh clone of commit 66f4637: synthesis to GDS in 80 minutes, then a whole
`signoff run` in the `func`, `bist` and `shift` modes at three corners
(`runs/run_c.rst`). Earlier runs A and B are in `runs/first_full_pass.rst`.
Function figures are from run C's sign-off (RTL of commit a33e484) and from the
CI rehearsal of commit 5105139. Since then the PRS residual is predicted from
the two carriers before it, in the estimator and the covariance unit, and the
bench, coverage and mutant checks were run again on that RTL (run record PRS
residual in a standard frame). Slow corner is 1.08 V, 125 C with 5% OCV.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns) at the slow corner, every mode | sign-off setup -2.03 ns (func and bist, 818 endpoints, inverse unit into the lane array), hold -0.35 ns (func and bist), -1.66 ns in shift | run C sign-off | open |
| placed slack | within about 5% of the period (-0.43 ns) | -0.08 ns placed (ideal clocks), +0.01 ns after the tree | run C | met |
| setup and hold uncertainty | 3% of each period, 50 ps | in the SDC of every mode; `sdc` check passes | run C sign-off | met |
| starting utilisation | 52% | 52% start, 54.3% placed, 57.9% routed without filler; core 2,339.5 x 2,336.0 um, die 3,045 um | run C | met |
| global route | no overflow | 0, in 12 min 47 s | run C | met |
| detailed route | no router violation | 0 in 30 min on 14 threads; 8.35 m of wire, 769,016 vias | run C | met |
| sign-off routing check | rules, opens, shorts, top layer | passes | run C sign-off | met |
| antennas | none | 53 nets over the ratio after detailed routing (worst 333.6 against 200) | run C sign-off | open |
| slew, capacitance | Liberty's and the SDC's limits | 426 pins over slew and 38 over capacitance at the slow corner | run C sign-off | open |
| clock slew | 150 ps at the typical corner | 52 of 9,120 clock pins over, worst 453.7 ps at a capture flop in a pin strip | run C sign-off | open |
| static IR drop | 19.2 mV (1.6%) at the workload's power; 24 mV at 1.25 times | 7.82 mV on VDD, 6.47 mV on VSS at 141 mW under the workload | run C sign-off | met |
| carrier latency | at most 32 core cycles | 29 cycles (28 at four lanes) | `tests/unit`, run C | met |
| throughput | 6,144 I/O cycles per symbol | 6,144 | `+test=workload` | met |
| instance count | about 31,000 (estimate); signoff's size bar 93,000 | 83,264 after synthesis, buffers and ties aside; 98,229 placed | `signoff --only size` | size check passes; plan missed |
| lanes | 3 or 4 from the first synthesis | 3 | first synthesis | set |
| bench | at most 12 runs, under 40 s | 11 runs; 27 s for the whole check (build and runs) at commit da4979c with two other jobs on 15 cores; 60 s inside run C's sign-off and 58 s in the CI rehearsal, beside the flow | `signoff --only bench` | met |
| coverage | 90% of lines and branches | passes (3 of 3) | run C sign-off | met |
| mutants | 26 of 30 over all modules, 14 of 20 in control | passes; survivors in `runs/mutants.rst` | run C sign-off | met |
| gate-level bench, BIST on the final netlist | bench on the synthesised and final netlists; BIST on all twelve macros | 22 of 22; `bist_final` passes in 340 s | run C | met |
| equivalence, RTL match, structure, crossings | | pass on the final netlist | run C sign-off | met |
| LVS | layout against the final netlist | passes, 25 of 25 | run C sign-off | met |
| scan | four chains within 5%, flushed at 25 MHz | 2,280, 2,280, 2,279, 2,279 flops; flush passes on the final netlist | run C | met |
| GDS with seal ring and fill | kit's DRC deck clean | 0 counted markers in the main, density, front, back, wells and all six extra decks (Metal2 fill 38.4%); the last extra deck took 4 h 4 min | run C sign-off | met |

## Status

The RTL, the reference model and the top-level bench are in at full size, and
the chip goes from a clean checkout through every stage with one `make
signoff`: placement with the macros' capture flops and clock gates in pin
strips under the macro pins, clock trees, global and detailed routing without
overflow or router violations, the GDS with seal ring and metal fill, and a
whole `signoff run` in the `func`, `bist` and `shift` modes at three corners
(run C). Its verdict was SIGNOFF FAIL: routing and drc failed only because
they passed while `signoff/pending` still listed them (both rows are gone),
and slack, electrical, clocks and antenna are open in `signoff/pending`.

RTL freeze: the RTL of commit a33e484. Its synthesised standard-cell area is
1,255,507 um2 (buffers and ties aside), with 1,585,886 um2 of macros; at 52%
utilisation the core is 2,339.8 um square and the die 3,045 um square. An RTL
change from here on needs a reason from a report, a review finding or a
failing test, stated in its commit.

Closed:
- specification, interface, datapath and integration notes, and the review
  table (`doc/`)
- bit-accurate model, generated cases and the eleven-run top-level bench,
  with the coverage and mutant bars met
- pad ring, macro columns, keep-out, pin strips in the macro channels, scan
  chains, clock trees, global and detailed routing
- the grid sized from the drop map (`runs/power_grid.rst`); sign-off's drop is
  7.82 mV (0.65%) under the workload
- GDS with seal ring and fill; LVS, routing, gate-level bench, equivalence,
  structure, crossings, grid, placement, power and corner checks pass in
  sign-off

Open (also listed in `signoff/pending`):
- timing at sign-off: setup -2.03 ns on 818 endpoints. The placement and tree
  stages time with the platform's wire estimate, 2 ns more hopeful than
  sign-off; global routing's parasitics show -1.06 ns, but that stage repairs
  nothing (its stock repair stopped on DPL-0036 in a trial), and run C's
  routed ECO timed the slow corner without wire load. Since run C the ECO
  reads the slack as sign-off does (-2.034 ns); its routing pass took up
  every net in a trial, so its repair is off (`runs/eco.rst`)
- hold -0.35 ns in func and bist, and -1.66 ns in shift at the tuner inputs'
  D pins
- 53 antenna nets after routing; 426 slew and 38 capacitance misses; 52 clock
  pins over 150 ps, the worst a capture flop in a pin strip on a branch
  buffer 1,000 um away
- the datapath is about 2.7 times the planned instance count (signoff's size
  check passes), and the spine's cells take 72% of the spine against the
  plan's 60%
- the predicted PRS residual has been through the bench, coverage and mutant
  checks only, not through synthesis, the flow, power or IR
- the port registers are not yet held in the west and east edge strips
- the bench's 76-symbol frame runs its idle stretch on a slow core clock
- the macros' clocks are not yet shown balanced against their capture
  registers
- surviving mutants (`runs/mutants.rst`); the bench takes 58 to 60 s when
  it shares the machine with the flow
- main differs from run C in the floorplan check (run on run C's final
  database, where it passes) and the routed ECO stage (tried on run C's routed
  database); neither has been through a whole `make signoff` since

The design is not signed off.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/kariba_bf.toml --only lock,design,bench,mutants`, the core
pipeline unit bench (`sh tests/unit/run_unit.sh`), the flow through global
placement with its own checks (`make ci-flow`), and `signoff run --early` on the
placed database (`make early`). It ends with a line `N passed, N failed`.
A rehearsal of `.ci/run` on a clean clone of commit 5105139, with an empty
home, passed in 19 min 13 s.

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
