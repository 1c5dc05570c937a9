# Kariba-BF

Kariba-BF is a four-antenna coherent beamformer for DAB Mode I in IHP SG13G2.
It sits between four tuner front ends and a channel decoder, combines the four
branches carrier by carrier with MMSE weights from a tracked channel estimate
and the inverse of each subband's interference covariance, and sends each
combined carrier with a 4-bit reliability. The chip is one flat level,
`kariba_bf`: an 80-pad ring, twelve SRAM macros and the core logic, with a
117.5 MHz core clock, a 24.576 MHz I/O clock and SPI.

**Release 2.3** (REVISION 0x0203) is a new layout of release 2.2's RTL with
one rule of the sequencer corrected (specification, section Schedule and
latency, and interface note, section Combining and branches). A branch that
is enabled again and then delivers a lost marker, after a sync loss or a
branch loss of its tuner, is now out from that marker on, as an active branch
is, so the next symbol starts from the other branches without a wait.
Release 2.2 discarded the marker and kept waiting for the branch, so a sync
loss dropped the three other branches and sent a stray PRS in place of the
next data symbol, and a branch loss held the next start for about 910 I/O
cycles. The last segment of the bench run `skew_overflow` tests this (a
branch loss of tuner 2 and a sync loss of tuner 0, each late in the tuner's
own l = 3 after its branch was enabled again behind it) and fails on release
2.2's RTL. `make signoff` builds this one layout from a clean checkout and
runs its sign-off.

Release 2.3 is signed off. Run AE (`runs/run_ad.rst`), one `make signoff`
on a clean clone of commit c9bf958, gave `SIGNOFF PASS kariba_bf: 30
passed`: timing in every mode and corner (setup +0.241 ns at the slow
corner, hold +0.084 ns at the fast), DRC, LVS, routing, antennas, slew and
capacitance, the static drop, coverage, mutants and the record. The
project's checks beside the sign-off and the BIST window's power run passed,
and `make views` built and read back the hand-off views from its layout.
Run AD, of commit ff7e5f8, laid out the same netlist the same way, but its
route stage left six Metal4 shorts between one net and a receive buffer
macro's VDD pins, which its routed ECO kept, so its sign-off failed
`routing`, `lvs` and `record`. Its GDS must not be used. The routed ECO of
commit 88f8161 routes such a net and its neighbours again, and commit
c9bf958 puts release 2.3's count of excepted endpoints (1,684) in the
record. Since run AE, commits change only documents and run records.

![Routed layout of release 2.3, run AE](runs/run_ae_routed.png)

Earlier releases, named by commit since the repository keeps no tags:

| release | REVISION | built as | signed off |
|---|---|---|---|
| 1.0 | 0x0000 | flow of commit 36f85e5 | run G (`runs/run_g.rst`); runs L and N rebuilt it and failed `electrical` and `antenna` |
| 1.1 | 0x0101 | ECO on release 1.0's database (`eco/rev1p1/`) | run K (`runs/run_k.rst`, `runs/eco_rev1p1.rst`) |
| 1.2 | 0x0102 | metal-only ECO on release 1.1's database (`eco/rev1p2/`) | no: run N built it on its own rebuild of 1.0 and 1.1, `SIGNOFF OPEN` on two goals that the sign-off command counts wrongly (`runs/eco_rev1p2.rst`) |
| 2.0 | 0x0200 | run O's flow (commit 6285538) and the routed ECO of commit 4c117ff run on a copy of its routed database | the sign-off steps on that database gave `SIGNOFF PASS`, but no single `make signoff` from a clean checkout was run (`runs/run_o.rst`) |
| 2.1 | 0x0201 | flow of commit 610d1c0 (run Z) | no: setup -0.019 ns at the slow corner on 3 endpoints, every other check passed (`runs/run_z.rst`) |
| 2.2 | 0x0202 | flow and routed ECO of commit 09ddf8c (run AC) | no: `record` alone failed, on the count of excepted endpoints (1,700 against the 1,684 then recorded), every check of the layout passed (`runs/run_aa.rst`) |

The ECO releases' scripts stay in `eco/` and run at commit 8d9912f (below,
Building and testing).

## Targets and results

