# ==============================================================================
# window_counts.sby : unbounded proof of the window counts
# ==============================================================================

[tasks]
prove
fault
fault_tag

# The counts are 1-inductive once the pulse order and the count order are
# assumed in the earlier steps. PDR was stopped after nine minutes on the
# count order, because it walks the 16-bit counters one value at a time.
[options]
mode prove
depth 4

# Yices is used because z3 took over five minutes on the first step of the
# base case once the compare pulses were added, and yices takes a second.
[engines]
smtbmc yices

[script]
read_slang --top divergence_check divergence_check.sv sram_256x64_free.sv window_counts_props.sv
prep -top divergence_check

# Paths are taken from the top of the repository, where the make targets run.
[files]
prove: build/eco1/src/rtl/divergence_check.sv
fault: build/eco1/formal/fault/divergence_check.sv
fault_tag: build/eco1/formal/fault_tag/divergence_check.sv
eco/formal/sram_256x64_free.sv
eco/formal/window_counts_props.sv
