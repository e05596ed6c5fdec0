# Project checks of cell mix and flat timing, beside sign-off

CHECKS_BUILD ?= $(or $(BUILD),build)/checks
CHECKED_STAGE ?= 6_final
CELLS_PARTITION_DB ?= $(or $(BUILD),build)/bvh_partition/$(CHECKED_STAGE).odb
CELLS_TOP_DB ?= $(or $(BUILD),build)/bvh_top/$(CHECKED_STAGE).odb
OPENROAD_SERIAL := openroad -threads 1 -exit -no_init -no_splash

# The checks judge the databases as they stand. Make would bring even an
# order-only prerequisite up to date and start the flow from an edited
# source, so the databases are no prerequisites. A missing one stops the
# check instead.
.PHONY: check-cells check-cells-bad flat-timing flat-timing-bad flat-always
flat-always:

need_files = for file in $(1); do test -s $$file || { echo "missing $$file"; exit 1; }; done

# RVT share and SLVT count of each level
check-cells:
	@$(call need_files,$(CELLS_PARTITION_DB) $(CELLS_TOP_DB))
	@mkdir -p $(CHECKS_BUILD)
	@DATABASES="$(CELLS_PARTITION_DB) $(CELLS_TOP_DB)" $(OPENROAD_SERIAL) scripts/check_cells.tcl > $(CHECKS_BUILD)/check_cells.log 2>&1; \
	  status=$$?; cat $(CHECKS_BUILD)/check_cells.log; exit $$status

# The same check on the partition with one SLVT cell added, then with RVT
# swapped to LVT until 29.5% is left. Each must fail on its own line.
check-cells-bad:
	@$(call need_files,$(CELLS_PARTITION_DB) $(CELLS_TOP_DB))
	@mkdir -p $(CHECKS_BUILD)
	@for spoil in slvt:slvt_instances lvt:rvt_share; do \
	  log=$(CHECKS_BUILD)/check_cells_$${spoil%%:*}.log; \
	  BREAK=$${spoil%%:*} DATABASES="$(CELLS_PARTITION_DB) $(CELLS_TOP_DB)" $(OPENROAD_SERIAL) scripts/check_cells.tcl > $$log 2>&1; \
	  status=$$?; grep -h -e "^spoiled" -e "FAIL" $$log; \
	  if [ $$status -eq 0 ] || ! grep -q "^check bvh_partition $${spoil#*:} .* FAIL" $$log; then \
	    echo "check_cells did not fail on the $${spoil%%:*} copy"; exit 1; fi; \
	done; \
	echo "check_cells failed both spoiled copies, as it must"

# Flat timing
# Both corners run at once, FLAT_THREADS each. FLAT_PARASITICS=none
# runs without SPEF for an estimate before routing.
FLAT_DIR := $(CHECKS_BUILD)/flat
FLAT_CORNERS := ss ff
FLAT_PARASITICS ?= spef
FLAT_PARTITION_DB ?= $(CELLS_PARTITION_DB)
FLAT_TOP_DB ?= $(CELLS_TOP_DB)
FLAT_PARTITION_NETLIST ?= $(FLAT_DIR)/bvh_partition.v
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/bvh_top.v
FLAT_PARTITION_SPEF ?= $(or $(BUILD),build)/bvh_partition/$(CHECKED_STAGE).spef
FLAT_TOP_SPEF ?= $(or $(BUILD),build)/bvh_top/$(CHECKED_STAGE).spef
FLAT_THREADS ?= 2
FLAT_STA := sta -no_init -no_splash -threads $(FLAT_THREADS) -exit
FLAT_PLATFORM ?= $(or $(PLATFORM_DIR),$(or $(BUILD),build)/platform/asap7)

FLAT_SPEFS := $(if $(filter none,$(FLAT_PARASITICS)),,$(FLAT_PARTITION_SPEF) $(FLAT_TOP_SPEF))
FLAT_ENV := PLATFORM_DIR=$(FLAT_PLATFORM) \
  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  PARTITION_SPEF=$(or $(word 1,$(FLAT_SPEFS)),none) TOP_SPEF=$(or $(word 2,$(FLAT_SPEFS)),none)

