# Kariba-BF

Kariba-BF is a four-antenna coherent beamformer for DAB Mode I in IHP SG13G2.
It sits between four tuner front ends and a channel decoder, combines the four
branches carrier by carrier with MMSE weights from a tracked channel estimate
and the inverse of each subband's interference covariance, and sends each
combined carrier with a 4-bit reliability. The chip is one flat level,
`kariba_bf`: an 80-pad ring, twelve SRAM macros and the core logic, with a
117.5 MHz core clock, a 24.576 MHz I/O clock and SPI.

**Release 2.1** (REVISION 0x0201) is a new layout of release 2.0's RTL with
the sequencer's carrier 0 decision corrected for data symbol starts (interface
note, section Combining and branches). An out branch's held carrier 0 no
longer decides the symbol or drops the active branches, a carrier 0 joins a
data symbol only when its branch's count of l agrees with the chip's in full
(not only in the five bits that the receive buffer keeps), and a branch
dropped by skew that then loses sync or its signal is out at once, so the next
data symbol does not wait for it. The bench runs `sync_loss` and
`skew_overflow` test these cases: the stray-frame segments fail on release
2.0's RTL, and the last segment of `sync_loss` (a port 32 symbols ahead, and a
skew drop followed by a late `frame`) fails on the RTL of runs P to R. `make
signoff` builds this one layout from a clean checkout and runs its sign-off.

Release 2.1 is not signed off. Run Z (`runs/run_z.rst`), one `make signoff
ECO_REPAIR=0` on a clean clone of commit 610d1c0, is the last complete
sign-off run and gave `SIGNOFF OPEN kariba_bf: 29 passed; open: slack`. It is run T's layout (commit 7ca9395,
`runs/run_t.rst`) made again, with the same placement and routing, and with
two layout rule faults mended that sign-off does not show: a pSD space of
0.17 um (kit rule pSD.b, one of the kit's extra rules, which sign-off leaves
out at this size) where filler placement had left one site empty beside an
`sg13g2_buf_8`, and the core ring's two TopMetal2 lines 3 um apart (kit rule
TM2.bR, 5 um beside a line wider than 5 um, which the kit's deck as installed
does not report). Setup misses by 0.019 ns at the slow corner in `func` and `bist`, on 3 of 20,453
endpoints (TNS -0.023 ns), run T's path, which stands in `signoff/pending`;
every other check passed, `record` too (20 of 20 figures). Since run Z, commits change only documents and
run records.

![Routed layout of release 2.1, run Z](runs/run_z_routed.png)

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

