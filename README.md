# Kariba-BF

Kariba-BF is a four-antenna coherent beamformer for DAB Mode I in IHP SG13G2.
It sits between four tuner front ends and a channel decoder, combines the four
branches carrier by carrier with MMSE weights from a tracked channel estimate
and the inverse of each subband's interference covariance, and sends each
combined carrier with a 4-bit reliability. The chip is one flat level,
`kariba_bf`: an 80-pad ring, twelve SRAM macros and the core logic, with a
117.5 MHz core clock, a 24.576 MHz I/O clock and SPI.

**Release 2.1** (REVISION 0x0201) is a new layout of release 2.0's RTL with
one more correction of the receive and combining control. At a data symbol
start only the branches that the chip waits for vote and reach the 224 rule,
and an out branch joins only with that symbol's carrier 0, so the PRS carrier
0 of a stray frame on an out branch no longer decides the symbol or drops the
active branches (interface note, section Combining and branches). The bench
runs `sync_loss` and `skew_overflow` test it with a stray frame on one tuner
and with stray frames on two tuners beside a branch loss, and both fail on
release 2.0's RTL. `make signoff` builds this one layout from a clean
checkout and runs its sign-off.

Release 2.1 is not signed off. Run P, one `make signoff` on a clean clone of
commit 10908d0, gave `SIGNOFF FAIL kariba_bf (not signed off): 28 passed;
failed: electrical, record`. Two BIST enable inputs of the macros, on one net,
are over the kit's 1 ns slew limit at the slow corner (1.046 and 1.033 ns),
and the count of endpoints under timing exceptions moved with the RTL change
from the recorded 1,684 to 1,692. Every project check and the BIST window
passed. The slew miss stands in `signoff/pending`, and the record now holds
run P's count (Status).

![Routed layout of release 2.1, run P](runs/run_p_routed.png)

Earlier releases, named by commit since the repository keeps no tags:

| release | REVISION | built as | signed off |
|---|---|---|---|
| 1.0 | 0x0000 | flow of commit 36f85e5 | run G (`runs/run_g.rst`); runs L and N rebuilt it and failed `electrical` and `antenna` |
| 1.1 | 0x0101 | ECO on release 1.0's database (`eco/rev1p1/`) | run K (`runs/run_k.rst`, `runs/eco_rev1p1.rst`) |
| 1.2 | 0x0102 | metal-only ECO on release 1.1's database (`eco/rev1p2/`) | no: run N built it on its own rebuild of 1.0 and 1.1, `SIGNOFF OPEN` on two goals that the sign-off command counts wrongly (`runs/eco_rev1p2.rst`) |
| 2.0 | 0x0200 | run O's flow (commit 6285538) and the routed ECO of commit 4c117ff run on a copy of its routed database | the sign-off steps on that database gave `SIGNOFF PASS`, but no single `make signoff` from a clean checkout was run (`runs/run_o.rst`) |

The ECO releases' scripts stay in `eco/` and run at commit 8d9912f (below,
Building and testing).

## Targets and results

