# Physical target checks

CHECKS_DIR := scripts/checks
STA := sta -no_init -no_splash -exit

# Checkpoint and parasitics: the routed database with its SPEF, or DB= and
# SPEF= (empty for a placement estimate) for any other checkpoint
check_db = $(or $(DB),build/$(1)/final.odb)
check_spef = $(if $(DB),$(SPEF),$(or $(SPEF),build/$(1)/final.spef))
check_env = $(call flow_env,$(1)) DB=$(call check_db,$(1)) SPEF="$(call check_spef,$(1))" CHECK_FAULT=$(CHECK_FAULT)

# Insertion delay and skew
check-clock-%: $(LIB_DIR)/.unzipped
	$(call check_env,$*) $(OPENROAD) $(CHECKS_DIR)/clock_tree.tcl

# Hold buffer area
check-hold-buffers-%:
	$(call check_env,$*) $(OPENROAD) $(CHECKS_DIR)/hold_buffers.tcl

# SLVT share, utilization and cells by kind
check-cells-%:
	$(call check_env,$*) $(OPENROAD) $(CHECKS_DIR)/cells.tcl

# Offset table, one per corner
OFFSET_CORNERS ?= SS FF
OFFSET_DIR ?= build/$*
offset-table-%: $(LIB_DIR)/.unzipped
	@status=0; \
	for corner in $(OFFSET_CORNERS); do \
	  $(call check_env,$*) CORNER=$$corner OFFSET_TABLE=$(OFFSET_DIR)/$*-offsets-$$corner.rst \
	    $(OPENROAD) $(CHECKS_DIR)/offset_table.tcl || status=1; \
	done; \
	exit $$status

# Flat timing of the top with every partition copy, one session per mode and corner
FLAT_TOP_NETLIST ?= build/suwannee_tm/final.v
FLAT_PARTITION_NETLIST ?= build/port_sched/final.v
FLAT_TOP_SPEF ?= build/suwannee_tm/final.spef
FLAT_PARTITION_SPEF ?= build/port_sched/final.spef
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_CRPR ?= 1
flat-timing: $(LIB_DIR)/.unzipped
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  SIGNOFF_MODE=$$mode CORNER=$$corner LIB_DIR=$(LIB_DIR) NUM_THREADS=$(NUM_THREADS) SDC_FILE=$(SDC_suwannee_tm) \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	    TOP_SPEF="$(FLAT_TOP_SPEF)" PARTITION_SPEF="$(FLAT_PARTITION_SPEF)" CHECK_FAULT=$(CHECK_FAULT) FLAT_CRPR=$(FLAT_CRPR) \
	    $(STA) $(CHECKS_DIR)/flat_timing.tcl || status=1; \
	done; done; \
	exit $$status

# Every check must fail on its own fault case
check-faults:
	bash tests/cases/check_faults.sh

.PHONY: check-faults flat-timing