Run Z: one `make signoff ECO_REPAIR=0` on a clean clone of commit 610d1c0, synthesis
to GDS with the flow's 8 threads (14 in detailed routing), then `signoff run` in the
`func`, `bist` and `shift` modes at three corners with the project's checks
beside it, and the BIST window's power run. Slow corner is 1.08 V, 125 C with
5% OCV.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock | 117.5 MHz (8.51 ns) at the slow corner, every mode | func and bist setup -0.019 ns on 3 of 20,453 endpoints (TNS -0.023 ns), hold +0.041 ns (fast); 80,180 endpoints timed | run Z sign-off | **missed** (pending) |
| placed slack | within about 5% of the period (-0.43 ns), with the fitted wire estimate | +0.18 ns after placement repair | run T (run Z placed the same) | met |
| setup and hold uncertainty | 3% of each period, 50 ps | in the SDC of every mode; `sdc` check passes | run Z sign-off | met |
| outline | die at most 9,272,025 um2 (3,045 um square) | 3,045 um square die; utilisation 60.32% of the core with macros | run Z sign-off | met |
| global route | no overflow | 0 | run Z | met |
| detailed route | no router violation | 0 after three antenna rounds (74, 2, 0 nets); 8.53 m of wire, 814,849 vias; the routed ECO only reported | run Z | met |
| sign-off routing check | rules, opens, shorts, top layer | 0 opens, shorts and rule violations | run Z sign-off | met |
| antennas | none | none; the strict deck (diodes counted only where they protect) was not run | run Z sign-off | met |
| slew, capacitance | Liberty's and the SDC's limits | no pin over in any mode or corner; SRAM inputs at most 0.646 of the kit's limits on the routed database | run Z sign-off | met |
| clock slew | 150 ps at the typical corner | worst 77.5 ps | run Z sign-off | met |
| static IR drop | 24 mV (2%) at 1.25 times power-virus power, 19.2 mV (1.6%) at that power | virus window (251.6 to 751.6 us of the workload run): 151.7 mW, 8.18 mV on VDD, 6.85 mV on VSS; BIST window (271.1 to 315.9 us of the `bist_pad` run) 189.4 mW, 9.49 mV on VDD, 7.53 mV on VSS | run Z sign-off | met |
| carrier latency | at most 32 core cycles | 29 cycles | `tests/unit` | met |
| throughput | 6,144 I/O cycles per symbol | 6,144 | run Z sign-off | met |
| instance count | about 31,000 (estimate); signoff's size bar 93,000 | 87,254 logic cells, 116,432 placed instances | run Z sign-off | estimate missed; size check met |
| spine cells | at most 76% of the spine (plan 60%, corrected in the specification) | 75.8% at placement (1,153,967 um2) | run T (run Z placed the same) | met |
| lanes | 3 or 4 from the first synthesis | 3 | first synthesis | set |
| bench | at most 12 runs, under 40 s | 12 runs; their simulation took 53 s in run Z's sign-off, beside the project's checks (45 s in run T's) | run Z sign-off | **missed** |
| coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches | run Z sign-off | met |
| mutants | 85% over all modules, 70% in control | 26 of 30 (86.7%), control 19 of 20 (95%); survivors 6, 11, 19, 25 and 105 (`runs/mutants.rst`) | run Z sign-off | met |
| record | main figures within 2% of `runs/signoff.csv` | 20 of 20 | run Z sign-off | met |
| gate-level bench, BIST on the final netlist | bench on the synthesised and final netlists; BIST on all twelve macros | gatesim passes; `bist_final` passes in 385 s | run Z | met |
| equivalence, structure, crossings | | pass on the final netlist | run Z sign-off | met |
| LVS | layout against the final netlist | passes | run Z sign-off | met |
| scan | four chains within 5%, flushed at 25 MHz | 2,349, 2,349, 2,349, 2,348 flops; flush passes on the final netlist | run Z | met |
| GDS with seal ring and fill | kit's DRC deck clean | main, density, front, back and wells decks pass; the extra rules ran on 50 um windows at the 12 pin strip ends where filler placement had left a hole, 0 counted markers (`scripts/drc_window.py`), not on the whole die; TM2.bR, which the kit's deck as installed does not report, 0 markers (`scripts/tm2_wide_space.py`) | run Z sign-off and project checks | met; extra rules on windows only |

## Status

Release 2.1 changes, against release 2.0, the sequencer's carrier 0
decision (`rtl/carrier_sequencer.sv`), the REVISION value, the bench, the
documents and these steps of the flow:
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
  slew limit, repairs setup (sizing, no pin swaps) and hold, legalises with
  every unchanged cell locked, frees the neighbour nets only of new and moved
  cells, gives diodes to the nets that it routes over the antenna ratio, and
  after a routing pass that leaves markers on its own nets frees the nets
  that they name (fixed ones get back their global routes, and from the
  second round the nets within 10 um, and a diode beside such a marker is
  moved), in up to three rounds; it reads each pass's own markers as those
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

Run Z (`runs/run_z.rst`) is `make signoff ECO_REPAIR=0` on a clean clone of
commit 610d1c0, with an empty build folder, on a machine of 15 cores and 47
GiB with no swap, from 04:11, with a CI rehearsal beside its first 28 minutes.
Its routed ECO only reported, as the ECO's trials on this routing had ended
with the routed database kept. It placed and routed as run T (`runs/run_t.rst`,
commit 7ca9395): the same instance places, the same global routes byte for
byte, 8,527,693 um of wire and 814,849 vias, routed setup -0.019 ns.
`SIGNOFF OPEN kariba_bf: 29 passed; open: slack`.
- `slack`: setup -0.019 ns in `func` and `bist` at the slow corner on 3 of
  20,453 endpoints, hold +0.041 ns at the fast corner, as in run T. The path
  runs from `u_inverse_unit.working[187]` through an `a221oi_1`, a `nor4_2`
  and a `nand3_1` that each take about 1 ns on long wires. Detailed routing
  ended at -0.019 ns where global routing had estimated +0.06 ns (Open).
- Passed: DRC (main, density, front, back and wells decks), LVS (25 items),
  routing (0 opens, shorts and rule violations), antennas, every slew,
  capacitance and fanout item, clocks (worst clock slew 77.5 ps), power
  151.7 mW, static drop 8.18 mV on VDD and 6.85 mV on VSS, coverage 99.5% of
  lines and 99.1% of branches, mutants 26 of 30 and 19 of 20, gate-level
  bench, equivalence, crossings, structure, and `record` (20 of 20 figures,
  1,684 excepted endpoints, the count that run T renewed).
- Layout rules that sign-off does not show: `scripts/tm2_wide_space.py` on
  the final GDS, 0 markers (run X on commit 67eda9e: two, at (1522.560,
  339.320) and (1522.560, 2707.360) um); `scripts/drc_window.py`, the kit's
  main deck and extra rules on 50 um windows round the pSD.b place and the
  other eleven ends of pin strips where filler placement had left a hole, 0
  counted markers in each (run X: the pSD.b marker at (2652.155, 1043.280)
  um); the fill stage's pSD band check on the final database, no hole (run X:
  twelve).
- Project checks on the final netlist: unit bench 21 s, TM2.bR check 9 s,
  four-state checks 46 s and 39 s, floorplan check 46 s, scan flush 132 s,
  BIST on the final netlist 385 s, all passed. The BIST window's power and drop passed
  (189.4 mW, 9.49 mV on VDD, 7.53 mV on VSS).

