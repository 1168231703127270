# ==============================================================================
# mutant112.sby : proof that mutant 112 changes no port
# ==============================================================================

# The staging tasks compare the release ring with the mutant on every port,
# assuming that a slot is read only after it has landed in the same run. The
# ring tasks prove that assumption for the expander, ring and release control
# with all their other inputs free.
[tasks]
staging       prove_mode staging_files
ring          prove_mode ring_files
staging_fault bmc_mode   staging_files
ring_fault    bmc_mode   ring_files

# Both proofs are 2-inductive. The faults are found in the base case, the
# bank row after a write of three steps and the early read of the ring after
# six.
[options]
prove_mode: mode prove
bmc_mode:   mode bmc
prove_mode: depth 2
staging_fault: depth 4
ring_fault: depth 8

[engines]
smtbmc yices

[script]
staging_files: read_slang --top mutant112_staging vector_staging.sv vector_staging_mutant.sv sram_256x128.sv fakeram_256x128.v mutant112_staging.sv
ring_files: read_slang --top mutant112_ring split_counter.sv line_step.sv delta_expander.sv vector_staging.sv release_control.sv sram_256x128.sv fakeram_256x128.v mutant112_ring.sv
staging_files: prep -top mutant112_staging
ring_files: prep -top mutant112_ring

# Paths are taken from the top of the repository, where the make targets run.
[files]
rtl/vector_staging.sv
rtl/sram_256x128.sv
tb/macros/fakeram_256x128.v
staging: build/m112/src/vector_staging_mutant.sv
staging_fault: build/m112/fault/vector_staging_mutant.sv
ring_files: rtl/split_counter.sv
ring_files: rtl/line_step.sv
ring_files: rtl/delta_expander.sv
ring: rtl/release_control.sv
ring_fault: build/m112/fault/release_control.sv
staging_files: eco/formal/mutant112_staging.sv
ring_files: eco/formal/mutant112_ring.sv