Run AE: one `make signoff` on a clean clone of commit c9bf958, synthesis to
GDS with the flow's 8 threads (14 in detailed routing), the routed ECO, then
`signoff run` in the `func`, `bist` and `shift` modes at three corners with
the project's checks beside it, and the BIST window's power run. Slow corner
is 1.08 V, 125 C with 5% OCV.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns) at the slow corner, every mode | func and bist setup +0.241 ns, hold +0.084 ns (fast); shift setup +13.5 ns, hold +0.084 ns; 80,212 endpoints timed | run AE sign-off | met |
| placed slack | within about 5% of the period (-0.43 ns), with the fitted wire estimate | +0.12 ns after placement repair | run AE | met |
| setup and hold uncertainty | 3% of each period, 50 ps | in the SDC of every mode; `sdc` check passes | run AE sign-off | met |
| outline | die at most 9,272,025 um2 (3,045 um square) | 3,045 um square die; utilisation 60.4% of the core with macros | run AE sign-off | met |
| global route | no overflow | 0 | run AE | met |
| detailed route | no router violation | six Metal4 shorts with VDD on one net after two antenna rounds (76, 3 nets), which the routed ECO routed again with 20 neighbours, leaving no marker on them; 8.61 m of wire, 821,131 vias | run AE | met after the ECO |
| sign-off routing check | rules, opens, shorts, top layer | 0 opens, shorts and rule violations | run AE sign-off | met |
| antennas | none | none; the strict deck (diodes counted only where they protect) was not run | run AE sign-off | met |
| slew, capacitance | Liberty's and the SDC's limits | no pin over in any mode or corner; SRAM inputs at most 0.667 of the kit's limits on the routed database | run AE sign-off | met |
| clock slew | 150 ps at the typical corner | worst 61.7 ps | run AE sign-off | met |
| static IR drop | 24 mV (2%) at 1.25 times power-virus power, 19.2 mV (1.6%) at that power | virus window (251.6 to 751.6 us of the workload run): 152.6 mW, 8.30 mV on VDD, 6.86 mV on VSS; BIST window (271.1 to 315.9 us of the `bist_pad` run) 190.0 mW, 9.22 mV on VDD, 7.57 mV on VSS | run AE sign-off | met |
| carrier latency | at most 32 core cycles | 29 cycles | `tests/unit` | met |
| throughput | 6,144 I/O cycles per symbol | 6,144 | run AE sign-off | met |
| instance count | about 31,000 (estimate); signoff's size bar 93,000 | 88,094 logic cells, 117,406 placed instances | run AE sign-off | estimate missed; size check met |
| spine cells | at most 76% of the spine (plan 60%, corrected in the specification) | 76.0% at the floorplan (1,157,360 um2 of the 1,157,400 that 76% allows) | run AE | met, with 40 um2 to spare |
| lanes | 3 or 4 from the first synthesis | 3 | first synthesis | set |
| bench | at most 12 runs, under 40 s | 12 runs; their simulation took 46 s in run AE's sign-off | run AE sign-off | **missed** |
| coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches | run AE sign-off | met |
| mutants | 85% over all modules, 70% in control | 26 of 30 (86.7%), control 19 of 20 (95%); survivors 6, 11, 19, 25 and 105 (`runs/mutants.rst`) | run AE sign-off | met |
| record | main figures within 2% of `runs/signoff.csv` | 20 of 20 | run AE sign-off | met |
| gate-level bench, BIST on the final netlist | bench on the synthesised and final netlists; BIST on all twelve macros | gatesim passes; `bist_final` passes in 408 s | run AE | met |
| equivalence, structure, crossings | | pass on the final netlist | run AE sign-off | met |
| LVS | layout against the final netlist | passes | run AE sign-off | met |
| scan | four chains within 5%, flushed at 25 MHz | 2,350, 2,350, 2,350, 2,349 flops; flush passes on the final netlist | run AE | met |
| GDS with seal ring and fill | kit's DRC deck clean | main, density, front, back and wells decks pass; the extra rules were not run; TM2.bR, which the kit's deck as installed does not report, 0 markers (`scripts/tm2_wide_space.py`); the fill stage's pSD band check passes | run AE sign-off and project checks | met; extra rules not run |

## Status

Release 2.3 changes, against release 2.2, the sequencer's fetched-word rule
(`rtl/carrier_sequencer.sv`), the REVISION value, the bench (the last
segment of `skew_overflow`), the record's count of excepted endpoints (run
AD's 1,684), a step of the routed ECO for the route stage's markers, and the
documents.
Release 2.2 changed, against release 2.1, a sequencer rule, the bench and
two steps of the routed ECO: a net that the route stage leaves over the
antenna ratio is a miss that the ECO mends, and a net that loses its wires in
one of the ECO's routing passes is routed
again. The flow's steps beyond the stock flow are:
- placement moves cells that are neither repeaters nor macro logic out of the
  macro channels;