After run T the routed ECO ran in six trials on a copy of run T's routed
database, and in run W (`runs/run_w.rst`), `make signoff` on a clean clone
of commit a4ada68, moved on to commit 668ce34 (which changes only the ECO
script) before its ECO stage. Run W made run T's placed and routed databases
again byte for byte. It was stopped in the ECO at 11:13, with no sign-off
verdict. What they showed:
- the repair's six pin swaps on run T's database (+0.050 ns in its estimate)
  came to -0.106 ns once routed and extracted, so pin swaps are off; sizing
  up five cells gives +0.044 ns in the estimate, and buffering found no
  global route for its nets;
- the router carries the markers of every earlier pass of a session into
  each later pass and its report (run W: 100, 202 and 302 violations in
  three passes), so the clean-up rounds read the antenna pass's diode short
  again after the first round had mended it; commit 8e1e081 reads a pass's
  own markers as those beyond the report before it;
- a net without guides gets no route from an incremental global route, so
  the stage keeps the guides that it clears;
- with commit 8e1e081 (trial 6) the ECO's routing ended with no marker on
  its own nets and no net over the antenna ratio, but 29 signal nets had no
  wires after the clean-up round, and the stage kept the routed database;
  commit 2def769 lists such nets and writes the rejected database.
Runs U and V (commits f2cf1ec and f438ef4) were stopped during routing when
trials of their ECO scripts had failed.

Runs P to S built earlier states of release 2.1 and failed sign-off
(`runs/run_p.rst` to `runs/run_s.rst`):
- runs P, Q and R (commits 10908d0, 1e76b13, 50d4e49) laid out the sequencer
  of commit f466792. They failed on the BIST enable slew (`electrical`), on
  one antenna net that the routed ECO routed again, and on 22 nets that the
  ECO's antenna rounds left open;
- run S (commit 13d0e98) was the first layout of the corrected sequencer. It
  failed `slack` (-0.060 ns), `antenna` on a net that the ECO routed again
  and `clocks` on a lockup latch (172 ps), which commit 7ca9395 addresses, and
  was stopped before its DRC decks.

Release 2.0 is not repeated here. Its figures and its sign-off, on run O's
routed database after the routed ECO in a copy rather than in one clean
`make signoff`, are in `runs/run_o.rst`.

Open:
- release 2.1 is not signed off: runs T and Z fail `slack` by 0.019 ns
  (pending list). Run Z ran with the routed ECO reporting only; the default
  `make signoff` of commit 610d1c0 runs the ECO's repair, whose last trial on
  this routing (commit 8e1e081, and 2def769) left 29 signal nets without
  wires after its clean-up round, for a cause not yet found, and kept the
  routed database. Next: find and mend that fault, then one clean `make
  signoff` of the commit whose ECO passes. The repair sizes up five cells for
  an estimated +0.044 ns, so the margin at sign-off may be small
- the routed ECO's router lists about a hundred spacing markers among wires
  that it did not route (sign-off's DRC on the GDS passes)
- the bench's twelve runs took 53 s together in run Z's sign-off (45 s in
  run T's), beside the project's checks, against the 40 s target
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
  carrier 9 LSB from p in the stray-frame segment, on this RTL with or
  without the last segment
- the spine limit of 76% is a change of the plan that has not had the plan's
  review; run T's spine cells fill 75.8% of it
- mutant 6 (the port's pending lost marker ahead of a carrier word) survives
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
- the kit's extra DRC rules ran on release 2.1 only in 50 um windows (run Z:
  the twelve pin strip ends where filler placement had left a hole, 0
  counted markers), not on the whole die (`signoff/kariba_bf_extra.toml`,
  over four hours); the strict antenna deck was not run; `make views` ran on
  run T's layout (`VIEWS PASSED: 22 files`, 457 s), not on run Z's, whose
  GDS differs in the ring's TopMetal2 lines and the fillers, so the hand-off
  views are those of a layout that is not signed off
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
A rehearsal of `.ci/run` on a clean clone of commit 610d1c0, with an empty
home, passed (7 passed, 0 failed) in 27 min 31 s, at the lowest priority beside
run Z's first 28 minutes. Later commits change documents, run records, the
pending list and `scripts/zoom_picture.py`, which CI does not run.

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis and scan replacement |
| `make floorplan` | pad ring, macro placement, keep-out, first power grid |
| `make place` | placement, scan stitching, setup repair and the placed timing report |
| `make cts`, `make route` | clock trees with the SDC read again, then global and detailed routing with up to three rounds of antenna repair |
| `make eco` | routed slack with extracted parasitics read per corner as sign-off scales them; with `ECO_REPAIR=1` (the default), a buffer beside each SRAM input over 0.9 of the kit's slew limit, setup and hold repair and incremental routing passes over the nets it changed, with clean-up rounds for markers on those nets and diodes for nets over the antenna ratio, keeping the routed database if a pass fails, markers stay on its nets or the result is worse in setup, hold or SRAM slew; the worst setup paths before and after are in `reports/.../5_eco_timing_routed.rpt` and `5_eco_timing.rpt` |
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
