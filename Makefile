# Jointer-BVH build, simulation, flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

ROOT := $(CURDIR)
BUILD := build
THREADS ?= 8
PYTHON ?= python3

# RTL, package first
RTL_PKG := rtl/common/bvh_pkg.sv
RTL_COMMON := $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/common/*.sv)))
RTL_PARTITION := $(sort $(wildcard rtl/partition/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
RTL_MODELS := $(sort $(wildcard rtl/models/*.sv))
RTL := $(RTL_PKG) $(RTL_COMMON) $(RTL_PARTITION) $(RTL_TOP)
TB := $(sort $(wildcard tb/*.sv))

.PHONY: help
help:
	@echo "make sim          testbench on the RTL, every run (Verilator)"
	@echo "make ci           what CI runs: lock, design, bench, mutants, flow to global placement, early sign-off"
	@echo "make model        reference-model self-test, cycle model and Murphi models (outside CI)"
	@echo "make signoff      every level from a clean checkout to GDS, then the sign-off command and own checks"
	@echo "make checks-bad   the own checks on bad inputs, where each must fail"

# Simulation
SIM_DIR := $(BUILD)/sim

$(SIM_DIR)/obj/bench: $(RTL) $(RTL_MODELS) $(TB) tb/cells/ICGx1_ASAP7_75t_R.sv
	mkdir -p $(SIM_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(THREADS) --Mdir $(SIM_DIR)/obj -o bench \
	  --top-module bvh_top_tb tb/cells/ICGx1_ASAP7_75t_R.sv $(RTL_MODELS) $(RTL) $(TB) \
	  > $(SIM_DIR)/build.log 2>&1 || { tail -30 $(SIM_DIR)/build.log; exit 1; }

.PHONY: sim
sim: $(SIM_DIR)/obj/bench
	$(PYTHON) scripts/run_bench.py --bench $(SIM_DIR)/obj/bench --design designs/bvh_top.json --out $(SIM_DIR)

-include model/model.mk
-include flow/bvh_partition/partition.mk
-include flow/bvh_top/top.mk
-include flow/handoff/handoff.mk
-include scripts/checks.mk
-include tb/checks.mk

.PHONY: ci
ci:
	bash scripts/ci.sh

# Sign-off
# Every level to GDS, the partition's views one corner a session, then the
# sign-off command on each level and the project's own checks. Each item
# leaves its verdict line in build/signoff/ITEM.result, so that `make -j3
# signoff` runs the partition's items beside the top's flow. A failing item
# does not stop the rest, and the last line gives the count.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_LEVELS := bvh_partition bvh_top
OWN_CHECKS := scan-shift-partition scan-shift-top four-state check-cells flat-timing
SIGNOFF_RESULTS := $(patsubst %,$(SIGNOFF_OUT)/%.result,$(SIGNOFF_LEVELS) $(OWN_CHECKS))
SIGNOFF_JOBS_bvh_partition := 4
SIGNOFF_JOBS_bvh_top := 8

.PHONY: signoff signoff-build checks-bad
signoff-build: partition-final partition-views top-final

$(SIGNOFF_OUT)/bvh_partition.result $(SIGNOFF_OUT)/scan-shift-partition.result $(SIGNOFF_OUT)/four-state.result: \
  partition-final partition-views
$(SIGNOFF_OUT)/bvh_top.result $(SIGNOFF_OUT)/scan-shift-top.result $(SIGNOFF_OUT)/check-cells.result \
  $(SIGNOFF_OUT)/flat-timing.result: partition-final partition-views top-final
$(SIGNOFF_OUT)/scan-shift-top.result: $(SIGNOFF_OUT)/scan-shift-partition.result

$(addprefix $(SIGNOFF_OUT)/,$(addsuffix .result,$(SIGNOFF_LEVELS))): FORCE
	@mkdir -p $(SIGNOFF_OUT)
	@level=$(basename $(notdir $@)); \
	signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS_$(basename $(notdir $@))) --out $(SIGNOFF_OUT)/$$level \
	  > $(SIGNOFF_OUT)/$$level.log 2>&1; \
	echo "$$level: $$(tail -1 $(SIGNOFF_OUT)/$$level.log)" | tee $@

$(addprefix $(SIGNOFF_OUT)/,$(addsuffix .result,$(OWN_CHECKS))): FORCE
	@mkdir -p $(SIGNOFF_OUT)
	@check=$(basename $(notdir $@)); \
	$(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/$$check.log 2>&1 && echo "$$check: PASS" | tee $@ || \
	  echo "$$check: FAIL, see $(SIGNOFF_OUT)/$$check.log" | tee $@

signoff: $(SIGNOFF_RESULTS)
	@failed=0; \
	for result in $(SIGNOFF_RESULTS); do \
	  grep -q -e ": SIGNOFF PASS" -e ": PASS$$" $$result || failed=$$((failed + 1)); \
	done; \
	echo "make signoff: $$failed of $(words $(SIGNOFF_RESULTS)) items not passed"; \
	test $$failed -eq 0

# Routed layout pictures in runs/, M1 to M6 from each level's GDS
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: pictures
pictures:
	@for level in bvh_partition:640 bvh_top:800; do \
	  gds=$(BUILD)/$${level%%:*}/6_final.gds; test -s $$gds || { echo "missing $$gds"; exit 1; }; \
	  $(KLAYOUT_PYTHON) scripts/layout_picture.py $$gds runs/$${level%%:*}_routed.png $${level#*:} || exit 1; \
	done

checks-bad: scan-shift-bad four-state-bad check-cells-bad flat-timing-bad
