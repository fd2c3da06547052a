# RING WRITE DATA MUTANTS
# Each patch breaks the code word of the next ring write, on its way from the crossbar's input registers to
# the column registers beside the ring RAMs, or the injection mask that is XORed into it. The runs and the rule for a catch are those of the update
# pipeline mutants. The distance run checks the posted summaries under load, and the injection run
# flips one or two bits on every ring RAM of every bank and reads the ECC counts after each record.
# The top-level bench catches every mutant here except those on column 1, because its ECC test
# flips only entries of RAM 0.
WRITE_WORK    := $(BUILD)/mutants/write
WRITE_RUNS    := distance,3 inject,1
WRITE_LOCKED_RUNS := ecc_parity,1 basic,2
WRITE_LOCKED  := write_code_stale write_inject_not_cleared write_code_next_plane write_code_previous_select
WRITE_PATCHES := write_code_stale write_column1_no_inject write_inject_not_cleared write_code_next_plane \
                 write_code_previous_select write_column1_bit_stuck
WRITE_TIMEOUT := 600

.PHONY: mutant-write

mutant-write:
	$(call mutant_runs,WRITE)