- global routing clears the parasitic marks that an unfinished margin antenna
  repair leaves;
- the flow's Liberty copies of the SRAM views scale every input limit by 0.6,
  the 1 ns BIST enable and delay inputs too (`scripts/flow_sram_lib.py`);
- the clock reach step after the tree also buffers a scan lockup latch that
  the tree hangs far from its driver;
- the shift constraints' hold exception from the SPI configuration words ends
  at the core's register data pins, so a chain that ends on one of them keeps
  its `scan_out` hold check;
- the routed ECO puts a buffer beside each SRAM input over 0.9 of the kit's
  slew limit and half way along each net that the route stage leaves over
  the antenna ratio, repairs setup (sizing, no pin swaps) and hold, legalises with
  every unchanged cell locked, frees the neighbour nets only of new and moved
  cells, frees the signal nets that the route stage's last markers name and
  the nets within 10 um of those markers, gives diodes to the nets that it routes over the antenna ratio, and
  after a routing pass that leaves markers on its own nets, or nets without
  wires that had them on the routed database, frees those nets (fixed ones
  get back their global routes, and from the second round the nets within
  10 um of a marker, and a diode beside such a marker is moved), in up to
  three rounds; it reads each pass's own markers as those
  beyond the pass before, since the router carries earlier markers into each
  report, and keeps the routed database when markers stay on its own nets or
  its result is worse than the routed database;
- the core ring's TopMetal2 lines (south and north sides) stand 5 um apart and
  2.5 um from the core, as the kit's rule TM2.bR wants beside a line wider
  than 5 um; the TopMetal1 lines keep 3 um and 4.5 um, so no shape below
  TopMetal1 moves (`flow/scripts/pdn.tcl`);
