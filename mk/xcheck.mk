# Four-state reset check under Icarus

XCHECK_OUT ?= build/xcheck

.PHONY: xcheck xcheck-fault

xcheck:
	scripts/xcheck $(XCHECK_OUT)

# The same check must fail on an unknown planted on comp_ready
xcheck-fault:
	@mkdir -p $(XCHECK_OUT)-fault
	@if scripts/xcheck $(XCHECK_OUT)-fault +xfault > $(XCHECK_OUT)-fault/xcheck.log 2>&1; then \
	  echo "xcheck passed a planted unknown"; exit 1; fi
	@grep "comp_ready is unknown" $(XCHECK_OUT)-fault/xcheck.log
	@grep "^XCHECK FAIL 1 unknown outputs" $(XCHECK_OUT)-fault/xcheck.log