Run P: one `make signoff` on a clean clone of commit 10908d0, synthesis to GDS
with the flow's 8 threads (14 in detailed routing), then `signoff run` in the
`func`, `bist` and `shift` modes at three corners with the project's checks
beside it, and the BIST window's power run. Slow corner is 1.08 V, 125 C with
5% OCV.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns) at the slow corner, every mode | func and bist setup +0.128 ns (slow), hold +0.088 ns (fast); shift setup +13.39 ns, hold +0.088 ns; 79,960 endpoints timed | run P sign-off | met |
| placed slack | within about 5% of the period (-0.43 ns), with the fitted wire estimate | +0.15 ns after placement repair | run P | met |
| setup and hold uncertainty | 3% of each period, 50 ps | in the SDC of every mode; `sdc` check passes | run P sign-off | met |
| outline | die at most 9,272,025 um2 (3,045 um square) | 3,045 um square die; utilisation 59.98% of the core with macros | run P sign-off | met |
| global route | no overflow | 0 | run P | met |
| detailed route | no router violation | 0 after three antenna rounds (64, 2, 0 nets); 8.50 m of wire, 815,495 vias; the routed ECO found no setup or hold miss and kept the routed database | run P | met |
| sign-off routing check | rules, opens, shorts, top layer | passes | run P sign-off | met |
| antennas | none | none; `antenna` passes; the strict deck (diodes counted only where they protect) was not run | run P sign-off | met |
| slew, capacitance | Liberty's and the SDC's limits | 2 pins over at the slow corner in every mode: `A_BIST_EN` of `u_inv` 1.046 ns and of `u_est5` 1.033 ns against 1 ns, one net; none at the other corners, no capacitance or fanout miss | run P sign-off | **missed** (`signoff/pending`) |
| clock slew | 150 ps at the typical corner | worst 100.7 ps | run P sign-off | met |
| static IR drop | 24 mV (2%) at 1.25 times power-virus power, 19.2 mV (1.6%) at that power | virus window (251.6 to 751.6 us of the workload run): 151.1 mW, 8.31 mV on VDD, 6.77 mV on VSS (10.39 mV at 1.25 times, scaled); BIST window 189.2 mW, 9.18 mV on VDD, 7.31 mV on VSS (11.5 mV at 1.25 times) | run P sign-off | met |
| carrier latency | at most 32 core cycles | 29 cycles | `tests/unit` | met |
| throughput | 6,144 I/O cycles per symbol | 6,144 | run P sign-off | met |
| instance count | about 31,000 (estimate); signoff's size bar 93,000 | 86,237 logic cells, 115,599 placed instances | run P sign-off | estimate missed; size check met |
| spine cells | at most 76% of the spine (plan 60%, corrected in the specification) | 74.5% at the floorplan (1,134,296 um2) | run P | met |
| lanes | 3 or 4 from the first synthesis | 3 | first synthesis | set |
| bench | at most 12 runs, under 40 s | 12 runs; their simulation took 40.0 s in run P's sign-off, beside the project's checks | run P sign-off | at the limit |
| coverage | 90% of lines and branches | 99.4% of lines, 99.0% of branches | run P sign-off | met |
| mutants | 85% over all modules, 70% in control | 26 of 30 (86.7%), control 19 of 20 (95%); survivors 5, 11, 19, 25 and 105 (`runs/mutants.rst`) | run P sign-off | met |
| record | main figures within 2% of `runs/signoff.csv` | 19 of 20; `excepted_endpoints` 1,692 against the recorded 1,684 (counts must match), moved by the RTL change; the record now holds 1,692 | run P sign-off | failed in run P, record renewed |
| gate-level bench, BIST on the final netlist | bench on the synthesised and final netlists; BIST on all twelve macros | gatesim passes; `bist_final` passes in 338 s | run P | met |
| equivalence, structure, crossings | | pass on the final netlist; crossings hold `bist_mode` to its synchroniser | run P sign-off | met |
| LVS | layout against the final netlist | passes | run P sign-off | met |
| scan | four chains within 5%, flushed at 25 MHz | 2,342, 2,342, 2,342, 2,341 flops; flush passes on the final netlist | run P | met |
| GDS with seal ring and fill | kit's DRC deck clean | main, density, front, back and wells decks pass; extra rules not run | run P sign-off | met, extra rules not run |

## Status

Release 2.1 changes, against release 2.0, the sequencer's carrier 0
decision (`rtl/carrier_sequencer.sv`), the REVISION value, two placement and
global-route steps of the flow (below), the bench and the documents.

Run P (`runs/run_p.rst`) is `make signoff` on a clean clone of commit
10908d0, with an empty build folder, on a machine of 15 cores and 47 GiB with
no swap. Commits after 10908d0 change only documents, run records, the
record file and the pending list.
- Flow from 13:37 to 15:17, synthesis to GDS: placed slack +0.15 ns, no
  global-route overflow, setup -0.09 ns at the global-route estimate, three
  antenna rounds after detailed routing (64, 2, 0 nets), and the routed ECO
  found no miss (setup +0.128 ns, hold +0.088 ns) and kept the routed
  database.
- The project's checks on the final netlist all passed: unit bench, four-state
  checks on the synthesised and final netlists, floorplan check, scan flush and
  BIST on the final netlist.
- Sign-off, 2,990 s at 12 threads: `SIGNOFF FAIL kariba_bf (not signed off):
  28 passed; failed: electrical, record; not applicable: frozen, rebuilt,
  levels, faults`.
