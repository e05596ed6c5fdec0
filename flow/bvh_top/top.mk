# bvh_top: synthesis to placement, with the partitions as placed abstracts

include flow/common/common.mk

TOP_BUILD ?= $(or $(BUILD),build)/bvh_top
TOP_RTL ?= $(RTL_PKG) $(RTL_COMMON) $(RTL_PARTITION) $(RTL_TOP)
TOP_FLOW := flow/bvh_top
TOP_LOGS := $(TOP_BUILD)/logs
TOP_SDC := constraints/bvh_top.func.sdc

# Partition views, from the partition's placed abstract unless named on the
# command line (PARTITION_VIEWS=folder with the same three files)
PARTITION_VIEWS ?= $(or $(PARTITION_BUILD),$(or $(BUILD),build)/bvh_partition)/views
TOP_PARTITION_VIEWS := $(PARTITION_VIEWS)/bvh_partition.lef \
  $(PARTITION_VIEWS)/bvh_partition_ss.lib $(PARTITION_VIEWS)/bvh_partition_ff.lib

TOP_VIEWS := $(TOP_BUILD)/views/bvh_partition_ss.lib $(TOP_BUILD)/views/bvh_partition_ff.lib

# Threads of every stage, pinned because the detailed route depends on them
TOP_THREADS ?= 7
TOP_OPENROAD := openroad -threads $(TOP_THREADS) -exit -no_init -no_splash
TOP_ENV := BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(TOP_THREADS) \
  EXTRA_LEFS=$(PARTITION_VIEWS)/bvh_partition.lef \
  EXTRA_LIBS_SS=$(TOP_BUILD)/views/bvh_partition_ss.lib \
  EXTRA_LIBS_FF=$(TOP_BUILD)/views/bvh_partition_ff.lib
TOP_SETUP := $(PLATFORM_STAMP) $(FLOW_COMMON) $(TOP_PARTITION_VIEWS) $(TOP_VIEWS) \
  $(call hashed,$(TOP_FLOW)/config.tcl $(TOP_FLOW)/synthesis.tcl $(TOP_SDC) constraints/bvh_top.shift.sdc)

.PHONY: top-synth top-floorplan top-global top-place top-cts top-route top-final top-ci top-image

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-global: $(TOP_BUILD)/3_1_global.odb
top-place: $(TOP_BUILD)/3_2_place.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_route.odb
top-final: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds

# Synthesis, partitions as black boxes
# The black box keeps the partition's default parameters, which OpenSTA can't
# read on a library cell, so they are stripped. The RTL overrides none.
$(TOP_BUILD)/1_synth.v: $(PLATFORM_STAMP) \
  $(call hashed,$(TOP_RTL) flow/common/synth.tcl flow/common/platform.tcl $(TOP_FLOW)/synthesis.tcl)
	@$(call run_logged,$(TOP_LOGS)/1_synth.log,\
	  $(TOP_ENV) CONFIG=$(TOP_FLOW)/synthesis.tcl RTL_FILES="$(TOP_RTL)" BLACKBOXES=bvh_partition \
	  $(YOSYS) -c flow/common/synth.tcl)
	@perl -0pi -e 's/bvh_partition #\(\n(?:.*\n)*?  \) (u_partition_\d)/bvh_partition $$1/g' $@
	@! grep -q "bvh_partition #(" $@

# Partition timing for an ideal clock
# The abstract comes from the partition before its clock tree, and its
# clock_tree_path arcs hold the unbuffered clock net (1.3 ns at SS). With
# ideal clocks OpenSTA takes that off every partition output, which made
# clock-to-output -1146 ps. Until the partition's views come from its
# built tree, the top reads copies without those arcs.
$(TOP_BUILD)/views/bvh_partition_%.lib: $(PARTITION_VIEWS)/bvh_partition_%.lib $(call hashed,$(TOP_FLOW)/ideal_clock_view.awk)
	@mkdir -p $(dir $@)
	awk -f $(TOP_FLOW)/ideal_clock_view.awk $< > $@
	@! grep -q clock_tree_path $@

# Floorplan: outline, partitions, channels, spine guides, pins, taps and grid
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_SETUP) \
  $(call hashed,$(addprefix $(TOP_FLOW)/,floorplan.tcl pins.tcl pdn.tcl))
	@$(call run_logged,$(TOP_LOGS)/2_floorplan.log,\
	  $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl)

