# Kariba-BF

Kariba-BF is a four-antenna coherent beamformer for DAB Mode I in IHP SG13G2.
It sits between four tuner front ends and a channel decoder, combines the four
branches carrier by carrier with MMSE weights from a tracked channel estimate
and the inverse of each subband's interference covariance, and sends each
combined carrier with a 4-bit reliability. The chip is one flat level,
`kariba_bf`: an 80-pad ring, twelve SRAM macros and the core logic, with a
117.5 MHz core clock, a 24.576 MHz I/O clock and SPI.

![Routed layout](runs/routed.png)

## Targets and results

Figures come from the runs recorded in `runs/`. Run A is the fourth placement
built again (RTL of commit a33e484, first grid and pad order) and taken through
routing, the final stage, the GDS and a whole `signoff run`
(`runs/first_full_pass.rst`). Run B is `make signoff` on a fresh clone of
commit 4743b47, with the grid sized from the drop map and the supply pads
spread (`runs/power_grid.rst`); later flow commits up to 66e8826 were pulled
into it before the stages that read them. Function figures are from `signoff
run` on the RTL of a33e484 in run A's sign-off and in the CI rehearsal of
commit 711a450. Slow corner is 1.08 V, 125 C with 5% OCV.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns) at the slow corner, every mode | sign-off setup -3.82 ns (func and bist, inverse macro read), hold -2.25 ns at the slow corner (macro address pins), -2.92 ns in shift | run A sign-off | open |
| placed slack | within about 5% of the period (-0.43 ns) | run B: -0.97 ns placed (ideal clocks), -0.38 ns after the tree; run A: -0.67 and -0.15 ns | runs A and B | open at placement |
| setup and hold uncertainty | 3% of each period, 50 ps | in the SDC of every mode; `sdc` check passes | run A sign-off | met |
| starting utilisation | 52% | 52% start, 54.2% placed; core 2,339.5 x 2,336.0 um, die 3,045 um | fourth placement | met |
| global route | no overflow | 0 after 30 extra iterations: run A 27 min, run B 16 min | runs A and B | met |
| sign-off routing check | rules, opens, shorts, top layer | run B: Min_Area markers (16,500 on Metal2) from the ECO writing after extraction, fixed in the flow since; 42 Metal2 spacing markers; 60 bond-pad nets on TopMetal2 | run B sign-off | open |
| detailed route | no router violation | 0: run A 61 min, 7.94 m of wire, 762,857 vias; run B 77 min, 7.98 m, 750,772 vias (14 threads) | runs A and B | met |
| antennas | none | 68 nets (run A), 66 (run B) after detailed routing; not repaired after routing | `signoff --only antenna` | open |
| slew, capacitance | Liberty's and the SDC's limits | run A: 577 pins over slew and 33 over capacitance at the slow corner | run A sign-off | open |
| static IR drop | 19.2 mV (1.6%) at the workload's power; 24 mV at 1.25 times | workload: 7.7 mV on VDD, 6.5 mV on VSS (0.64%) at 138 mW on the committed grid (run B); parallel BIST window: 7.5 mV at 137.3 mW (run B), 11.4 mV at 137.8 mW on the first grid (run A); own map at default activity: 95 mV first grid, 43 mV committed grid | sign-off of runs A and B, `runs/power_grid.rst` | met |
| carrier latency | at most 32 core cycles | 29 cycles (28 at four lanes) | `tests/unit` | met |
| throughput | 6,144 I/O cycles per symbol | 6,144 | `+test=workload` | met |
| instance count | about 31,000 (estimate); signoff's size bar 93,000 | 83,264 after synthesis, buffers and ties aside; 97,682 placed | `signoff --only size` | size check passes; plan missed |
| lanes | 3 or 4 from the first synthesis | 3 | first synthesis | set |
| bench | at most 12 runs, under 40 s | 11 runs; 46 s inside run A's sign-off beside two flow runs, 37.7 s when last timed quiet | `signoff --only bench` | open until timed quiet |
| coverage | 90% of lines and branches | 99.07% of lines, 98.73% of branches | `signoff --only coverage` | met |
| mutants | 26 of 30 over all modules, 14 of 20 in control | passes (CI rehearsal of 711a450) | `signoff --only mutants` | met |
| gate-level bench | bench on the synthesised and final netlists | passes, 22 of 22 | run A sign-off | met |
| equivalence, structure, crossings | | pass on the final netlist | run A sign-off | met |
| grid connectivity | every supply pin on its net | passes after the clock tree's and ECO's cells were joined (9,988 pins on no net before) | run A sign-off | met |
| GDS with seal ring and fill | kit's DRC deck clean, LVS | run A: seal ring, stream-out and fill in 7.5 min; run B likewise (fill alone 279 s). Run A's density deck: Metal2 global density under 35% and 16 windows of Metal2 and Metal3 fill coverage under 25%; the other decks and LVS had not ended | runs A and B sign-off | open |

