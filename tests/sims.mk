# Simulation checks: reset X check, scan flush and the calendar proofs

.PHONY: xcheck xcheck-fault scan-flush-port_sched scan-flush-suwannee_tm scan-flush-fault-port_sched low-first-proof \
        low-first-mutant-proof prefetch-proof

XCHECK_FAULTS := tests/cases/xcheck_core_reset_fault.sv tests/cases/xcheck_port_reset_fault.sv
SCAN_FAULTS := swap cut alias

# Four-state reset check of the top RTL in Icarus
xcheck:
	bash tests/xcheck/run.sh

# Every reset fault case must fail the check
xcheck-fault:
	@for case in $(XCHECK_FAULTS); do \
	  if bash tests/xcheck/run.sh $$case; then \
	    echo "check: $$case passed, so the check is broken"; exit 1; \
	  fi; \
	  echo "check: $$case failed as it must"; \
	done

# Scan shift flush of the placed netlist, or of NETLIST (the top reads PARTITION_NETLIST too)
scan-flush-port_sched scan-flush-suwannee_tm: scan-flush-%: $(LIB_DIR)/.unzipped
	NUM_THREADS=$(NUM_THREADS) LIB_DIR=$(LIB_DIR) bash tests/scan/run.sh $* $(or $(NETLIST),build/$*/place.v)

# Every broken chain must fail the flush, in the bench and not only before it
scan-flush-fault-port_sched: $(LIB_DIR)/.unzipped
	@original=$(or $(NETLIST),build/port_sched/place.v); \
	for mode in $(SCAN_FAULTS); do \
	  mkdir -p build/scan_flush/fault_$$mode; \
	  python3 tests/cases/scan_chain_fault.py $$mode $$original build/scan_flush/fault_$$mode/netlist.v || exit 1; \
	  if NUM_THREADS=$(NUM_THREADS) LIB_DIR=$(LIB_DIR) SCAN_BUILD=build/scan_flush/fault_$$mode/run \
	      bash tests/scan/run.sh port_sched build/scan_flush/fault_$$mode/netlist.v; then \
	    echo "check: the $$mode case passed, so the check is broken"; exit 1; \
	  fi; \
	  if ! grep -q ': FAIL$$' build/scan_flush/fault_$$mode/run/run.log; then \
	    echo "check: the $$mode case did not fail a chain in the bench"; exit 1; \
	  fi; \
	  echo "check: the $$mode case failed as it must"; \
	done

# Proof that a calendar segment's low_first is unused while its low_any is clear, with its
# fault case
low-first-proof:
	sh tests/unit/port_sched/proof/run.sh low_first

# Equivalence of the calendar and its copy with top mutant 23 (segment 5's stage-13 else
# value forced to 12), with its fault case, each by PDR within PROOF_TIMEOUT seconds
low-first-mutant-proof:
	sh tests/unit/port_sched/proof/mutant.sh

# Proof that a calendar prefetch register is never loaded without being valid, with its
# fault case
prefetch-proof:
	sh tests/unit/port_sched/proof/run.sh prefetch
