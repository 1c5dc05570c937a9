# The flow holds no test pin, so shift paths get their hold repair too.
set test_pins {}

# The flow writes its SDC back at every stage, and write_sdc drops the cells and pins of an exception that
# has -ignore_clock_latency, so the flow bounds its crossings with the clock latencies included.
set bound_options {}

source flow/constraints/kariba_bf.sdc

# SCAN CROSSINGS
# A lockup latch hands a chain from one clock tree to the next. Only shift mode uses that path, with one
# tester clock on every tree, and the shift mode's SDC times it. Under the function clocks the two ends
# have no common phase, so repair would chase an arbitrary alignment; the flow leaves these paths untimed.
set_false_path -from [get_cells -quiet scan_lockup_*]