## Status

The RTL, the reference model and the top-level bench are in at full size, and
the chip has been through every stage once: placement, clock trees, global and
detailed routing without overflow or router violations, the routed ECO, fill,
the GDS with seal ring and metal fill, and a whole `signoff run` in the
`func`, `bist` and `shift` modes at three corners (run A). The release run B
repeats the flow from a fresh clone with the grid sized from the drop map.

RTL freeze: the RTL of commit a33e484. Its synthesised standard-cell area is
1,255,507 um2 (buffers and ties aside), with 1,585,886 um2 of macros; at 52%
utilisation the core is 2,339.8 um square and the die 3,045 um square. An RTL
change from here on needs a reason from a report, a review finding or a
failing test, stated in its commit.

Closed:
- specification, interface, datapath and integration notes, and the review
  table (`doc/`)
- bit-accurate model, generated cases and the eleven-run top-level bench,
  with 99% line and branch coverage and the mutant bars met
- pad ring, macro columns, keep-out, fenced pin strips in the macro channels,
  scan chains, clock trees, global and detailed routing
- the grid sized from the drop map: 95 mV to 43 mV at default activity, by
  spreading the supply pads and halving the TopMetal1 pitch; sign-off's drop is
  7.7 mV (0.64%) under the workload and 7.5 mV under parallel BIST, against
  19.2 mV (`runs/power_grid.rst`)
- GDS with seal ring and fill; gate-level bench, equivalence, structure,
  crossings, grid, placement, power and corner checks pass in sign-off

Open (also listed in `signoff/pending`):
- timing at sign-off: the macros' clocks pass the wrappers' `sg13g2_slgcp_1`
  gates with 2.5 ns edges and reach the inverse macro 0.9 ns after the
  registers, so its read misses setup by 3.82 ns and its address pins miss
  hold by 2.25 ns; shift mode misses hold by 2.92 ns. The flow's own routed
  slack (+1.84 ns) disagrees with sign-off's and is being traced
- slew and capacitance misses (the flow's 1.5 ns transition bound)
- 66 to 68 antenna nets after routing: the routed ECO's repair stops on
  DPL-0036 with diodes and on DRT-1010 with jumpers
- routing check: Min_Area markers from the ECO's lost patches (fixed in the
  flow, not yet through a whole run), 42 Metal2 spacing markers, and the 60
  bond-pad connections on TopMetal2
- DRC density (Metal2 and Metal3 fill) on run A; DRC, LVS, the RTL match and
  the mutation check of both runs had not ended at commit 02e878a, so neither
  run has a whole verdict
- two nets without full parasitics in run A (run B passes), five clock pins
  over 150 ps of slew in run B
- the grid's drop is within its limit in sign-off (0.64% under the workload),
  but the project's own map at the tool's default activity, which draws about
  four times the workload's power, still shows a floor of 17 to 40 mV that is
  not yet understood
- the datapath is about 2.7 times the planned instance count (signoff's size
  check passes), and the spine's cells take 72% of the spine against the
  plan's 60%
- the PRS residual fix of the second review costs suppression in short frames
  at m = 0 (12.3 dB to 2.0 dB combined SINR in the interferer case)
- the port registers are not yet held in the west and east edge strips
- the bench's 76-symbol frame runs its idle stretch on a slow core clock
- the clock tree does not balance the macros against their capture registers
- surviving mutants (runs/mutants.rst); the bench's 40 s budget to be timed on
  a quiet machine

The design is not signed off.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/kariba_bf.toml --only lock,design,bench,goals,mutants`, the core
pipeline unit bench (`sh tests/unit/run_unit.sh`), the flow through global
placement with its own checks (`make ci-flow`), and `signoff run --early` on the
placed database (`make early`). It ends with a line `N passed, N failed`.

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
