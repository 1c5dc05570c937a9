Run G: the closing run
======================

Run G is ``make signoff`` on a clean clone of commit 36f85e5 with ``build/``
empty, 8 flow threads and 12 sign-off threads, with no other job on the
machine until sign-off had ended. Synthesis started at 09:48 and the final
GDS was written at 11:15 (87 minutes); ``signoff run`` took 2,782 s and ended
at 12:01, and the BIST-window drop run (``signoff/kariba_bf_bist.toml``,
530 s) at 12:10. Against run F it differs only in the routed ECO, which now
repairs (``runs/eco.rst``), and in the count of clock sinks by distance that
the tree stage now prints (``FLW-0947``). Placement, the tree and global
routing read the same figures as run F's; detailed routing did not repeat
run F's (antenna rounds on 58 and 3 nets against 62 and 6, 31 against 39
minutes, both on 14 routing threads), so the routed databases differ. Not
yet found: why the route stage did not repeat from the same global route.

Flow
----

Slow corner, flow SDC, fitted wire model; the routed rows are the ECO stage
on the extraction read per corner.

==========================  ========  ========  ========  ===========================================
stage                       WNS (ns)  TNS (ns)  hold      notes
==========================  ========  ========  ========  ===========================================
floorplan                   n/a       n/a       n/a       3,045 um die; 26 port registers in the
                                                          edge strips (``FLW-0933``)
placement                   +0.16     0.00      -0.58     before hold repair; 225 endpoints repaired
clock tree                  -0.00     -0.00     +0.10     ``FLW-0946``: 78 sinks over 150 um get 66
                                                          buffers; 316 hold buffers
global route                +0.08     0.00      -0.13     no overflow; 895 endpoints repaired (133
                                                          buffers), then 41 after the 237 diodes;
                                                          19 min 20 s
detailed route              n.r.      n.r.      n.r.      0 violations, 31 min 16 s with antenna
                                                          repair (58, then 3 nets; 104 diodes);
                                                          8.15 m of wire, 783,095 vias
routed (before ECO)         +0.384    0.000     -0.013    one hold endpoint
routed (after ECO)          +0.385    0.000     +0.084    one hold buffer; 7 nets routed again
==========================  ========  ========  ========  ===========================================

The ECO's router ended with no marker on the seven nets it routed and 126
markers among wires it did not route (``runs/eco.rst``); the routed stage's
own report is empty, and sign-off's routing check and DRC decks pass on the
GDS. The crosses in the picture below are those 126 markers, which the final
report draws.

Sign-off
--------

Verdict: ``SIGNOFF PASS kariba_bf: 28 passed; not applicable: lock, frozen,
rebuilt, levels, faults, record``. ``lock`` is not applicable in a clone
outside the project's folder, where there is no lock to compare against.

============  ===========  ==================================================
check         result       notes
============  ===========  ==================================================
design        pass
bench         pass         34.5 s
coverage      pass         99.2% of lines, 98.9% of branches
mutants       pass         27 of 30 (90%), control 90%
gatesim       pass         synthesised and final netlists
size          pass         84,729 logic cells, 113,291 placed instances
equiv         pass
rtl           pass
structure     pass
crossings     pass
placement     pass
macros        pass
grid          pass
routing       pass         0 router violations
antenna       pass         0 nets
power         pass         148.3 mW at the typical corner over the workload
ir            pass         8.19 mV on VDD, 6.82 mV on VSS (limit 1.6%,
                           19.2 mV)
drc           pass         main, density, front, back and wells decks; extra
                           rules left out
lvs           pass
corners       pass
parasitics    pass         every loaded net annotated at three corners
slack         pass         setup +0.385 ns, hold +0.084 ns (see below)
clocks        pass         worst clock pin 97.6 ps at the typical corner, 0
                           of 9,328 over 150 ps; clk_io port skew 0.464 ns
electrical    pass         0 pins over slew or capacitance
sdc           pass
constrained   pass
exceptions    pass         27 exceptions, each with its reason
goals         pass         die 3,045 um square, 6,144 I/O cycles a symbol
============  ===========  ==================================================

Utilisation 59.4% of the core (cell area 1,661,297 um2 with macros
1,585,886 um2 in a 5,465,212 um2 core). Wire capacitance 1,604 pF at the slow
corner.

BIST window (``signoff/kariba_bf_bist.toml``, ``--only`` power and ir, by
design ``SIGNOFF PARTIAL``): 144.7 mW, 8.00 mV on VDD and 6.65 mV on VSS.

Project checks (``scripts/signoff_steps.sh``): unit_pipeline 16 s, floorplan
32 s, scan_flush 110 s, xprop_synth 29 s, xprop_final 35 s, bist_final 250 s,
signoff 2,782 s, signoff_bist 530 s: 8 passed, 0 failed.

Worst paths
-----------

Sign-off's worst path of each kind, mode and corner (``report.json``; bist
reads the same as func):

==========  =====  =========  ====================================================================
mode        corner slack (ns) path
==========  =====  =========  ====================================================================
func setup  slow   +0.385     ``u_lane_array.u_microcode.g_three.select_a_0[5]`` to
                              ``g_lane[0].u_lane.product_rows_i[15]``
func setup  typ    +3.470     ``u_estimator.g_branch[2].track_select[15]`` to
                              ``u_estimator.write_estimate[73]``
func setup  fast   +4.136     ``g_lane[2].u_lane.product_rows_q[128]`` to ``scan_lockup_3_0``
func hold   slow   +0.262     ``u_rx_port1.write_word[0]`` to ``u_rx_buffer1`` macro ``A_DIN[0]``
func hold   typ    +0.186     ``u_tx_port.beat[3]`` to ``u_tx_port.beat[1]/SCD``
func hold   fast   +0.084     ``u_tx_port.beat[3]`` to ``u_tx_port.beat[1]/SCD``
shift setup slow   +13.523    ``scan_lockup_3_1`` to ``u_regs.u_sync_spi.q[1]/SCD``
shift hold  slow   +0.262     as func
shift hold  typ    +0.186     as func
shift hold  fast   +0.084     as func
outputs     slow   +9.952     setup, ``u_tx_port.dec_data[1]`` to ``dec_data[1]``
outputs     fast   +2.563     hold, ``u_spi.shift_out[15]`` to ``spi_miso``
==========  =====  =========  ====================================================================

Against run F
-------------

- The one hold miss (-0.006 ns at the fast corner) is repaired by one buffer
  in the routed ECO; hold is now +0.084 ns.
- Setup reads +0.385 ns where run F's sign-off read +0.211 ns, on a detailed
  routing that differs from run F's (above). Not read: run F's worst setup
  path on run G's database; run F's databases were lost with its machine.
- Clock slew 97.6 ps (run F 101.1 ps), no electrical miss, as in run F.

Not run on this GDS: the extra DRC rules (over 3 h 43 min on run C's GDS, and
4 h 4 min when they ended); see the README.

.. image:: run_g_routed.png
   :width: 600

The picture is the final report's full-layout image of run G
(``final_all``), scaled to 700 pixels.

Release run
-----------

``signoff run signoff/kariba_bf.toml --release --out build/release_signoff
-j 8`` in run G's clone, on run G's database, from 14:20 to 15:04 beside the
views target and a CI rehearsal: ``SIGNOFF PASS kariba_bf: 29 passed; not
applicable: lock, frozen, rebuilt, levels, faults``, with ``record`` passing
(18 of 18 items). It left nothing open.