- BIST window (the `bist_pad` run's own window): power and drop pass, 189.2 mW
  and 9.18 mV on VDD, 7.31 mV on VSS.
- The whole run took 160 min; peak memory 39.3 GiB, no swap, with an ECO
  trial of 11.8 GiB beside the sign-off (below).

The two misses:
- `electrical`: one net from a `sg13g2_buf_8` drives `A_BIST_EN` of `u_est4`,
  `u_est5` and `u_inv`, stacked in the east column up to 550 um above it, with
  0.41 pF of wire. At the slow corner the two far pins read 1.046 and 1.033 ns
  against the kit's 1 ns. The flow holds SRAM inputs to 0.6 of the kit's limit
  on its estimates, which did not show this net, and the routed ECO repairs
  setup and hold only. It stands in `signoff/pending` with these figures.
- `record`: `excepted_endpoints` (endpoints under a timing exception) is a
  count, which must equal the record, and the RTL change moved it from 1,684
  to 1,692. `signoff run ... --only exceptions --record` on run P's database
  wrote the new count into `runs/signoff.csv`.

A trial on a copy of run P's routed database ran the routed ECO with one
change that is not in the flow: slew and capacitance misses on the extracted
routes also start `repair_design` against the flow's views. The stage counted
60 pins over their slew limit and 15 over their capacitance limit in those
views, inserted 11 buffers and resized 2 cells, and rerouted 27 touched and
1,053 neighbour nets. Its routing left one Metal2 short between two neighbour
nets, so the stage kept the routed database with the slew miss. A second
trial held every other net and repaired only the nets into SRAM inputs over
their limit: it left the two BIST enables as they were (1.143 and 1.094 ns on
its extraction), since `repair_design` rates a net with its own wire estimate,
and it resized another driver so that setup fell to -1.989 ns. Neither change
is in the flow; a buffer placed by the script beside the far macros' pins is
the next step.

Two first attempts at the same run stopped early and led to the flow's two
changes (`runs/run_p.rst`): CI's placed flow failed the floorplan check on one
`nor4` that the legaliser had put in a macro channel, so placement now moves
such cells past the channel's end; and global routing stopped with EST-0104
after the margin antenna repair ended on a net that it could not mend, so a
placement estimate now clears the parasitic marks that it leaves.

Release 2.0 is not repeated here. Its figures and its sign-off, on run O's
routed database after the routed ECO in a copy rather than in one clean
`make signoff`, are in `runs/run_o.rst`.

Open:
- release 2.1 is not signed off: the `electrical` miss above, which two ECO
  trials on a copy of run P's routed database did not mend
- the bench's twelve runs took 40.0 s together in run P's sign-off, beside
  the project's checks, against the 40 s target
- the PRS that follows the stray frames on tuners 0 and 1 in
  `skew_overflow` is combined from tuner 3 alone, and two of its carriers came
  out 9 and 10 LSB from p, so that PRS is held to the cases' 64 LSB instead of
  the random segments' 8 LSB; the data symbols of the two stray-frame segments
  are counted and their branches read from SYMBOL, not compared with values;
  one variant each (tuner 3 with back-to-back bursts, tuners 0 and 1 with
  300-cycle gaps) and LANES = 3 only
- the setup margin is +0.128 ns at the slow corner, against +0.34 ns in
  release 1.0's runs
- the spine limit of 76% is a change of the plan that has not had the plan's
  review
- mutant 5 (the port's pending lost marker ahead of a carrier word) survives
  with no better test, besides the earlier survivors 11, 19, 25 and control
  105 (`runs/mutants.rst`)
- weaknesses of release 2.0's tests: one variant each for a PRS without frame
  (one tuner), a late frame beat (beat 2), a loss inside carrier 0 (beat 1)
  and a cut symbol (beat 13); only m is written mid-symbol (not n or LOADING);
  one even-subband cut for the partial sums; the PRS at which a branch is
  combined again after a drop by skew or by the larger-group rule is not
  compared in the random segments, since the reference model's sequencer has
  no skew timing or group vote, so only a rejoin after a branch loss has a
  model case
- a carrier that completes in the cycle in which a full receive buffer frees a
  slot, with a lost marker pending, is counted as lost (an overflow) although
  a slot is free; this needs a core clock below its specified rate
- the kit's extra DRC rules and the strict antenna deck were not run on
  release 2.1; `make views` ran on run P's layout (`VIEWS PASSED: 22 files`,
  489 s), so the hand-off views are those of a layout that is not signed off
- the instance count is 2.8 times the requirement's estimate

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/kariba_bf.toml --only lock,design,bench,mutants,coverage`,
the core pipeline unit bench (`sh tests/unit/run_unit.sh`), the reset
synchroniser proof (`make formal`), the flow through
global placement with its own checks (`make ci-flow`), and `signoff run
--early` on the placed database (`make early`). It ends with a line `N
passed, N failed`.
A rehearsal of `.ci/run` on a clean clone of commit e5123bf, with an empty
home, passed (5 passed, 0 failed) in 21 min 27 s. Later commits change only
documents and run records.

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
