# Scan shift simulation of the routed netlists

SCAN_SIMULATOR := poppy
SCAN_CPUS ?= 13-14
SCAN_THREADS ?= 2
SCAN_SEED ?= 1
SCAN_DIR := $(REV_OUT)/scan_shift
SCAN_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELL_DIR := $(SCAN_DIR)/cells
SCAN_RANK_NETLIST := $(nmp_rank_REV_RESULTS)/6_final.v
SCAN_TOP_NETLIST := $(nmp_top_REV_RESULTS)/6_final.v

SCAN_PINNED := taskset -c $(SCAN_CPUS)

# Run in four states from X, with the cell models' timing off
SCAN_SIM := $(SCAN_PINNED) $(SCAN_SIMULATOR) sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
  --timescale 1ns/1ps -nospecify --seed $(SCAN_SEED) --top scan_shift_tb

# Cell models of every threshold voltage
# The kit models its RVT cells only. The LVT and SLVT cells of the
# netlists have the same functions, so the RVT files are copied with the
# suffix changed, at run time and outside the repository.
SCAN_KIT_FILES := $(sort $(wildcard $(SCAN_KIT_CELLS)/asap7sc7p5t_*_RVT_TT_*.v))
SCAN_CELLS := $(SCAN_KIT_FILES) $(foreach vt,L SL,$(addprefix $(SCAN_CELL_DIR)/$(vt)_,$(notdir $(SCAN_KIT_FILES))))

define scan_cells
$(SCAN_CELL_DIR)/$(1)_%.v: $(SCAN_KIT_CELLS)/%.v
	@mkdir -p $$(@D)
	sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$(1)/g" $$< > $$@.new && mv $$@.new $$@
endef
$(foreach vt,L SL,$(eval $(call scan_cells,$(vt))))

