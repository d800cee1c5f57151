# Formal proofs of the surviving mutants

# The source root gives rtl/ and tb/, the repository itself or the patched
# copy of an ECO; each run keeps its work in its own folder
FORMAL_SOURCE  ?= .
FORMAL_DIR     ?= build/own/formal
FORMAL_SECONDS ?= 1800

# Each proof must end as proved, each fault run with a counterexample
# Mutant 9 is proved in parts: the arbiter, a pair of banks, and the two
# units that read the banks, the trace select and the fill engine. Mutant 22
# is proved in two: the queue offers only traces with all ways valid, and on
# those the two engines agree. Mutant 93 is proved in two as well: its extra
# loop read of bank 2 reaches no output of the domain with the fill unit cut
# out, nor the fill unit's read data but where the fill unit did not just
# read bank 2, and the fill engine reads bank 2 at no other time; the sweep
# requests no bank once done, as the first part takes it. The gate model
# proof shows that a flop behind a clock gate, as the other proofs take it,
# is the cell's latch and gate.
FORMAL_PROOFS := gate_model queue_s22 engine_s22 fill_s99 arbiter_s9 bank_pair select_s9 engine_s9 \
  sweep_idle lookup_s93 engine_s93
FORMAL_FAULTS := gate_model_fault queue_s22_loose engine_s22_fault fill_s99_fault arbiter_s9_fault \
  bank_pair_loose select_s9_loose engine_s9_loose lookup_s93_fault engine_s93_loose

# The proof of mutant 9 over the whole trace domain, banks and sweep cut
# out, with its two faults. Its pdr run ends undecided at 1800 s, so it is
# not among the proofs above and its outcome is recorded as it comes.
DOMAIN_TARGETS := formal-domain_s9 formal-domain_s9_fault formal-domain_s9_loose

# The proof of mutant 22 over the whole fill unit, with its fault. On the
# gated RTL its pdr run ends undecided at 1800 s, and the fault's
# counterexample needs the 64-cycle window after the sweep and more, so
# neither is among the proofs above; their outcome is recorded as it comes.
FILL_S22_TARGETS := formal-fill_s22 formal-fill_s22_fault

FORMAL_TARGETS := $(addprefix formal-,$(FORMAL_PROOFS) $(FORMAL_FAULTS))

.PHONY: formal-mutants formal-domain formal-fill-s22 formal-copies $(FORMAL_TARGETS) $(DOMAIN_TARGETS) \
  $(FILL_S22_TARGETS)

formal-mutants: $(FORMAL_TARGETS)
	@cat $(addsuffix /result,$(addprefix $(FORMAL_DIR)/,$(FORMAL_PROOFS) $(FORMAL_FAULTS))) \
	  | tee $(FORMAL_DIR)/results.txt
	@echo "[formal-mutants] every proof held and every fault was caught"

formal-domain: $(DOMAIN_TARGETS)
	@cat $(FORMAL_DIR)/domain_s9/result $(FORMAL_DIR)/domain_s9_fault/result $(FORMAL_DIR)/domain_s9_loose/result

formal-fill-s22: $(FILL_S22_TARGETS)
	@cat $(FORMAL_DIR)/fill_s22/result $(FORMAL_DIR)/fill_s22_fault/result

# Make the mutant and fault copies of the RTL
formal-copies:
	@FORMAL_SOURCE=$(FORMAL_SOURCE) bash tests/formal/mutate.sh $(FORMAL_DIR)/rtl

$(FORMAL_TARGETS) $(DOMAIN_TARGETS) $(FILL_S22_TARGETS): formal-%: formal-copies
	@FORMAL_SOURCE=$(FORMAL_SOURCE) PROOF_SECONDS=$(FORMAL_SECONDS) bash tests/formal/prove.sh $* $(FORMAL_DIR)