# Global placement
$(TOP_BUILD)/3_1_global.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_SETUP) $(call hashed,$(TOP_FLOW)/global_place.tcl $(TOP_FLOW)/scan_chains.tcl)
	@$(call run_logged,$(TOP_LOGS)/3_1_global.log,\
	  $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/global_place.tcl)

# Repair and detailed placement
$(TOP_BUILD)/3_2_place.odb: $(TOP_BUILD)/3_1_global.odb $(TOP_SETUP) $(call hashed,$(TOP_FLOW)/place.tcl)
	@$(call run_logged,$(TOP_LOGS)/3_2_place.log,\
	  $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/place.tcl)
	@grep -h "^3_2_" $(TOP_LOGS)/3_2_place.log

# From the clock tree on, the partitions' own views, whose clock_tree_path
# arcs give the tree builder and the timer the latency inside each partition.
# TOP_TREE_VIEWS=ideal keeps the filtered copies, for views taken before the
# partition's tree was built.
TOP_TREE_VIEWS ?= built
ifeq ($(TOP_TREE_VIEWS),built)
TOP_TREE_ENV := $(TOP_ENV) EXTRA_LIBS_SS=$(PARTITION_VIEWS)/bvh_partition_ss.lib \
  EXTRA_LIBS_FF=$(PARTITION_VIEWS)/bvh_partition_ff.lib
else
TOP_TREE_ENV := $(TOP_ENV)
endif
TOP_CLOSURE := $(call hashed,$(TOP_FLOW)/closure.tcl $(TOP_FLOW)/clock_tree.tcl flow/common/clock.tcl)

