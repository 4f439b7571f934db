# FORMAL PROOFS ON RELEASE 1.4
# A changed copy of release 1.4's RTL is proved equal to release 1.4 by k-induction. Both copies are cut
# at the slices, the energy stage and the ring. The miter shares the outputs of these blocks and compares
# their inputs with every port and every register, so the SRAMs, the clock gates and the ring clock stay
# outside the proof while every block they hold still sees the same inputs in both copies.
PROOF_DIR ?= $(ROOT)/build/proofs
PROOF_TIMEOUT ?= 900
SBY ?= sby
YOSYS ?= yosys
PROOF_FILES := $(addprefix $(ROOT)/verif/proofs/,miter.tcl cells.v proof_top.py equivalence.sby)
PROOF_FAULTS := valid_reset ready_clear

.PHONY: proof-result-active proof-result-active-fault

# $(1) work folder, $(2) patch on release 1.4's sources. sby's exit status is left in $(1)/sby.status.
define prove_copy
rm -rf $(1) && mkdir -p $(1)/gate
cp -r $(P14_SRC)/rtl $(1)/gate/
patch -d $(1)/gate -p1 --no-backup-if-mismatch -s < $(2)
cd $(1) && PROOF_GOLD="$(P14_RTL_FILES)" PROOF_GATE="$(patsubst $(P14_SRC)/%,$(1)/gate/%,$(P14_RTL_FILES))" \
	$(YOSYS) -c $(ROOT)/verif/proofs/miter.tcl > miter.log 2>&1 || { tail -20 $(1)/miter.log; exit 1; }
python3 $(ROOT)/verif/proofs/proof_top.py --json $(1)/miter.json --gold-no-reset $(1)/gold.no_reset.txt \
	--gate-no-reset $(1)/gate.no_reset.txt --out $(1)/proof_top.sv
cp $(ROOT)/verif/proofs/equivalence.sby $(1)/
cd $(1) && start=$$(date +%s); timeout $(PROOF_TIMEOUT) $(SBY) -f equivalence.sby > sby.log 2>&1; \
	status=$$?; echo $$status > sby.status; echo "sby exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E 'summary: (engine|success|counterexample|  failed)|DONE' sby.log
endef

# MUTANT OF THE RESULT STREAM
# The mutant holds u_result.active at 0 in result_busy. The sequencer reads result_busy only while a
# dump waits with an empty pipeline, and release 1.4 is never active without a valid word then, which
# the proof asserts beside the equality of the copies. Only a definite pass counts, so a time-out, an
# error or an undecided induction fails.
proof-result-active: $(P14_SRC)/.patched $(PROOF_FILES) $(ROOT)/verif/proofs/result_active.patch
	$(call prove_copy,$(PROOF_DIR)/result_active,$(ROOT)/verif/proofs/result_active.patch)
	[ "$$(cat $(PROOF_DIR)/result_active/sby.status)" = 0 ]
	grep -q 'successful proof by k-induction' $(PROOF_DIR)/result_active/sby.log
	grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/result_active/sby.log

# PLANTED FAULTS
# Each fault changes a port within a few cycles of reset, so its proof must fail in the base case with
# a counterexample trace. An undecided induction is not enough here either.
proof-result-active-fault: $(addprefix proof-fault-,$(PROOF_FAULTS))

proof-fault-%: $(P14_SRC)/.patched $(PROOF_FILES) $(ROOT)/verif/proofs/fault_%.patch
	$(call prove_copy,$(PROOF_DIR)/fault_$*,$(ROOT)/verif/proofs/fault_$*.patch)
	[ "$$(cat $(PROOF_DIR)/fault_$*/sby.status)" = 2 ]
	grep -q 'DONE (FAIL, rc=2)' $(PROOF_DIR)/fault_$*/sby.log
	test -s $(PROOF_DIR)/fault_$*/equivalence/engine_0/trace.vcd
	@echo "fault $*: the proof fails with a counterexample"
