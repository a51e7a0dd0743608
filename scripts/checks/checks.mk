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

# Offset table of one level, one per corner
OFFSET_CORNERS ?= SS FF
offset-table-%: $(LIB_DIR)/.unzipped
	@status=0; dir=$(or $(OFFSET_DIR),build/$*); \
	for corner in $(OFFSET_CORNERS); do \
	  rm -f $$dir/$*-offsets-$$corner.rst; \
	  $(call check_env,$*) CORNER=$$corner OFFSET_TABLE=$$dir/$*-offsets-$$corner.rst \
	    $(OPENROAD) $(CHECKS_DIR)/offset_table.tcl || status=1; \
	done; \
	exit $$status

# Flat timing of the top with every partition copy, one session per mode and
# corner, each also writing the offsets of the scheduled elements to FLAT_DIR
FLAT_TOP_NETLIST ?= build/suwannee_tm/final.v
FLAT_PARTITION_NETLIST ?= build/port_sched/final.v
FLAT_TOP_SPEF ?= build/suwannee_tm/final.spef
FLAT_PARTITION_SPEF ?= build/port_sched/final.spef
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_CRPR ?= 1
FLAT_DIR ?= build/flat_timing
flat-timing: $(LIB_DIR)/.unzipped
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  rm -f $(FLAT_DIR)/suwannee_tm-flat-offsets-$$mode-$$corner.rst; \
	  SIGNOFF_MODE=$$mode CORNER=$$corner LIB_DIR=$(LIB_DIR) NUM_THREADS=$(NUM_THREADS) SDC_FILE=$(SDC_suwannee_tm) \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	    TOP_SPEF="$(FLAT_TOP_SPEF)" PARTITION_SPEF="$(FLAT_PARTITION_SPEF)" CHECK_FAULT=$(CHECK_FAULT) FLAT_CRPR=$(FLAT_CRPR) \
	    FLAT_OFFSET_TABLE=$(FLAT_DIR)/suwannee_tm-flat-offsets-$$mode-$$corner.rst \
	    $(STA) $(CHECKS_DIR)/flat_timing.tcl || status=1; \
	done; done; \
	exit $$status

# Offset table of the whole design in the functional mode: both levels in
# their own runs and flat, merged into the copy that doc/integration.rst
# holds. The sessions' own verdicts are left to the targets above, so only a
# table that is missing or incomplete fails here.
OFFSET_TABLE_DIR = $(or $(OFFSET_DIR),build/offset_table)
OFFSET_DOC ?= doc/integration.rst
OFFSET_GENERATED ?= $(OFFSET_TABLE_DIR)/offset-table.rst
offset-table: $(LIB_DIR)/.unzipped
	-$(MAKE) --no-print-directory offset-table-port_sched offset-table-suwannee_tm OFFSET_CORNERS="SS FF" OFFSET_DIR=$(OFFSET_TABLE_DIR)
	-$(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS="SS FF" FLAT_DIR=$(OFFSET_TABLE_DIR)
	$(PYTHON_EXE) scripts/offset_excerpt.py merge --out $(OFFSET_GENERATED) \
	  $(foreach level,port_sched suwannee_tm,$(foreach corner,SS FF,$(OFFSET_TABLE_DIR)/$(level)-offsets-$(corner).rst)) \
	  $(foreach corner,SS FF,$(OFFSET_TABLE_DIR)/suwannee_tm-flat-offsets-func-$(corner).rst)

# Compare a generated offset table with the committed copy; a fault case
# rewrites the generated table first
offset-compare:
	@table=$(OFFSET_GENERATED); \
	if [ -n "$(CHECK_FAULT)" ]; then \
	  mkdir -p $(OFFSET_TABLE_DIR) && \
	  $(PYTHON_EXE) $(CHECK_FAULT) $$table > $(OFFSET_TABLE_DIR)/offset-table-fault.rst || exit 1; \
	  table=$(OFFSET_TABLE_DIR)/offset-table-fault.rst; \
	fi; \
	$(PYTHON_EXE) scripts/offset_excerpt.py compare $$table $(OFFSET_DOC)

# Regenerate the offset table from the routed databases and compare
offset-check: offset-table
	$(MAKE) --no-print-directory offset-compare

# Every check must fail on its own fault case
check-faults:
	bash tests/cases/check_faults.sh

.PHONY: check-faults flat-timing offset-table offset-compare offset-check