# Trunk, trees and repair
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_2_place.odb $(TOP_SETUP) $(TOP_CLOSURE) $(call hashed,$(TOP_FLOW)/cts.tcl)
	@$(call run_logged,$(TOP_LOGS)/4_cts.log,\
	  $(TOP_TREE_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl)
	@grep -h "^4_cts\|^clock trunk\|^ctrl_clk\|^partition clock latency\|^register skew" $(TOP_LOGS)/4_cts.log

# Global route with repair and fill, then detailed route
$(TOP_BUILD)/5_1_global_route.odb: $(TOP_BUILD)/4_cts.odb $(TOP_SETUP) $(TOP_CLOSURE) $(call hashed,flow/common/global_route.tcl)
	@$(call run_logged,$(TOP_LOGS)/5_1_global_route.log,\
	  $(TOP_TREE_ENV) CONFIG=$(TOP_FLOW)/config.tcl $(TOP_OPENROAD) flow/common/global_route.tcl)
	@grep -h "^5_1" $(TOP_LOGS)/5_1_global_route.log

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_1_global_route.odb $(TOP_SETUP) $(TOP_CLOSURE) $(call hashed,flow/common/detail_route.tcl)
	@$(call run_logged,$(TOP_LOGS)/5_2_route.log,\
	  $(TOP_TREE_ENV) CONFIG=$(TOP_FLOW)/config.tcl $(TOP_OPENROAD) flow/common/detail_route.tcl)

# Plain names for repair's clones
$(TOP_BUILD)/5_3_names.odb: $(TOP_BUILD)/5_route.odb $(TOP_SETUP) $(call hashed,$(TOP_FLOW)/names.tcl)
	@$(call run_logged,$(TOP_LOGS)/5_3_names.log,\
	  $(TOP_ENV) CONFIG=$(TOP_FLOW)/config.tcl $(TOP_OPENROAD) $(TOP_FLOW)/names.tcl)

# Repair ECO on the routed database: slew on extracted parasitics, which a
# session of their own writes, then the detailed route of the changed nets
# in another. Outside the chain to 6_final until its route is clean
# (runs/eco.rst).
.PHONY: top-eco
top-eco: $(TOP_BUILD)/5_4_eco.odb
$(TOP_BUILD)/5_3_names.spef: $(TOP_BUILD)/5_3_names.odb $(TOP_SETUP) $(call hashed,flow/common/extract.tcl)
	@$(call run_logged,$(TOP_LOGS)/5_4_extract.log,\
	  $(TOP_TREE_ENV) CONFIG=$(TOP_FLOW)/config.tcl STAGE=5_3_names $(TOP_OPENROAD) flow/common/extract.tcl)

$(TOP_BUILD)/5_4_eco_placed.odb: $(TOP_BUILD)/5_3_names.odb $(TOP_BUILD)/5_3_names.spef $(TOP_SETUP) $(TOP_CLOSURE) \
  $(call hashed,flow/common/eco.tcl flow/common/eco_repair.tcl)
	@$(call run_logged,$(TOP_LOGS)/5_4_eco.log,\
	  $(TOP_TREE_ENV) CONFIG=$(TOP_FLOW)/config.tcl $(TOP_OPENROAD) flow/common/eco_repair.tcl)
	@grep -h "^eco\|^5_4" $(TOP_LOGS)/5_4_eco.log

$(TOP_BUILD)/5_4_eco.odb: $(TOP_BUILD)/5_4_eco_placed.odb $(TOP_SETUP) $(TOP_CLOSURE) \
  $(call hashed,flow/common/eco.tcl flow/common/eco_route.tcl)
	@$(call run_logged,$(TOP_LOGS)/5_4_eco_route.log,\
	  $(TOP_TREE_ENV) CONFIG=$(TOP_FLOW)/config.tcl $(TOP_OPENROAD) flow/common/eco_route.tcl)
	@grep -h "^eco\|^5_4" $(TOP_LOGS)/5_4_eco_route.log

# Vt swaps on the routed database: drivers of slew misses on the extracted
# parasitics take their LVT twins, with every wire kept
$(TOP_BUILD)/5_4_vt.odb: $(TOP_BUILD)/5_3_names.odb $(TOP_BUILD)/5_3_names.spef $(TOP_SETUP) $(TOP_CLOSURE) \
  $(call hashed,$(TOP_FLOW)/vt_swap.tcl flow/common/eco.tcl)
	@$(call run_logged,$(TOP_LOGS)/5_4_vt.log,\
	  $(TOP_TREE_ENV) CONFIG=$(TOP_FLOW)/config.tcl $(TOP_OPENROAD) $(TOP_FLOW)/vt_swap.tcl)
	@grep -h "^vt\|^5_4" $(TOP_LOGS)/5_4_vt.log

# Extraction, netlist, DEF and GDS with the partitions' layout
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_4_vt.odb $(TOP_SETUP) $(TOP_CLOSURE) $(call hashed,flow/common/final.tcl)
	@$(call run_logged,$(TOP_LOGS)/6_final.log,\
	  $(TOP_TREE_ENV) CONFIG=$(TOP_FLOW)/config.tcl $(TOP_OPENROAD) flow/common/final.tcl)
	@grep -h "^6_final" $(TOP_LOGS)/6_final.log

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(or $(PARTITION_BUILD),build/bvh_partition)/6_final.gds
	@$(call run_logged,$(TOP_LOGS)/6_gds.log,\
	  $(call write_gds,$(TOP_BUILD),bvh_top,$(PARTITION_VIEWS)/bvh_partition.lef,$(or $(PARTITION_BUILD),build/bvh_partition)/6_final.gds))

# Constraints, partitions and supplies on the globally placed top
top-ci: $(TOP_BUILD)/3_1_global.odb
	@$(call run_logged,$(TOP_LOGS)/ci_stage.log,\
	  $(TOP_ENV) CONFIG=$(TOP_FLOW)/config.tcl STAGE=3_1_global $(TOP_OPENROAD) flow/common/check_stage.tcl)
	@grep -h "^check" $(TOP_LOGS)/ci_stage.log

top-image: $(TOP_BUILD)/3_2_place.odb $(or $(PARTITION_BUILD),build/bvh_partition)/2_floorplan.odb
	@$(call run_logged,$(TOP_LOGS)/image.log,\
	  $(TOP_ENV) STAGE=3_2_place IMAGE=runs/bvh_top_placed.png \
	  PARTITION_DB=$(or $(PARTITION_BUILD),build/bvh_partition)/2_floorplan.odb $(TOP_OPENROAD) $(TOP_FLOW)/picture.tcl)

# Bump feed points for the top's IR analysis, printed in the form that
# signoff/bvh_top.toml holds at its end
.PHONY: top-bump-sources
top-bump-sources: $(TOP_BUILD)/2_floorplan.odb
	@ODB=$< PITCH=50 openroad -no_init -no_splash -exit scripts/bump_sources.tcl 2>/dev/null | sed -n '/^# Bump feed/,$$p'
