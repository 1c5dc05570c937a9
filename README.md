# Kariba-BF

Kariba-BF is a four-antenna coherent beamformer for DAB Mode I in IHP SG13G2.
It sits between four tuner front ends and a channel decoder, combines the four
branches carrier by carrier with MMSE weights from a tracked channel estimate
and the inverse of each subband's interference covariance, and sends each
combined carrier with a 4-bit reliability. The chip is one flat level,
`kariba_bf`: an 80-pad ring, twelve SRAM macros and the core logic, with a
117.5 MHz core clock, a 24.576 MHz I/O clock and SPI.

![Placed layout](runs/placed.png)

## Targets and results

Figures are from the runs recorded in `runs/`. The placement figures come from
the third placement (RTL of commit a33e484, flow of commit a724e2e); the
function figures from `signoff run --only bench,coverage,mutants,size` on
commit a33e484 with the bench of 459ed62. Slow corner is 1.08 V, 125 C with
5% OCV.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns) at the slow corner, every mode | WNS -1.28 ns, TNS -242 ns after placement (target about -0.43 ns) | third placement | open |
| setup and hold uncertainty | 3% of each period, 50 ps | in the SDC of every mode | `signoff --early` | met in the constraints |
| tuner inputs | 16 ns max, 2 ns min on `clk_io` | constrained; met after placement | third placement | met before the clock tree |
| decoder outputs | 20 ns into 10 pF | +13.06 ns slack after placement | third placement | met before the clock tree |
| SPI | 20 ns in, 22 ns out | +24.36 ns slack after placement | third placement | met before the clock tree |
| starting utilisation | 52% | 52% start; core 2,339.8 um, die 3,045 um | third placement | met |
| carrier latency | at most 32 core cycles | 29 cycles (28 at four lanes) | `tests/unit` | met |
| throughput | 6,144 I/O cycles per symbol | 6,144 | `+test=workload` | met |
| instance count | about 31,000 (estimate); signoff's size bar 93,000 | 83,264 after synthesis, buffers and ties aside; 95,614 placed | `signoff --only size`, third placement | size check passes; plan missed |
| lanes | 3 or 4 from the first synthesis | 3 | first synthesis | set |
| bench | at most 12 runs, under 40 s | 11 runs, 37.7 s | `signoff --only bench` | met |
| coverage | 90% of lines and branches | 99.07% of lines, 98.73% of branches | `signoff --only coverage` | met |
| mutants | 26 of 30 over all modules, 14 of 20 in control | 24 of 30, 16 of 20 | `signoff --only mutants` | open |
| static IR drop | 24 mV per rail at 1.25 times the virus power | not run | | open |
| memory BIST on the netlist | passes on all twelve macros | passes on the second placement's netlist (`scripts/netsim_bist.sh`) | netlist simulation | open on the final netlist |
| scan | four chains within 5%, flushed | 2114/2113/2113/2113 flops, flushed at 25 MHz on the second placement's netlist | `scripts/netsim_scan.sh` | open on the final netlist |
| timing in every mode after the last grid change | | not run | | open |
| GDS with seal ring and fill | | scripts in place; fill passed the kit's density rules on a placed test layout | GDS finishing | open (no routed database yet) |

## Status

The RTL, the reference model and the top-level bench are in at full size.
`signoff run --only lock,design,bench,goals,coverage,size` passes, the core
pipeline unit bench passes bit for bit against the model, and the flow runs
through placement on the designed floorplan with its CI gate and
`signoff run --early` passing. Later stages are scripted (clock tree with the
SDC read again, global route with macro antenna diodes, seal ring, stream-out
and fill, `make signoff`) but no database has been routed yet.

Closed:
- specification, interface, datapath and integration notes, and the review
  table (`doc/`)
- bit-accurate model, generated cases and the eleven-run top-level bench,
  under 40 s, with 99% line and branch coverage
- pad ring, macro columns, keep-out, blocked macro channels, first power grid
  and scan chains through placement
- netlist simulations for the scan flush, the four-state reset check and
  gate-level BIST, each seen to fail on a broken netlist

Open (also listed in `signoff/pending`):
- slow-corner WNS after placement is -1.28 ns against about -0.43 ns, on the
  lanes' operand crossbar, whose wires cross a 650 um spine
  (`runs/third_placement.rst`)
- the chip is about 2.7 times the planned instance count (signoff's size
  check passes), and the spine's cells take 72% of the spine against the
  plan's 60% (the floorplan check runs at 75%)
- the mutation check catches 24 of 30 mutants over all modules (26 needed)
- the PRS residual fix of the second review costs suppression in short frames
  at m = 0: the interferer case falls from 12.3 dB to 2.0 dB combined SINR
- the port registers are not yet held in the west and east edge strips
- the bench's 76-symbol frame runs with the branches disabled and a slow core
  clock through its idle stretch, so the core's own count to symbol 76 is not
  read back at speed
- global routing of the third placement still overflows (about 11,000 after
  15 extra iterations), mostly upright wires over the macro columns
  (`runs/route_trial.rst`); detailed routing, IR drop, GDS, gate-level
  simulation on the final netlist and the full sign-off run have not run
- the clock tree clocks the macros about 2.9 ns ahead of the registers; the
  balancing against the capture flops that the specification asks for is not
  done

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
| `make final` | final report, seal ring, stream-out and fill (`flow/scripts/finish_gds.sh`) |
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
