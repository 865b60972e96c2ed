# Embedding gather-reduce engine

.DEFAULT_GOAL := help
include tools/flow.mk

# Rank partition sources and macros
nmp_rank_RTL := rtl/common/nmp_pkg.sv \
  $(sort $(filter-out rtl/common/nmp_pkg.sv,$(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/rank/*.sv))
nmp_rank_MACROS := fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64
nmp_rank_MACRO_LEFS := $(foreach name,$(nmp_rank_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
nmp_rank_MACRO_LIBS := $(foreach name,$(nmp_rank_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)
$(eval $(call level_flow,rank,nmp_rank))

.PHONY: help
help:
	@echo "make synth-rank floorplan-rank place-rank cts-rank route-rank gds-rank"
	@echo "make abstract-rank views-rank timing-rank image-rank check-floorplan-rank"