# Netlist of a level's database, physical cells left out: $(call write_netlist,DATABASE,NETLIST)
write_netlist = mkdir -p $(dir $(2)) && rm -f $(2) && \
  printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' $(1) $(2) > $(2:.v=.tcl) && \
  $(OPENROAD_SERIAL) $(2:.v=.tcl) > $(2:.v=.log) 2>&1 && test -s $(2)

$(FLAT_DIR)/bvh_partition.v: flat-always
	@$(call need_files,$(FLAT_PARTITION_DB))
	@$(call write_netlist,$(FLAT_PARTITION_DB),$@)

$(FLAT_DIR)/bvh_top.v: flat-always
	@$(call need_files,$(FLAT_TOP_DB))
	@$(call write_netlist,$(FLAT_TOP_DB),$@)

# Run the flat check at some corners: $(call flat_run,CORNERS,FOLDER,EXTRA ENVIRONMENT)
flat_run = mkdir -p $(2) && pids="" && \
  for corner in $(1); do \
    $(FLAT_ENV) REPORT_DIR=$(2) $(3) CORNER=$$corner $(FLAT_STA) scripts/flat_timing.tcl \
      > $(2)/$$corner.log 2>&1 & pids="$$pids $$!"; \
  done; \
  status=0; for pid in $$pids; do wait $$pid || status=1; done

flat-timing: $(FLAT_PARTITION_NETLIST) $(FLAT_TOP_NETLIST)
	@$(call need_files,$(FLAT_SPEFS))
	@start=$$(date +%s); $(call flat_run,$(FLAT_CORNERS),$(FLAT_DIR)); \
	for corner in $(FLAT_CORNERS); do \
	  grep -h -e "^flat" -e "^  " $(FLAT_DIR)/$$corner.log; \
	  grep -q "^flat timing $$corner: PASS" $(FLAT_DIR)/$$corner.log || status=1; \
	done; \
	echo "flat timing: $$(( $$(date +%s) - start )) s, paths in $(FLAT_DIR)"; exit $$status

# The same check on bad inputs, where it must fail: a slow clock into
# u_partition_5, a partition netlist whose module has another name, and SPEF
# files that aren't there.
# Before the clock tree, run it with FLAT_PARASITICS=none. With wire
# parasitics and no tree, the buffer chain shields u_partition_5 from the
# unbuffered clock net, so that partition gets its clock earlier, not later.
flat-timing-bad: $(FLAT_PARTITION_NETLIST) $(FLAT_TOP_NETLIST)
	@$(call need_files,$(FLAT_SPEFS))
	@$(call flat_run,ss,$(FLAT_DIR)/slow_clock,BREAK=slow_clock); \
	log=$(FLAT_DIR)/slow_clock/ss.log; grep -h -e "^flat" $$log; \
	if [ $$status -eq 0 ] || ! grep -q "^flat ss core_clk_skew_ps .* FAIL" $$log || \
	  ! grep -q "^flat ss: core_clk latest u_partition_5/" $$log; then \
	  echo "flat_timing did not fail on the slow clock into u_partition_5"; exit 1; fi
	@mkdir -p $(FLAT_DIR)/unlinked
	@sed 's/^module bvh_partition /module bvh_partition_renamed /' $(FLAT_PARTITION_NETLIST) > $(FLAT_DIR)/unlinked/bvh_partition.v
	@$(call flat_run,ss,$(FLAT_DIR)/unlinked,PARTITION_NETLIST=$(FLAT_DIR)/unlinked/bvh_partition.v); \
	log=$(FLAT_DIR)/unlinked/ss.log; grep -h -e "^  unlinked" $$log | head -3; grep -h "^flat.*cannot run" $$log; \
	if [ $$status -eq 0 ] || ! grep -q "^flat ss: cannot run: .* without a Liberty cell or netlist" $$log; then \
	  echo "flat_timing did not fail on unlinked partitions"; exit 1; fi
	@$(call flat_run,ss,$(FLAT_DIR)/no_spef,PARTITION_SPEF=$(FLAT_DIR)/missing.spef TOP_SPEF=$(FLAT_DIR)/missing.spef); \
	log=$(FLAT_DIR)/no_spef/ss.log; grep -h "^flat.*cannot run" $$log; \
	if [ $$status -eq 0 ] || ! grep -q "^flat ss: cannot run: no file at .*missing.spef" $$log; then \
	  echo "flat_timing did not fail on missing SPEF files"; exit 1; fi
	@echo "flat_timing failed all three bad inputs, as it must"
