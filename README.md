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

Release 2.1 is not signed off. Three runs of `make signoff`, each on a clean
clone with an empty build folder, laid out the same database up to routing
and failed sign-off after it:
- run P (commit 10908d0): `electrical`, two BIST enable inputs of the macros
  on one net at 1.046 and 1.033 ns against the kit's 1 ns, and `record`, a
  count moved by the RTL change (the record now holds it);
- run Q (commit 1e76b13), whose routed ECO puts a buffer on that net: every
  slew item passed; `antenna` failed on one net that the ECO routed again
  (739 against 200 on Metal3), and `electrical` on its stale pending row;
- run R (commit 50d4e49), which added antenna rounds to the routed ECO:
  `antenna` and `electrical` passed; `routing`, `lvs` and `parasitics` failed
  on 22 open nets after the antenna rounds.

Commit 9fc8104 takes the antenna rounds out again, so `make signoff` at this
commit builds run Q's layout, which fails `antenna` on that one net; it was
not run as a whole at this commit. Every project check and the BIST window
passed in each run (Status).

![Routed layout of release 2.1, run Q](runs/run_q_routed.png)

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
| sign-off routing check | rules, opens, shorts, top layer | runs P and Q: passes; run R: 22 open nets after the ECO's antenna rounds, which the flow no longer has | runs P, Q, R sign-off | met in runs P and Q; **missed** in run R |
| antennas | none | runs P and R: none; run Q: one net that the routed ECO routed again, 739 against 200 on Metal3 (the flow at this commit); the strict deck (diodes counted only where they protect) was not run | runs P, Q, R sign-off | **missed** in run Q |
| slew, capacitance | Liberty's and the SDC's limits | run P: 2 pins over at the slow corner in every mode, `A_BIST_EN` of `u_inv` 1.046 ns and of `u_est5` 1.033 ns against 1 ns, one net; runs Q and R, after the routed ECO's buffer on that net: none, worst SRAM input at 0.780 of its limit on the ECO's extraction; no capacitance or fanout miss | runs P, Q, R sign-off | **missed** in run P; met in runs Q and R, whose sign-off failed on other checks |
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
| record | main figures within 2% of `runs/signoff.csv` | run P: 19 of 20, `excepted_endpoints` 1,692 against the recorded 1,684 (counts must match), moved by the RTL change; the record now holds 1,692; runs Q and R: 20 of 20 | runs P, Q, R sign-off | met in runs Q and R |
| gate-level bench, BIST on the final netlist | bench on the synthesised and final netlists; BIST on all twelve macros | gatesim passes; `bist_final` passes in 338 s | run P | met |
| equivalence, structure, crossings | | pass on the final netlist; crossings hold `bist_mode` to its synchroniser | run P sign-off | met |
| LVS | layout against the final netlist | passes | run P sign-off | met |
| scan | four chains within 5%, flushed at 25 MHz | 2,342, 2,342, 2,342, 2,341 flops; flush passes on the final netlist | run P | met |
| GDS with seal ring and fill | kit's DRC deck clean | main, density, front, back and wells decks pass; extra rules not run | run P sign-off | met, extra rules not run |

## Status

Release 2.1 changes, against release 2.0, the sequencer's carrier 0
decision (`rtl/carrier_sequencer.sv`), the REVISION value, the bench, the
documents and three steps of the flow: placement moves cells that are neither
repeaters nor macro logic out of the macro channels; global routing clears the
parasitic marks that an unfinished margin antenna repair leaves; and the
routed ECO puts a buffer beside each SRAM input over 0.9 of the kit's slew
limit on the extracted routes, with the loads beyond it, and does not keep a
result worse than the routed database. `scripts/flow_sram_lib.py` also lists
the kit's limit of each SRAM input pin for the ECO; the flow's Liberty copies
are unchanged.

