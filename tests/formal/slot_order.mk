# FORMAL PROOF OF THE SLOT ORDER
# SymbiYosys proves on the patched RTL that the descriptor slots are taken and
# freed in turn and that BUSY is high exactly while the block holds a CU
# (tests/formal/slot_order.sby). Both tasks must pass: an induction that stays
# undecided or a cover that is not reached fails.
SLOT_PROOF_DIR := build/proof_slots/proof
SLOT_MUTANT_DIR := build/proof_slots/mutant
SLOT_PROOF_FILES := tests/formal/slot_order.sby tests/formal/slot_order_check.sv

proof-slots: eco-source
	rm -rf $(SLOT_PROOF_DIR) && mkdir -p $(SLOT_PROOF_DIR)/rtl $(SLOT_PROOF_DIR)/tests/formal
	cp $(ECO_SOURCE)/rtl/*.v $(SLOT_PROOF_DIR)/rtl/ && cp $(SLOT_PROOF_FILES) $(SLOT_PROOF_DIR)/tests/formal/
	cd $(SLOT_PROOF_DIR)/tests/formal && sby -f slot_order.sby > $(CURDIR)/$(SLOT_PROOF_DIR)/proof.log 2>&1 \
	  || { tail -n 20 $(CURDIR)/$(SLOT_PROOF_DIR)/proof.log; exit 1; }
	@[ "$$(grep -c 'DONE (PASS, rc=0)' $(SLOT_PROOF_DIR)/proof.log)" = 2 ] \
	  && grep -q "successful proof by k-induction" $(SLOT_PROOF_DIR)/proof.log \
	  || { tail -n 20 $(SLOT_PROOF_DIR)/proof.log; echo "slot order: no verdict from both tasks"; exit 1; }
	@grep -h "successful proof\|DONE" $(SLOT_PROOF_DIR)/proof.log

# The same proof on a copy whose release frees the newer slot. It passes only
# when the base case fails an assertion, so an error, a timeout or an
# undecided induction fails it as well.
proof-slots-mutant: eco-source
	rm -rf $(SLOT_MUTANT_DIR) && mkdir -p $(SLOT_MUTANT_DIR)/rtl $(SLOT_MUTANT_DIR)/tests/formal
	cp $(ECO_SOURCE)/rtl/*.v $(SLOT_MUTANT_DIR)/rtl/ && cp $(SLOT_PROOF_FILES) $(SLOT_MUTANT_DIR)/tests/formal/
	sed -i 's/slot_busy\[run_slot\] <= 1/slot_busy[~run_slot] <= 1/' $(SLOT_MUTANT_DIR)/rtl/gpm_intake.v
	@[ "$$(grep -c 'slot_busy\[~run_slot\] <= 1' $(SLOT_MUTANT_DIR)/rtl/gpm_intake.v)" = 1 ] \
	  || { echo "mutant: the release line of gpm_intake.v was not found"; exit 1; }
	@cd $(SLOT_MUTANT_DIR)/tests/formal && { sby -f slot_order.sby prove > $(CURDIR)/$(SLOT_MUTANT_DIR)/proof.log 2>&1 \
	  && status=0 || status=$$?; }; \
	if [ $$status = 2 ] && grep -q "basecase: .*Assert failed" $(CURDIR)/$(SLOT_MUTANT_DIR)/proof.log; then \
	  grep -h "basecase: .*\(BMC failed\|Assert failed\)\|DONE" $(CURDIR)/$(SLOT_MUTANT_DIR)/proof.log; \
	  echo "mutant caught: the proof fails when the release frees the newer slot"; \
	else \
	  tail -n 20 $(CURDIR)/$(SLOT_MUTANT_DIR)/proof.log; echo "mutant not caught (sby returned $$status)"; exit 1; \
	fi

.PHONY: proof-slots proof-slots-mutant
