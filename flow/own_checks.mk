# OWN CHECKS

RESULTS ?= build/flow/results/asap7/stettler/base
OWN_DIR ?= build/own
# The hand-off database is the ECO stage's when the Makefile names it
OWN_RESULTS = $(or $(HANDOFF_RESULTS),$(RESULTS))
OWN_ODB ?= $(OWN_RESULTS)/6_final.odb
OWN_SYNTH_ODB ?= $(RESULTS)/1_synth.odb
OWN_SPEF ?= $(wildcard $(OWN_RESULTS)/6_final.spef)
# The RTL of the hand-off database: the frozen RTL, or for release 1.2 the patched copy
OWN_RTL = $(or $(HANDOFF_RTL),rtl)
OWN_THREADS ?= 3
OWN_SUMMARY = $(OWN_DIR)/summary.txt
comma := ,

own_openroad = ODB=$(OWN_ODB) SYNTH_ODB=$(OWN_SYNTH_ODB) SPEF=$(OWN_SPEF) \
	openroad -no_init -no_splash -threads $(OWN_THREADS) -exit

# Arguments: check name, command, lines its report must hold. Every check runs, and one that exits
# with an error or leaves out a line counts as failed, so a report that stops early never passes.
define own_check
@echo "=== $(1)"
@{ $(2); } > $(OWN_DIR)/$(1).txt 2>&1; status=$$?; missing=""; \
for line in $(3); do grep -q -- "$$line" $(OWN_DIR)/$(1).txt || missing="$$missing, '$$line'"; done; \
if [ $$status -eq 0 ] && [ -z "$$missing" ]; then result=PASS; else result=FAIL; fi; \
echo "$$result $(1): exit status $$status$${missing:+, missing$${missing#,}} ($(OWN_DIR)/$(1).txt)" | tee -a $(OWN_SUMMARY)
endef

CLOCK_SECTIONS = "CLOCK TREE" "LATENCY AT REGISTER CLOCK PINS" "MACRO CLOCK PINS" "lead over the driving registers" \
	"CLOCK SLEW" "END OF CLOCK REPORT"
clock_report = MODE=$(1) CORNER=$(2) $(own_openroad) scripts/report_clock.tcl

.PHONY: own-checks
own-checks: eco-rtl
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_SUMMARY)
	$(call own_check,database,test -f $(OWN_ODB) && test -f $(OWN_SYNTH_ODB) && ls -l $(OWN_ODB) $(OWN_SYNTH_ODB),stettler)
	$(call own_check,scan_shift,THREADS=$(OWN_THREADS) scripts/scan_shift.sh $(OWN_ODB) $(OWN_DIR)/scan,"SCAN PASS")
	$(call own_check,reset_x,scripts/reset_x.sh rtl $(OWN_DIR)/reset,"RESET PASS: rtl")
	$(call own_check,power_up,tests/reset/power_up.sh $(OWN_DIR)/power-up $(OWN_RTL),"POWER-UP PASS: $(OWN_RTL)")
	$(call own_check,reset_x_patch,scripts/reset_x.sh build/eco/rtl $(OWN_DIR)/reset-patch,"RESET PASS: build/eco/rtl")
	$(call own_check,clock_func_SS,$(call clock_report,func,SS),$(CLOCK_SECTIONS))
	$(call own_check,clock_func_TT,$(call clock_report,func,TT),$(CLOCK_SECTIONS))
	$(call own_check,clock_func_FF,$(call clock_report,func,FF),$(CLOCK_SECTIONS))
	$(call own_check,clock_shift_SS,$(call clock_report,shift,SS),$(CLOCK_SECTIONS))
	$(call own_check,clock_shift_TT,$(call clock_report,shift,TT),$(CLOCK_SECTIONS))
	$(call own_check,clock_shift_FF,$(call clock_report,shift,FF),$(CLOCK_SECTIONS))
	$(call own_check,utilization,$(own_openroad) scripts/report_utilization.tcl,"starting (synthesized + macros)" \
		"final (database cells + macros)" "END OF UTILIZATION REPORT")
	$(call own_check,floorplan,$(own_openroad) scripts/check_floorplan.tcl,"passed$(comma) 0 failed")
	$(call own_check,threshold_voltage,$(own_openroad) scripts/check_vt.tcl,"PASS threshold voltage")
	$(call own_check,compare_select,$(own_openroad) scripts/report_compare_select.tcl,"Compare-select loop" "slack_ps" \
		"Startpoint")
	@echo "=== summary"
	@cat $(OWN_SUMMARY)
	@! grep -q -v '^PASS' $(OWN_SUMMARY)
