# Scan and memory test on the netlist

SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS ?= $(BUILD)/scan_chains_tree.txt

.PHONY: scan-shift scan-shift-fault bist-sweep-netlist

# Shift a pattern through every chain of the netlist
scan-shift:
	scripts/scan_shift $(SCAN_NETLIST) $(SCAN_CHAINS)

# The same check must fail on a wrong chain length and on two swapped chains
scan-shift-fault:
	@mkdir -p build/scansim
	@for fault in length swap; do \
	  if scripts/scan_shift $(SCAN_NETLIST) $(SCAN_CHAINS) --fault $$fault > build/scansim/fault_$$fault.log 2>&1; then \
	    echo "scan_shift passed with the fault $$fault"; exit 1; fi; \
	  grep "^SCAN_SHIFT FAIL chain 0 measured" build/scansim/fault_$$fault.log || exit 1; \
	done

# Memory test and the 20 planted bad bits on the netlist
bist-sweep-netlist:
	scripts/bist_sweep --netlist $(SCAN_NETLIST)
