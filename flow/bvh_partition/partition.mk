# bvh_partition: synthesis to placement and the views for the top

include flow/common/common.mk

PARTITION_BUILD ?= $(or $(BUILD),build)/bvh_partition
PARTITION_RTL ?= $(RTL_PKG) $(RTL_COMMON) $(RTL_PARTITION)
PARTITION_FLOW := flow/bvh_partition
PARTITION_LOGS := $(PARTITION_BUILD)/logs

# Threads of every stage, pinned because the detailed route depends on them
PARTITION_THREADS ?= 6
PARTITION_ENV := BUILD_DIR=$(PARTITION_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(PARTITION_THREADS)
PARTITION_OPENROAD := openroad -threads $(PARTITION_THREADS) -exit -no_init -no_splash
PARTITION_SDC := constraints/bvh_partition.func.sdc
PARTITION_SETUP := $(PLATFORM_STAMP) $(FLOW_COMMON) \
  $(call hashed,$(PARTITION_FLOW)/synthesis.tcl $(PARTITION_FLOW)/config.tcl $(PARTITION_SDC))

.PHONY: partition-synth partition-floorplan partition-global partition-place partition-views partition-eco-gates partition-eco-repair \
  partition-cts partition-route partition-eco partition-final \
  partition-ci partition-check partition-check-bad partition-image check-floorplan check-floorplan-bad

partition-synth: $(PARTITION_BUILD)/1_synth.v
partition-floorplan: $(PARTITION_BUILD)/2_floorplan.odb
partition-global: $(PARTITION_BUILD)/3_1_global.odb
partition-place: $(PARTITION_BUILD)/3_2_place.odb
partition-cts: $(PARTITION_BUILD)/4_cts.odb
partition-route: $(PARTITION_BUILD)/5_route.odb
partition-final: $(PARTITION_BUILD)/6_final.odb $(PARTITION_BUILD)/6_final.gds
partition-views: $(PARTITION_BUILD)/views/bvh_partition.lef $(PARTITION_BUILD)/views/bvh_partition_tt.lib \
  $(PARTITION_BUILD)/views/bvh_partition_ss.lib $(PARTITION_BUILD)/views/bvh_partition_ff.lib

# Synthesis
$(PARTITION_BUILD)/1_synth.v: $(PLATFORM_STAMP) \
  $(call hashed,$(PARTITION_RTL) flow/common/synth.tcl flow/common/platform.tcl $(PARTITION_FLOW)/synthesis.tcl)
	@$(call run_logged,$(PARTITION_LOGS)/1_synth.log,\
	  $(PARTITION_ENV) CONFIG=$(PARTITION_FLOW)/synthesis.tcl RTL_FILES="$(PARTITION_RTL)" $(YOSYS) -c flow/common/synth.tcl)
	@python3 flow/common/synth_table.py $(PARTITION_BUILD)/reports/synth_stat.json \
	  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
	  > $(PARTITION_BUILD)/reports/synth_modules.rst

# Floorplan, scan flops, memories, pins, taps and grid
$(PARTITION_BUILD)/2_floorplan.odb: $(PARTITION_BUILD)/1_synth.v $(PARTITION_SETUP) \
  $(call hashed,$(addprefix $(PARTITION_FLOW)/,floorplan.tcl macros.tcl pins.tcl pdn.tcl))
	@$(call run_logged,$(PARTITION_LOGS)/2_floorplan.log,\
	  $(PARTITION_ENV) $(PARTITION_OPENROAD) $(PARTITION_FLOW)/floorplan.tcl)

# Global placement and chains
$(PARTITION_BUILD)/3_1_global.odb: $(PARTITION_BUILD)/2_floorplan.odb $(PARTITION_SETUP) $(call hashed,$(PARTITION_FLOW)/global_place.tcl)
	@$(call run_logged,$(PARTITION_LOGS)/3_1_global.log,\
	  $(PARTITION_ENV) $(PARTITION_OPENROAD) $(PARTITION_FLOW)/global_place.tcl)

# Repair and detailed placement
$(PARTITION_BUILD)/3_2_place.odb: $(PARTITION_BUILD)/3_1_global.odb $(PARTITION_SETUP) $(call hashed,$(PARTITION_FLOW)/place.tcl)
	@$(call run_logged,$(PARTITION_LOGS)/3_2_place.log,\
	  $(PARTITION_ENV) $(PARTITION_OPENROAD) $(PARTITION_FLOW)/place.tcl)

# Clock tree, hold and setup repair
$(PARTITION_BUILD)/4_cts.odb: $(PARTITION_BUILD)/3_2_place.odb $(PARTITION_SETUP) $(call hashed,$(PARTITION_FLOW)/cts.tcl $(PARTITION_FLOW)/closure.tcl flow/common/clock.tcl)
	@$(call run_logged,$(PARTITION_LOGS)/4_cts.log,\
	  $(PARTITION_ENV) $(PARTITION_OPENROAD) $(PARTITION_FLOW)/cts.tcl)
	@grep -h "^4_cts" $(PARTITION_LOGS)/4_cts.log

# Global route with repair and fill, then detailed route
$(PARTITION_BUILD)/5_1_global_route.odb: $(PARTITION_BUILD)/4_cts.odb $(PARTITION_SETUP) $(call hashed,$(PARTITION_FLOW)/closure.tcl flow/common/global_route.tcl)
	@$(call run_logged,$(PARTITION_LOGS)/5_1_global_route.log,\
	  $(PARTITION_ENV) CONFIG=$(PARTITION_FLOW)/config.tcl $(PARTITION_OPENROAD) flow/common/global_route.tcl)
	@grep -h "^5_1" $(PARTITION_LOGS)/5_1_global_route.log

$(PARTITION_BUILD)/5_route.odb: $(PARTITION_BUILD)/5_1_global_route.odb $(PARTITION_SETUP) $(call hashed,$(PARTITION_FLOW)/closure.tcl flow/common/detail_route.tcl)
	@$(call run_logged,$(PARTITION_LOGS)/5_2_route.log,\
	  $(PARTITION_ENV) CONFIG=$(PARTITION_FLOW)/config.tcl $(PARTITION_OPENROAD) flow/common/detail_route.tcl)

# ECO on the routed database: clock gate copies for wide flop groups.
# Not yet part of the chain to 6_final, since its detailed route stops with
# DRT-1231 (runs/eco.rst).
partition-eco: $(PARTITION_BUILD)/5_3_eco.odb
$(PARTITION_BUILD)/5_3_eco.odb: $(PARTITION_BUILD)/5_route.odb $(PARTITION_SETUP) \
  $(call hashed,$(PARTITION_FLOW)/closure.tcl $(PARTITION_FLOW)/eco.tcl flow/common/eco.tcl flow/common/clock.tcl)
	@$(call run_logged,$(PARTITION_LOGS)/5_3_eco.log,\
	  $(PARTITION_ENV) CONFIG=$(PARTITION_FLOW)/config.tcl $(PARTITION_OPENROAD) $(PARTITION_FLOW)/eco.tcl)
	@grep -h "^eco\|^5_3" $(PARTITION_LOGS)/5_3_eco.log

# Repair ECO on the routed database, the last stage before 6_final: hold
# repair and Vt swaps on parasitics extracted in a session of their own,
# then the detailed route of the changed nets in another (runs/eco.rst)
partition-eco-repair: $(PARTITION_BUILD)/5_4_eco.odb
PARTITION_ECO := $(call hashed,$(PARTITION_FLOW)/closure.tcl flow/common/eco.tcl flow/common/eco_repair.tcl)
$(PARTITION_BUILD)/5_route.spef: $(PARTITION_BUILD)/5_route.odb $(PARTITION_SETUP) $(call hashed,flow/common/extract.tcl)
	@$(call run_logged,$(PARTITION_LOGS)/5_4_extract.log,\
	  $(PARTITION_ENV) CONFIG=$(PARTITION_FLOW)/config.tcl STAGE=5_route $(PARTITION_OPENROAD) flow/common/extract.tcl)

# Clock gate sizes at TT, read in the timer only; outside the chain to
# 6_final (runs/eco.rst)
partition-eco-gates: $(PARTITION_BUILD)/5_4_gate_sizes.tcl
$(PARTITION_BUILD)/5_4_gate_sizes.tcl: $(PARTITION_BUILD)/5_route.odb $(PARTITION_BUILD)/5_route.spef $(PARTITION_SETUP) $(PARTITION_ECO) \
  $(call hashed,$(PARTITION_FLOW)/eco_gates.tcl)
	@$(call run_logged,$(PARTITION_LOGS)/5_4_gates.log,\
	  $(PARTITION_ENV) CONFIG=$(PARTITION_FLOW)/config.tcl $(PARTITION_OPENROAD) $(PARTITION_FLOW)/eco_gates.tcl)
	@grep -h "^eco_gates" $(PARTITION_LOGS)/5_4_gates.log

$(PARTITION_BUILD)/5_4_eco_placed.odb: $(PARTITION_BUILD)/5_route.odb $(PARTITION_BUILD)/5_route.spef $(PARTITION_SETUP) $(PARTITION_ECO)
	@$(call run_logged,$(PARTITION_LOGS)/5_4_eco.log,\
	  $(PARTITION_ENV) CONFIG=$(PARTITION_FLOW)/config.tcl $(PARTITION_OPENROAD) flow/common/eco_repair.tcl)
	@grep -h "^eco\|^5_4" $(PARTITION_LOGS)/5_4_eco.log

$(PARTITION_BUILD)/5_4_eco.odb: $(PARTITION_BUILD)/5_4_eco_placed.odb $(PARTITION_SETUP) $(PARTITION_ECO) $(call hashed,flow/common/eco_route.tcl)
	@$(call run_logged,$(PARTITION_LOGS)/5_4_eco_route.log,\
	  $(PARTITION_ENV) CONFIG=$(PARTITION_FLOW)/config.tcl $(PARTITION_OPENROAD) flow/common/eco_route.tcl)
	@grep -h "^eco\|^5_4" $(PARTITION_LOGS)/5_4_eco_route.log

# Extraction, netlist, DEF and GDS
$(PARTITION_BUILD)/6_final.odb: $(PARTITION_BUILD)/5_4_eco.odb $(PARTITION_SETUP) $(call hashed,$(PARTITION_FLOW)/closure.tcl flow/common/final.tcl)
	@$(call run_logged,$(PARTITION_LOGS)/6_final.log,\
	  $(PARTITION_ENV) CONFIG=$(PARTITION_FLOW)/config.tcl $(PARTITION_OPENROAD) flow/common/final.tcl)
	@grep -h "^6_final" $(PARTITION_LOGS)/6_final.log

$(PARTITION_BUILD)/6_final.gds: $(PARTITION_BUILD)/6_final.odb
	@$(call run_logged,$(PARTITION_LOGS)/6_gds.log,\
	  $(call write_gds,$(PARTITION_BUILD),bvh_partition))

# Abstract and timing models, one corner a session
# The views come from the routed partition, with its built tree and extracted
# parasitics. PARTITION_VIEW_STAGE=3_2_place gives early views for a top trial.
PARTITION_VIEW_STAGE ?= 6_final
$(PARTITION_BUILD)/views/bvh_partition_%.lib: $(PARTITION_BUILD)/$(PARTITION_VIEW_STAGE).odb $(PARTITION_SETUP) $(call hashed,flow/common/views.tcl)
	@$(call run_logged,$(PARTITION_LOGS)/7_views_$*.log,\
	  $(PARTITION_ENV) DESIGN=bvh_partition SDC_FILE=$(PARTITION_SDC) CORNER=$* STAGE=$(PARTITION_VIEW_STAGE) $(PARTITION_OPENROAD) flow/common/views.tcl)

$(PARTITION_BUILD)/views/bvh_partition.lef: $(PARTITION_BUILD)/views/bvh_partition_ss.lib

# Checks on the globally placed partition, which CI also hands to signoff --early
partition-ci: $(PARTITION_BUILD)/3_1_global.odb
	@$(call run_logged,$(PARTITION_LOGS)/ci_stage.log,\
	  $(PARTITION_ENV) CONFIG=$(PARTITION_FLOW)/config.tcl STAGE=3_1_global $(PARTITION_OPENROAD) flow/common/check_stage.tcl)
	@grep -h "^check" $(PARTITION_LOGS)/ci_stage.log
	@mkdir -p $(PARTITION_BUILD)/ci && ln -f $(PARTITION_BUILD)/3_1_global.odb $(PARTITION_BUILD)/ci/3_place_gp.odb

check-floorplan: $(PARTITION_BUILD)/3_1_global.odb
	@$(call run_logged,$(PARTITION_LOGS)/ci_floorplan.log,\
	  $(PARTITION_ENV) CONFIG=$(PARTITION_FLOW)/config.tcl STAGE=3_1_global $(PARTITION_OPENROAD) scripts/check_floorplan.tcl)
	@grep -h "^check" $(PARTITION_LOGS)/ci_floorplan.log

check-floorplan-bad: $(PARTITION_BUILD)/3_1_global.odb
	@$(MAKE) --no-print-directory partition-check-bad PARTITION_CHECK_STAGE=3_1_global

partition-check: $(PARTITION_BUILD)/3_2_place.odb
	@$(call run_logged,$(PARTITION_LOGS)/check_stage.log,\
	  $(PARTITION_ENV) CONFIG=$(PARTITION_FLOW)/config.tcl STAGE=3_2_place $(PARTITION_OPENROAD) flow/common/check_stage.tcl)
	@$(call run_logged,$(PARTITION_LOGS)/check_floorplan.log,\
	  $(PARTITION_ENV) CONFIG=$(PARTITION_FLOW)/config.tcl STAGE=3_2_place $(PARTITION_OPENROAD) scripts/check_floorplan.tcl)
	@grep -h "^check" $(PARTITION_LOGS)/check_stage.log $(PARTITION_LOGS)/check_floorplan.log

# The same check on a copy with one pin moved to the west edge, which must fail
PARTITION_CHECK_STAGE ?= 3_2_place
partition-check-bad: $(PARTITION_BUILD)/$(PARTITION_CHECK_STAGE).odb
	@$(PARTITION_ENV) CONFIG=$(PARTITION_FLOW)/config.tcl STAGE=$(PARTITION_CHECK_STAGE) BREAK=move_pin \
	  $(PARTITION_OPENROAD) scripts/check_floorplan.tcl > $(PARTITION_LOGS)/check_floorplan_bad.log 2>&1; \
	  status=$$?; grep -h "^check" $(PARTITION_LOGS)/check_floorplan_bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^check pins: FAIL" $(PARTITION_LOGS)/check_floorplan_bad.log; then \
	    echo "check_floorplan did not fail on the moved pin"; exit 1; fi; \
	  echo "check_floorplan failed the moved pin, as it must"
	@$(PARTITION_ENV) CONFIG=$(PARTITION_FLOW)/config.tcl STAGE=$(PARTITION_CHECK_STAGE) BREAK=drop_memory \
	  $(PARTITION_OPENROAD) scripts/check_floorplan.tcl > $(PARTITION_LOGS)/check_floorplan_bad_area.log 2>&1; \
	  status=$$?; grep -h "^check utilization" $(PARTITION_LOGS)/check_floorplan_bad_area.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^check utilization: FAIL" $(PARTITION_LOGS)/check_floorplan_bad_area.log; then \
	    echo "check_floorplan did not fail on the floorplan without a memory"; exit 1; fi; \
	  echo "check_floorplan failed the floorplan without a memory, as it must"

partition-image: $(PARTITION_BUILD)/3_2_place.odb
	@$(call run_logged,$(PARTITION_LOGS)/image.log,\
	  $(PARTITION_ENV) STAGE=3_2_place IMAGE=runs/bvh_partition_placed.png openroad -python -no_splash flow/common/image.py)
