# The flow holds no test pin, so shift paths get their hold repair too.
set test_pins {}

# The flow writes its SDC back at every stage, and write_sdc drops the cells and pins of an exception that
# has -ignore_clock_latency, so the flow bounds its crossings with the clock latencies included.
set bound_options {}

source flow/constraints/kariba_bf.sdc

# SLEW LIMIT
# The library allows 2.5 ns. On the third placement single-strength AND-OR gates of the operand crossbar
# drove 0.1 pF wires with 1.6 to 2.0 ns edges and 1.4 to 2.0 ns of delay each. A flow limit of 1.5 ns
# makes repair buffer those nets: on that database 374 nets in 111 s, TNS -375 to -202 ns at placement.
# The sign-off modes keep the library's limit.
set_max_transition 1.5 [current_design]

# SCAN INPUTS
# In shift mode the tester changes scan_in on its clock edge at the pad, and the chains' first flops are
# clocked some 3.4 ns later through the trees: run B missed hold there by 2.82 ns. The flow gives scan_in
# that hold relation, so that repair delays these four paths.
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_in[*]}]

# SCAN CROSSINGS
# A lockup latch hands a chain from one clock tree to the next. Only shift mode uses that path, with one
# tester clock on every tree, and the shift mode's SDC times it. Under the function clocks the two ends
# have no common phase, so repair would chase an arbitrary alignment; the flow leaves these paths untimed.
set_false_path -from [get_cells -quiet scan_lockup_*]
