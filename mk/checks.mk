# Own layout checks

CHECK_DB ?= $(BUILD)/final.odb
CHECK_SPEF ?= $(BUILD)/views/tgl.spef
CHECK_LOGS ?= build/checks

.PHONY: check-cells check-cells-fault check-clock check-clock-fault check-chains check-chains-fault power-split power-split-fault clock-census

# SLVT share and utilization
check-cells:
	scripts/check_cells $(CHECK_DB)

# The same check must fail on too many SLVT cells and on crowded rows
check-cells-fault:
	@mkdir -p $(CHECK_LOGS)
	@for fault in slvt crowd; do \
	  echo "check_cells --fault $$fault"; \
	  if scripts/check_cells $(CHECK_DB) --fault $$fault > $(CHECK_LOGS)/cells_$$fault.log 2>&1; then \
	    echo "check_cells passed with fault $$fault"; exit 1; fi; \
	done
	@grep "^CHECK FAIL slvt_share" $(CHECK_LOGS)/cells_slvt.log
	@grep "^CHECK FAIL cell_utilization" $(CHECK_LOGS)/cells_crowd.log

# Clock insertion delay and skew at both corners, on the extracted parasitics
# Leave CHECK_SPEF empty to estimate them from placement.
check-clock:
	CHECK_THREADS=4 scripts/check_clock $(CHECK_DB) $(CHECK_SPEF)

# The same check must fail on a delayed register clock and on a delayed macro clock
# Each fault delays the latest pin of its group, so the failing line must name that pin.
check-clock-fault:
	@mkdir -p $(CHECK_LOGS)
	@for fault in register macro; do \
	  echo "check_clock --fault $$fault"; \
	  if CHECK_THREADS=4 scripts/check_clock $(CHECK_DB) $(CHECK_SPEF) --corner slow --fault $$fault \
	      > $(CHECK_LOGS)/clock_$$fault.log 2>&1; then \
	    echo "check_clock passed with fault $$fault"; exit 1; fi; \
	  victim=$$(sed -n 's/.* fault: .* ahead of \(.*\) in memory$$/\1/p' $(CHECK_LOGS)/clock_$$fault.log); \
	  test -n "$$victim" || { echo "check_clock made no fault $$fault"; exit 1; }; \
	  grep "^CHECK FAIL $${fault}_skew_slow" $(CHECK_LOGS)/clock_$$fault.log | grep -F "$$victim" \
	    || { echo "check_clock did not fail at $$victim"; exit 1; }; \
	done

# Scan chain ends, balance, coverage and synchronizer stages
check-chains:
	scripts/check_chains $(CHECK_DB)

# The same check must fail on an opened chain link and on a loaded synchronizer stage
check-chains-fault:
	@mkdir -p $(CHECK_LOGS)
	@for fault in link sync; do \
	  echo "check_chains --fault $$fault"; \
	  if scripts/check_chains $(CHECK_DB) --fault $$fault > $(CHECK_LOGS)/chains_$$fault.log 2>&1; then \
	    echo "check_chains passed with fault $$fault"; exit 1; fi; \
	done
	@grep -E "^CHECK FAIL (chain_ends|chain_balance|chain_coverage)" $(CHECK_LOGS)/chains_link.log
	@grep "^CHECK FAIL synchronizer_stages" $(CHECK_LOGS)/chains_sync.log

# Power by group from the sign-off run's power check, with the clock plan's bound
POWER_SIGNOFF ?= build/signoff
# Release 1.1's bounds: the clock network at most 4.5 mW, the whole figure below release 1.0's 95.56 mW.
POWER_CLOCK_MAX_MW ?= 4.5
POWER_TOTAL_BELOW_MW ?= 95.56
power-split:
	scripts/power_split $(POWER_SIGNOFF) --max-clock-mw $(POWER_CLOCK_MAX_MW) --max-total-mw $(POWER_TOTAL_BELOW_MW)

# The same script must fail on an instance table with an unparsed line
power-split-fault:
	@mkdir -p $(CHECK_LOGS)
	@if scripts/power_split tests/cases/power_split > $(CHECK_LOGS)/power_split_fault.log 2>&1; then \
	  echo "power_split passed an unparsed line"; exit 1; fi
	@grep "^CHECK FAIL power_split instances.tsv line 3" $(CHECK_LOGS)/power_split_fault.log

# Clock network cells by kind and hold cells at each saved stage, for the run records
CENSUS_STAGES ?= place cts_tree cts global_route final
clock-census:
	scripts/clock_census $(foreach stage,$(CENSUS_STAGES),$(BUILD)/$(stage).odb)
