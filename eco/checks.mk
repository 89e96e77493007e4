# PATCHED RTL CHECKS
# The proofs run on a copy of formal/ beside the patched RTL, so that the job's ../rtl names the copy. The copy gets
# the clock gate model from tests/models/ in the same way.
ECO_FORMAL = $(PATCH_DIR)/formal
ECO_FORMAL_TASKS = rows word slot high_word power_up control

.PHONY: eco-formal eco-tests

eco-formal: eco-rtl
	rm -rf $(ECO_FORMAL) $(PATCH_DIR)/tests
	cp -r formal $(ECO_FORMAL)
	mkdir -p $(PATCH_DIR)/tests/models
	cp tests/models/ICGx1_ASAP7_75t_L.v $(PATCH_DIR)/tests/models/
	patch -d $(PATCH_DIR) -p1 --no-backup-if-mismatch --forward < eco/formal.patch
	cd $(ECO_FORMAL) && sby -f -j 4 window_buffer.sby $(ECO_FORMAL_TASKS)

# Every test runs, and the target fails if any of them failed
eco-tests: eco-rtl
	@failed=0; \
	tests/reset/power_up.sh build/own/patch-power-up $(PATCH_RTL) || failed=1; \
	tests/reset/random_start.sh build/own/patch-reset-random $(PATCH_RTL) || failed=1; \
	scripts/reset_x.sh $(PATCH_RTL) build/own/patch-reset-x || failed=1; \
	exit $$failed