- the fill stage removes the hard placement blockages but the monitor's
  keep-out before filler placement, so that every site of every row outside
  the keep-out is filled, puts a one-site filler into any hole of one site
  left in the pSD band that two rows draw along their shared VSS rail, and
  fails on such a hole or on a free site between two cells of a row (the
  kit's rule pSD.b; `flow/scripts/tap_band.tcl`); the routed ECO does the
  same after its filler placement.

Run AE is `make signoff` on a clean clone of commit c9bf958, with an empty
build folder, on a machine of 15 cores and 47 GiB with no swap, from 02:21,
with the last hour of run AD's sign-off beside its start. It placed and
routed as run AD, byte for byte up to the routed database. The routed ECO
read setup +0.241 ns and hold +0.082 ns and the route stage's six markers,
freed the one net that they name and 20 nets within 10 um of them, and routed
them again with no marker on them and no antenna; the slack stayed.
`SIGNOFF PASS kariba_bf: 30 passed`.
- Passed: timing in `func`, `bist` and `shift` at three corners (setup
  +0.241 ns in `func` and `bist` at the slow corner, from the inverse unit's
  `working[135]` to lane 0's `product_rows_q[136]`; hold +0.084 ns at the
  fast corner; 80,212 endpoints timed), DRC (main, density, front, back and
  wells decks), LVS (25 items), routing, antennas, every slew, capacitance and
  fanout item, clocks (worst clock slew 61.7 ps), power 152.6 mW, static drop
  8.30 mV on VDD and 6.86 mV on VSS, coverage 99.5% of lines and 99.1% of
  branches, mutants 26 of 30 and 19 of 20, the record (20 of 20), gate-level
  bench, equivalence, crossings, structure and the rest.
- Layout rules that sign-off does not show: `scripts/tm2_wide_space.py` on
  the final GDS, 0 markers; the fill stage's pSD band check passed in the fill
  stage and after the ECO's filler placement.
- Project checks on the final netlist: unit bench 18 s, TM2.bR check 6 s,
  four-state checks 34 s and 36 s, floorplan check 40 s, scan flush 141 s,
  BIST on the final netlist 408 s, all passed. The BIST window's power and drop
  passed (190.0 mW, 9.22 mV on VDD, 7.57 mV on VSS).
- `make views` in run AE's clone, after its `make signoff`: `VIEWS PASSED:
  22 files`, 559 s.

Run AD (`runs/run_ad.rst`), `make signoff` of commit ff7e5f8, built the same
netlist with the same placement and routing. Its routed ECO looked only at
timing, slew and antennas and kept the route stage's six Metal4 shorts, so
its sign-off failed `routing` and `lvs` on the short at x = 527 um, and
`record` on 1,684 excepted endpoints against release 2.2's 1,700, which
commit 85dbb3c had put in the record. Release 2.2's runs (AA to AC) are in
`runs/run_aa.rst`.

Release 2.1's runs (P to Z) are in `runs/runs.rst` and their records; its
last, run Z, missed setup by 0.019 ns on the routing that runs T, W, X and Z
shared. Release 2.0's figures and sign-off are in `runs/run_o.rst`.

Open:
- the route stage of runs AD and AE left six Metal4 shorts between one net
  and an SRAM macro's VDD pins, where the net came down from Metal5 inside the
  macro's outline; the routed ECO mends such markers afterwards, but the route
  stage itself does not keep wires out of the macro's edge, and why the router
  left them through its last passes was not studied
- the routed ECO's router lists 112 spacing markers among wires that it did
  not route in run AE (sign-off's DRC on the GDS passes)
- the bench's twelve runs took 46 s together in run AE's sign-off (56 s in
  run AC's, beside other work), against the 40 s target; run alone, `skew_overflow` takes about
  9 s more with the segment that enables a branch behind its lagging tuner
  (13.0 s to 22.4 s), and about 7 s more again with the lost-marker segment
  after it (23.2 s to about 30 s, 13 ms simulated against 9 ms)
- the segment of `skew_overflow` that enables a branch behind its lagging
  tuner tries two points only (tuner 1 144 carriers late, with the enable
  write's edge 32 about 440 cycles before its carrier 0, and tuner 3 190
  carriers late, about 620 cycles before), at a fixed clock phase and
  LANES = 3 only; of its checks only the STATUS reads and the
  SYMBOL read in l = 4 fail on release 2.1's RTL, while the SYMBOL read in
  l = 3 and the decoder's symbol counts pass on both
- the lost-marker segment after it tries one branch loss (tuner 2 150
  carriers late, `valid` low 700 carriers before the end of its l = 3) and
  one `frame` (tuner 0 190 carriers late, 239 carriers before the end), at
  the same write positions, clock phase and LANES = 3 only. Whether
  `dropout` is set for the lost branch is not judged
- the PRS that follows the stray frames on tuners 0 and 1 in
  `skew_overflow` is combined from tuner 3 alone, and two of its carriers came
  out 9 and 10 LSB from p, so that PRS is held to the cases' 64 LSB instead of
  the random segments' 8 LSB; the data symbols of the stray-frame segments are
  counted and their branches read from SYMBOL, not compared with values; one
  variant each (tuner 3 with back-to-back bursts, tuners 0 and 1 with
  300-cycle gaps, tuner 1 32 symbols ahead, tuner 2 dropped by skew then a
  late `frame`) and LANES = 3 only. A branch loss after a skew drop (in place
  of the late `frame`) has no test of its own. The rejoin PRS of the last
  `sync_loss` segment is not compared with values, and the start of l = 4
  without a wait is judged only from SYMBOL, since the start-up frame sends
  nothing to the decoder. With `SEED=7` the `sync_loss` run fails on one PRS
  carrier 9 LSB from p in the stray-frame segment (run again on release
  2.2's RTL: the same carrier)
- the spine limit of 76% is a change of the plan that has not had the plan's
  review; release 2.3's spine cells fill 76.0% at the floorplan
  (1,157,360 um2 of 1,157,400), 40 um2 under the limit
- mutant 6 (the port's pending lost marker ahead of a carrier word) survives
  with no better test, besides the earlier survivors 11, 19, 25 and control
  105 (`runs/mutants.rst`); runs AC and AE drew the same five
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
- the kit's extra DRC rules did not run on release 2.3's GDS
  (`signoff/kariba_bf_extra.toml` takes over four hours on the whole die);
  the fill stage's pSD band check, which stands for the extra rule pSD.b
  found on release 2.1, passed in run AE's fill stage and ECO. The strict
  antenna deck was not run
- the nets that lost their wires in the routed ECO's trial on run AA's
  database had neither wires nor guides after the antenna round; which step
  took them is not known, and the ECO now routes such nets again
- the instance count is 2.8 times the requirement's estimate
## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/kariba_bf.toml --only lock,design,bench,mutants,coverage`,
the core pipeline unit bench (`sh tests/unit/run_unit.sh`), the reset
synchroniser proof (`make formal`), the layout rule scripts on their bad
inputs (`tests/layout_rules/run.sh`), the flow through global placement with
its own checks (`make ci-flow`), the pSD band check on the placed database
filled the fill stage's way and with one filler taken out
(`tests/layout_rules/tap_band.tcl`), and `signoff run --early` on the placed
database (`make early`). It ends with a line `N passed, N failed`.
A rehearsal of `.ci/run` on a clean clone of commit 160312c (release 2.3,
after run AE), with an empty home, passed (7 passed, 0 failed) in 31 min 35 s
with nothing beside it. Later commits change this README only.

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis and scan replacement |
| `make floorplan` | pad ring, macro placement, keep-out, first power grid |
| `make place` | placement, scan stitching, setup repair and the placed timing report |
| `make cts`, `make route` | clock trees with the SDC read again, then global and detailed routing with up to three rounds of antenna repair |
| `make eco` | routed slack with extracted parasitics read per corner as sign-off scales them; with `ECO_REPAIR=1` (the default), a buffer beside each SRAM input over 0.9 of the kit's slew limit and half way along each net over the antenna ratio, the nets that the route stage's markers name and their neighbours freed, setup and hold repair and incremental routing passes over the nets it changed, with clean-up rounds for markers on those nets and for nets that lost their wires, and diodes for nets over the antenna ratio, keeping the routed database if a pass fails, markers stay on its nets or the result is worse in setup, hold or SRAM slew; the worst setup paths before and after are in `reports/.../5_eco_timing_routed.rpt` and `5_eco_timing.rpt` |
| `make final` | final report, seal ring, stream-out and fill (`flow/scripts/finish_gds.sh`) |
| `make ir-map IR_DB=4_cts.odb [IR_PDN=grid.tcl] [IR_PAD_SLOTS=1]` | static drop fed at the supply pads on a stage's database, optionally with another grid or pad order |
| `make signoff` | the whole flow, `signoff run signoff/kariba_bf.toml` against the committed record (with no rows yet it records the first), the project's netlist checks on the final netlist beside it, the BIST-window power run, and the machine's memory sampled (`scripts/signoff_steps.sh`, `scripts/memory_sampler.py`) |
| `make record` | as `make signoff`, but the sign-off run renews its rows of `runs/signoff.csv` |
| `make views` | the hand-off views, each read back (`scripts/views/`), in `build/views` (GDS, LEF, Liberty per corner, netlists, SPEF, mode SDCs, BIST and scan logs, drop reports, manifest) |
| `signoff run signoff/kariba_bf_extra.toml --only drc --out DIR` | the kit's extra DRC rules on the final GDS, which the release configuration leaves out |
| `python3 scripts/memory_sampler.py summary CSV` | peak memory of a sampled run (`make signoff` writes `build/signoff_steps/memory.csv`) |
| `python3 scripts/drc_window.py GDS X Y [--half 25]` | the kit's main deck and extra rules on a window of a GDS round (X, Y) um, flat; markers within 3 um of the window's edge are listed and not counted |
| `python3 scripts/tm2_wide_space.py GDS` | the kit's rule TM2.bR on a whole GDS, which the kit's deck as installed does not report; `make signoff` runs it on the final GDS |
| `DB=ODB openroad -exit -no_init scripts/check_tap_band.tcl` | the fill stage's pSD band check on a database |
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
| `tests/layout_rules/` | the layout rule scripts on their bad inputs, and the pSD band check on a placed database |
| `tests/cases/` | bench stimulus and expected outputs, generated by `model/make_cases.py`; in `memory/`, three bad sample files on which the memory summary fails; in `psd_notch/` and `tm2_wide_space/`, generators of the layout rule scripts' bad inputs |
| `eco/rev1p1/`, `eco/rev1p2/` | releases 1.1 and 1.2: RTL and bench patches, the ECO scripts and their picture scripts (run at commit 8d9912f) |
| `model/` | bit-accurate reference model, schedule and table generators |
| `flow/` | flow configuration, constraints by mode, per-stage scripts |
| `scripts/` | floorplan and scan check, CI and sign-off steps, netlist simulations |
| `signoff/` | sign-off configurations (shared part in `kariba_bf.common.toml`, those of releases 1.1 and 1.2 kept for commit 8d9912f) and the locked limits |
| `doc/` | specification, interface, datapath, review table, integration notes |
| `runs/` | run table, run records and the layout pictures |
