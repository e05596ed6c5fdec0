# Flow settings and the platform copy, shared by every level

ifndef FLOW_COMMON_MK
FLOW_COMMON_MK := 1

FLOW_THREADS ?= $(or $(THREADS),8)
HASH_DIR := $(or $(BUILD),build)/hash
hashed = $(patsubst %,$(HASH_DIR)/%.md5,$(1))
PLATFORM_DIR ?= $(or $(BUILD),build)/platform/asap7
PLATFORM_STAMP := $(PLATFORM_DIR)/.complete
FLOW_COMMON := $(call hashed,flow/common/platform.tcl flow/common/load.tcl flow/common/scan.tcl)

OPENROAD := openroad -threads $(FLOW_THREADS) -exit -no_init -no_splash
YOSYS := yosys

# Run a tool into a log and show the log's end if it fails: $(call run_logged,LOG,COMMAND)
run_logged = mkdir -p $(dir $(1)) && start=$$(date +%s) && \
  { $(2) > $(1) 2>&1 || { tail -40 $(1); echo "failed, see $(1)"; exit 1; }; } && \
  echo "$(notdir $(1)): $$(( $$(date +%s) - start )) s"

# GDS from a level's final DEF, merged with the cells' and blocks' GDS:
# $(call write_gds,BUILD_DIR,DESIGN,EXTRA_LEFS,EXTRA_GDS)
# The memories have no layout in the kit, so their cells may stay empty.
PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
PLATFORM_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
write_gds = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $(1)/klayout.lyt --lef-files $(PLATFORM_LEFS) $(3) --reference-dir $(1) && \
  GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(2) -rd in_def=$(1)/6_final.def \
    -rd in_files="$(PLATFORM_GDS) $(4)" -rd seal_file= -rd out_file=$(1)/6_final.gds \
    -rd tech_file=$(1)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py

# Content stamps
# A stage depends on the stamps of its sources, so that a checkout or an edit
# that leaves a file's content unchanged redoes nothing. A new stamp takes
# its source's date, and a changed one the time of the change.
$(HASH_DIR)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@new=$@.$$$$; md5sum $* > $$new; \
	if [ ! -f $@ ]; then mv $$new $@; touch -r $* $@; \
	elif cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PHONY: FORCE
FORCE:

$(PLATFORM_STAMP): flow/setup_platform.sh
	flow/setup_platform.sh $(PLATFORM_DIR)

.PHONY: platform
platform: $(PLATFORM_STAMP)

endif
