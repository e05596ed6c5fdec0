# Flow settings and the platform copy, shared by every level

ifndef FLOW_COMMON_MK
FLOW_COMMON_MK := 1

FLOW_THREADS ?= $(or $(THREADS),8)
PLATFORM_DIR ?= $(or $(BUILD),build)/platform/asap7
PLATFORM_STAMP := $(PLATFORM_DIR)/.complete
FLOW_COMMON := flow/common/platform.tcl flow/common/load.tcl flow/common/scan.tcl

OPENROAD := openroad -threads $(FLOW_THREADS) -exit -no_init -no_splash
YOSYS := yosys

# Run a tool into a log and show the log's end if it fails: $(call run_logged,LOG,COMMAND)
run_logged = mkdir -p $(dir $(1)) && start=$$(date +%s) && \
  { $(2) > $(1) 2>&1 || { tail -40 $(1); echo "failed, see $(1)"; exit 1; }; } && \
  echo "$(notdir $(1)): $$(( $$(date +%s) - start )) s"

$(PLATFORM_STAMP): flow/setup_platform.sh
	flow/setup_platform.sh $(PLATFORM_DIR)

.PHONY: platform
platform: $(PLATFORM_STAMP)

endif
