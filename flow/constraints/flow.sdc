# The flow holds no test pin, so shift paths get their hold repair too.
set test_pins {}

# The flow writes its SDC back at every stage, and write_sdc drops the cells and pins of an exception that
# has -ignore_clock_latency, so the flow bounds its crossings with the clock latencies included.
set bound_options {}

source flow/constraints/kariba_bf.sdc
