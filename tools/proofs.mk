# Proofs and bench runs for sign-off's surviving mutants

BUILD ?= build
PYTHON ?= python3
FOUR_STATE_SIM ?= poppy sim --threads 4 --build-threads 4
BENCH_RANDOM_START ?= --two-state=random:{seed} --two-state-module {top}
MUTANTS_BUILD ?= $(BUILD)/formal/mutants

.PHONY: prove-mutants prove-mutants-bad-input bench-mutants

# Survivors 8, 17 and 100 proved equal to the RTL at their block's outputs after reset; an undecided proof fails
prove-mutants:
	@$(PYTHON) formal/mutants/prove_mutants.py --set proofs --out $(MUTANTS_BUILD)

# The bad copies of the crossing and of the statistics slice, whose proofs must fail
prove-mutants-bad-input:
	@$(PYTHON) formal/mutants/prove_mutants.py --set bad-inputs --out $(MUTANTS_BUILD)

# Every bench run of design.json in poppy with the partitions' configuration port check bound in, which must
# pass, and the configuration run on survivor 32, which the check must fail
bench-mutants:
	@$(PYTHON) formal/mutants/bench_mutants.py --design design.json $(addprefix --model ,$(sort $(wildcard sim/*.v))) \
		--time-limit 300 --simulator "$(FOUR_STATE_SIM) -f {files} --timescale {timescale} --top {bench} --seed {seed}" \
		--random-start "$(BENCH_RANDOM_START)" --out $(BUILD)/checks/bench_mutants
