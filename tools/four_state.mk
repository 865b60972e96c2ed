# Four-state simulation of the control outputs after reset

FOUR_STATE_SIMULATOR := poppy
FOUR_STATE_CPUS ?= 12
FOUR_STATE_SEED ?= 1
FOUR_STATE_DIR := $(REV_OUT)/four_state
FOUR_STATE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOUR_STATE_CASE := tests/cases/four_state_bad

# Run one thread in four states from X, with the cell models' timing off.
# The clock gate's latch is a primitive of the inverter and buffer file, so
# that file is read along with the sequential one.
FOUR_STATE_SIM := taskset -c $(FOUR_STATE_CPUS) $(FOUR_STATE_SIMULATOR) sim --threads 1 --build-threads 1 \
  --timescale 1ns/1ps -nospecify --seed $(FOUR_STATE_SEED)
FOUR_STATE_LIBRARY := $(FOUR_STATE_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(FOUR_STATE_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(sort $(wildcard tb/macros/*.v))

# Sources of a design file, under a folder
four_state_files = $(shell python3 -c 'import json; print(" ".join("$(2)" + name for name in json.load(open("$(1)"))["files"]))')

# Write the file list and run one bench
# $(1) is the run's path without suffix, $(2) the bench, $(3) the RTL files.
# The exit status goes to $(1).status, so that the caller decides.
define four_state_run
	@for file in $(FOUR_STATE_LIBRARY) $(3) tests/four_state/$(2).sv; do \
	  test -f $$file || { echo "four-state: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(dir $(1))
	@{ for file in $(FOUR_STATE_LIBRARY); do echo "-v $$file"; done; \
	  for file in $(3) tests/four_state/$(2).sv; do echo $$file; done; } > $(1).f
	@echo "four-state: $(2), log in $(1).log"
	@rm -f $(1).status
	{ $(FOUR_STATE_SIM) -f $(1).f --top $(2); echo $$? > $(1).status; } 2>&1 | tee $(1).log \
	  | grep --line-buffered -E "^(four-state|FOUR-STATE)"
	@echo "four-state: $(2) exited $$(cat $(1).status)"
endef

# Pass only on exit 0 with the closing line
four_state_passed = test "$$(cat $(1).status)" = 0 && grep -q "^FOUR-STATE PASS" $(1).log

.PHONY: four-state-rank four-state-top four-state-bad
four-state-rank:
	$(call four_state_run,$(FOUR_STATE_DIR)/rank,four_state_rank,$(call four_state_files,$(nmp_rank_REV_DESIGN)))
	@$(call four_state_passed,$(FOUR_STATE_DIR)/rank)

four-state-top:
	$(call four_state_run,$(FOUR_STATE_DIR)/top,four_state_top,$(call four_state_files,$(nmp_top_REV_DESIGN)))
	@$(call four_state_passed,$(FOUR_STATE_DIR)/top)

# The rank bench on a copy of the RTL with the reset of the bag tracker's
# closed flag removed. The target passes only when the bench fails there
# and names the output that the flag drives. The copy is of the base RTL
# in every revision, since no ECO touches the tracker.
FOUR_STATE_BAD_DIR := $(FOUR_STATE_DIR)/bad
FOUR_STATE_BAD_OUTPUT := ps_done
four-state-bad:
	@test -f $(FOUR_STATE_CASE)/no_reset.patch || { echo "four-state: missing $(FOUR_STATE_CASE)/no_reset.patch"; exit 1; }
	rm -rf $(FOUR_STATE_BAD_DIR)
	mkdir -p $(FOUR_STATE_BAD_DIR)
	cp -r rtl $(FOUR_STATE_BAD_DIR)/rtl
	patch -s -d $(FOUR_STATE_BAD_DIR) -p1 < $(FOUR_STATE_CASE)/no_reset.patch
	$(call four_state_run,$(FOUR_STATE_BAD_DIR)/rank,four_state_rank,$(call four_state_files,designs/nmp_rank.json,$(FOUR_STATE_BAD_DIR)/))
	@if $(call four_state_passed,$(FOUR_STATE_BAD_DIR)/rank); then \
	  echo "four-state-bad: the bench passed on the patched RTL"; exit 1; \
	fi
	@grep -q "FAIL $(FOUR_STATE_BAD_OUTPUT) unknown" $(FOUR_STATE_BAD_DIR)/rank.log || \
	  { echo "four-state-bad: the bench failed, but not on $(FOUR_STATE_BAD_OUTPUT)"; exit 1; }
	@echo "four-state-bad: the bench failed on $(FOUR_STATE_BAD_OUTPUT), as it should"
