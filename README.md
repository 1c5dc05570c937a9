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
the second placement, a clean run of `.ci/run` on commit 7dbfc9c. Slow corner is
1.08 V, 125 C with 5% OCV.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns) at the slow corner, every mode | WNS -6.75 ns, TNS -10,027 ns after placement | second placement | open |
| setup and hold uncertainty | 3% of each period, 50 ps | in the SDC of every mode | `signoff --early` | met in the constraints |
| tuner inputs | 16 ns max, 2 ns min on `clk_io` | constrained; met after placement | first placement | met before the clock tree |
| decoder outputs | 20 ns into 10 pF | met after placement | first and second placement | met before the clock tree |
| SPI | 20 ns in, 22 ns out | `spi_miso` +20.08 ns slack | first placement | met before the clock tree |
| starting utilisation | 52% | 52% start, 53.9% placed | second placement | met |
| carrier latency | at most 32 core cycles | 29 cycles (28 at four lanes) | `tests/unit` | met |
| throughput | 6,144 I/O cycles per symbol | 6,144 | `+test=workload` | met |
| instance count | about 31,000 (estimate) | 82,027 after synthesis without ABC buffers, 94,011 placed | second placement | open |
| lanes | 3 or 4 from the first synthesis | 3 | first synthesis | set |
| static IR drop | 24 mV per rail at 1.25 times the virus power | not run | | open |
| memory BIST | passes on all twelve macros on the final netlist | passes on RTL (`+test=bist_pad`, `+test=bist_spi`) | top-level bench | open on the netlist |
| timing in every mode after the last grid change | | not run | | open |
| GDS with seal ring and fill | | not run | | open |

## Status

The RTL, the reference model and the top-level bench are in at full size.
`signoff run --only lock,design,bench,goals` passes, the core pipeline unit bench
passes bit for bit against the model, and the flow runs through placement on
the designed floorplan with its CI gate and `signoff run --early` passing.

Closed:
- specification, interface, datapath and integration notes, and the review
  table (`doc/`)
- bit-accurate model, generated cases and the eleven-run top-level bench
- pad ring, macro columns, keep-out, first power grid and scan chains through
  placement

Open (also listed in `signoff/pending`):
- the chip is about 2.6 times the planned instance count, and the spine's cells
  take 72% of the spine against the plan's 60% (the floorplan check runs at 75%)
- slow-corner timing after placement misses by 6.75 ns, on datapath paths that
  the flow left with 2 ns edges (the SDC sets no maximum transition; a 0.75 ns
  limit in every mode made repair too slow) and on a few deep paths still to be
  pipelined
- the mutation check catches 23 of 30 mutants over all modules (26 needed);
  the survivors are listed in `runs/mutants.rst` and need better tests
- after a quarter-turn channel rotation across the null symbol, the PRS
  residual puts the wanted signal into the covariance, and 5 of 1,536 carriers
  of the next symbol decide wrongly (the model's directed check fails)
- the port registers are not yet held in the west and east edge strips
- the bench's 76-symbol frame runs with the branches disabled, so the core's
  own count to symbol 76 is not read back, and the eleven runs take 57 s on a
  loaded machine against the 40 s budget
- clock trees, routing, IR drop, GDS, gate-level simulation, coverage and the
  full sign-off run have not been run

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
| `make place` | placement, scan stitching and the placed timing report |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `bash tb/run.sh [run ...]` | the top-level bench in Verilator, all runs or the named ones |
| `python3 model/make_cases.py` | regenerates the bench cases from the reference model |

`build/` holds every generated file. It may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in
`$PDK_ROOT`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`lane_microcode*.sv` and `prs_table.sv` are generated by `model/`) |
| `tb/` | top-level self-checking bench |
| `tests/unit/` | core pipeline unit bench (latency and bit-exact output) |
| `tests/cases/` | bench stimulus and expected outputs, generated by `model/make_cases.py` |
| `model/` | bit-accurate reference model, schedule and table generators |
| `flow/` | flow configuration, constraints by mode, per-stage scripts |
| `scripts/` | floorplan and scan check, CI steps |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, datapath, review table, integration notes |
| `runs/` | run table, run records and the layout picture |