# Trace the chains, write the bench and shift through every chain
# $(1) is the short name in target names, $(2) the design and $(3) its
# netlists, the design's own first. The run's files go to
# $(SCAN_DIR)/$(2), and the bench and chain list stay there for the
# broken-chain check. The chain lengths come from the trace, so that a
# revision's added flops count without a change here.
define level_scan
.PHONY: scan-shift-$(1)
scan-shift-$(1): $(SCAN_CELLS)
	@test -n "$(SCAN_KIT_FILES)" || { echo "scan-shift-$(1): no cell models in $(SCAN_KIT_CELLS)"; exit 1; }
	@for file in $(3); do test -f $$$$file || { echo "scan-shift-$(1): missing $$$$file"; exit 1; }; done
	@mkdir -p $(SCAN_DIR)/$(2)
	@echo "scan-shift-$(1): tracing $(3)"
	@$(SCAN_PINNED) python3 scripts/scan_chains.py --top $(2) $(addprefix --netlist ,$(3)) \
	  --sdc constraints/$(2)/scan_shift.sdc --design $($(2)_REV_DESIGN) --seed $(SCAN_SEED) \
	  --bench $(SCAN_DIR)/$(2)/scan_shift_tb.sv --list $(SCAN_DIR)/$(2)/chains.txt \
	  > $(SCAN_DIR)/$(2)/chains.log 2>&1; status=$$$$?; cat $(SCAN_DIR)/$(2)/chains.log; exit $$$$status
	@{ for file in $(SCAN_CELLS) $(sort $(wildcard tb/macros/*.v)); do echo "-v $$$$file"; done; \
	  for file in $(3) $(SCAN_DIR)/$(2)/scan_shift_tb.sv; do echo $$$$file; done; } > $(SCAN_DIR)/$(2)/sim.f
	@echo "scan-shift-$(1): simulating, log in $(SCAN_DIR)/$(2)/sim.log"
	@start=$$$$(date +%s.%N); \
	  $(SCAN_SIM) -f $(SCAN_DIR)/$(2)/sim.f > $(SCAN_DIR)/$(2)/sim.log 2>&1; status=$$$$?; \
	  seconds=$$$$(echo "$$$$(date +%s.%N) $$$$start" | awk '{ printf "%.1f", $$$$1 - $$$$2 }'); \
	  grep -E "^(chain|scan shift:|SCAN)" $(SCAN_DIR)/$(2)/sim.log | grep -v " of .* shifts"; \
	  echo "scan-shift-$(1): simulator exited $$$$status after $$$$seconds s"; \
	  test $$$$status = 0 && grep -q "^SCAN PASS" $(SCAN_DIR)/$(2)/sim.log && ! grep -q "^SCAN FAIL" $(SCAN_DIR)/$(2)/sim.log \
	    || { tail -20 $(SCAN_DIR)/$(2)/sim.log; echo "scan-shift-$(1): FAIL"; exit 1; }
endef

$(eval $(call level_scan,rank,nmp_rank,$(SCAN_RANK_NETLIST)))
$(eval $(call level_scan,top,nmp_top,$(SCAN_TOP_NETLIST) $(SCAN_RANK_NETLIST)))

# Broken chain
# Swap the scan inputs of two flops five places apart on chain 0 of a
# copy of the partition's netlist. That cuts five flops out of the chain
# into a loop of their own, so the trace must fail and the good netlist's
# bench must see chain 0 five flops short. Only flops whose scan input
# net has a plain name are picked, so that sed needs no escapes.
SCAN_BAD_DIR := $(SCAN_DIR)/nmp_rank_bad

.PHONY: scan-shift-bad
scan-shift-bad: scan-shift-rank
	@mkdir -p $(SCAN_BAD_DIR)
	@awk '$$1 == 0 && $$4 ~ /^[A-Za-z_][A-Za-z0-9_]*$$/ { net[$$2] = $$4 } \
	  END { for (position = 0; position in net; position++) if ((position + 5) in net) { \
	    print net[position], net[position + 5]; exit } }' $(SCAN_DIR)/nmp_rank/chains.txt > $(SCAN_BAD_DIR)/swap.txt
	@test -s $(SCAN_BAD_DIR)/swap.txt || { echo "scan-shift-bad: no two plain scan input nets on chain 0"; exit 1; }
	@read first second < $(SCAN_BAD_DIR)/swap.txt; \
	  echo "scan-shift-bad: swapping scan inputs $$first and $$second of chain 0"; \
	  sed -E -e "s/\.SI\($$first\)/.SI(@swap@)/" -e "s/\.SI\($$second\)/.SI($$first)/" -e "s/\.SI\(@swap@\)/.SI($$second)/" \
	    $(SCAN_RANK_NETLIST) > $(SCAN_BAD_DIR)/nmp_rank.v
	@lines=$$(diff $(SCAN_RANK_NETLIST) $(SCAN_BAD_DIR)/nmp_rank.v | grep -c '^>'); \
	  test $$lines = 2 || { echo "scan-shift-bad: the swap changed $$lines lines, not 2"; exit 1; }

# The trace must refuse the copy
	@echo "scan-shift-bad: tracing the broken copy"
	@$(SCAN_PINNED) python3 scripts/scan_chains.py --top nmp_rank --netlist $(SCAN_BAD_DIR)/nmp_rank.v \
	  --sdc constraints/nmp_rank/scan_shift.sdc --design $(nmp_rank_REV_DESIGN) > $(SCAN_BAD_DIR)/chains.log 2>&1; \
	  status=$$?; grep -E "^scan chains: " $(SCAN_BAD_DIR)/chains.log | head -8; \
	  echo "scan-shift-bad: trace exited $$status"; \
	  test $$status != 0 && grep -q "^scan chains: FAIL" $(SCAN_BAD_DIR)/chains.log \
	    || { echo "scan-shift-bad: FAIL, the trace passed a broken chain"; exit 1; }

# The good bench must fail on the copy
	@echo "scan-shift-bad: simulating the good bench on the broken copy"
	@sed "s|^$(SCAN_RANK_NETLIST)$$|$(SCAN_BAD_DIR)/nmp_rank.v|" $(SCAN_DIR)/nmp_rank/sim.f > $(SCAN_BAD_DIR)/sim.f
	@grep -q "^$(SCAN_BAD_DIR)/nmp_rank.v$$" $(SCAN_BAD_DIR)/sim.f || { echo "scan-shift-bad: file list names no broken copy"; exit 1; }
	@$(SCAN_SIM) -f $(SCAN_BAD_DIR)/sim.f > $(SCAN_BAD_DIR)/sim.log 2>&1; status=$$?; \
	  grep -E "^(chain .*FAIL|chain [0-9]+: [^ ]|SCAN)" $(SCAN_BAD_DIR)/sim.log | head -8; \
	  echo "scan-shift-bad: simulator exited $$status"; \
	  test $$status != 0 && grep -q "^SCAN FAIL" $(SCAN_BAD_DIR)/sim.log \
	    || { echo "scan-shift-bad: FAIL, the bench passed a broken chain"; exit 1; }
	@echo "scan-shift-bad: pass, the trace and the bench both failed on the broken chain"