Runs P, Q and R (`runs/run_p.rst`, `runs/run_q.rst`, `runs/run_r.rst`) are
each `make signoff` on a clean clone, with an empty build folder, on a machine
of 15 cores and 47 GiB with no swap. They gave the same figures up to the
routed database: placed slack +0.15 ns, no global-route overflow, three
antenna rounds after detailed routing (64, 2, 0 nets), routed setup +0.128 ns
and hold +0.088 ns. The figures in the table above are run P's unless a row
names runs Q or R.
- Run P (commit 10908d0, 160 min): `SIGNOFF FAIL kariba_bf: 28 passed;
  failed: electrical, record`. One `sg13g2_buf_8` drives `A_BIST_EN` of
  `u_est4`, `u_est5` and `u_inv`, up to 550 um along the east column, with
  0.41 pF of wire. The flow aims SRAM inputs at 0.6 of the kit's limit, but
  its Liberty copies left every 1 ns limit as it was, and the kit gives the
  BIST enables 1 ns, so the flow's target for them was the kit's own limit (on
  run P's global routes the two far pins read 0.83 and 0.90 ns).
- Run Q (commit 1e76b13, 141 min): the routed ECO put a `sg13g2_buf_4` beside
  `u_est5`'s pin for the two far macros, setup and hold unchanged. `SIGNOFF
  FAIL kariba_bf: 28 passed; failed: antenna, electrical`: every slew item
  passed; `antenna` failed on `u_est4`'s BIST clock gate input (739 on Metal3
  against 200), a net of a cell that the legaliser moved to make room for the
  buffer, which the ECO routed again; `electrical` failed only on its pending
  row, which the mend made stale. The pending list is now empty.
- Run R (commit 50d4e49, about 170 min beside a CI rehearsal at the lowest
  priority): the routed ECO also repaired antennas on its nets in rounds (3
  and 1 diodes, then 0 nets over the ratio). `SIGNOFF FAIL kariba_bf: 27
  passed; failed: routing, lvs, parasitics`: 22 signal nets open, several near
  `u_est4`'s pins where the diodes went and others hundreds of um away; the
  stage's marker check reads only the router's DRC report, which lists no
  opens. The cause is not found. Commit 9fc8104 takes the rounds out again.
- In every run the project's checks on the final netlist (unit bench,
  four-state checks, floorplan check, scan flush, BIST on the final netlist)
  and the BIST window (189 mW, power and drop pass) passed.

Release 2.0 is not repeated here. Its figures and its sign-off, on run O's
routed database after the routed ECO in a copy rather than in one clean
`make signoff`, are in `runs/run_o.rst`.

Open:
- release 2.1 is not signed off: at this commit the flow gives run Q's
  layout, which fails `antenna` on one net that the routed ECO routes again.
  Next step: an antenna repair in the routed ECO that leaves no net open
  (run R's rounds opened 22), or a buffer placed where the legaliser moves no
  other cell, checked for opens before one more clean `make signoff`
- the flow's Liberty copies leave the SRAM inputs that the kit gives 1 ns
  (`A_BIST_EN`, `A_DLY`, and the `B_` pins of the two-port macro) at the kit's
  limit as the flow's target; the routed ECO mends what routing leaves over
  0.9 of it. Scaling them changes every stage from placement on and waits for
  the next layout
- the routed ECO's router lists the same 109 spacing markers among wires that
  it did not route (sign-off's DRC on the GDS passes)
- the bench's twelve runs took 40.0 s together in run P's sign-off, beside
  the project's checks and an ECO trial, against the 40 s target; 31.0 s in
  run Q's and 26.7 s in run R's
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
  489 s) and not on runs Q or R, so the hand-off views are those of a layout
  that is not signed off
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
A rehearsal of `.ci/run` on a clean clone of commit 50d4e49, with an empty
home, passed (5 passed, 0 failed) in 19 min 42 s, at the lowest priority
beside run R's flow. Later commits change the routed ECO script, which CI does
not run, and documents and run records.

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis and scan replacement |
| `make floorplan` | pad ring, macro placement, keep-out, first power grid |
| `make place` | placement, scan stitching, setup repair and the placed timing report |
| `make cts`, `make route` | clock trees with the SDC read again, then global and detailed routing with up to three rounds of antenna repair |
| `make eco` | routed slack with extracted parasitics read per corner as sign-off scales them; with `ECO_REPAIR=1` (the default), a buffer beside each SRAM input over 0.9 of the kit's slew limit, setup and hold repair and an incremental routing pass over the nets it changed, keeping the routed database if that pass fails, leaves a marker on one of them or gives a worse result in setup, hold or SRAM slew |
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
