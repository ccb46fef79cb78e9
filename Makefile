# Hilo-RMAP implementation flow

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE

# The platform overwrites DONT_USE_CELLS from a design's config, so it is given here.
# DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
STAMP = flow/common/stamp.sh
stage_vars = $(shell python3 flow/common/stage_vars.py $(1))

.PHONY: all slice top ci ci-flow check-floorplan model FORCE
all: top

# ---------------------------------------------------------------- sources

# The slice is synthesised alone, and the top sees it only as its abstract, so each level
# reads its own files and the shared ones.
SHARED_RTL = rtl/hilo_pkg.sv rtl/hilo_clock_gate.sv
TOP_ONLY_RTL = $(wildcard rtl/hilo_top*.sv) $(addprefix rtl/,hilo_apb_regs.sv hilo_ctrl.sv hilo_cmd_decode.sv \
  hilo_distribute.sv hilo_merge.sv hilo_sync_track.sv hilo_test_clock.sv hilo_reset_sync.sv hilo_clock_mux.sv \
  hilo_sync.sv)
ALL_RTL = $(sort $(wildcard rtl/*.sv))
SLICE_RTL ?= $(filter-out $(TOP_ONLY_RTL),$(ALL_RTL))
TOP_RTL ?= $(SHARED_RTL) $(filter-out $(SHARED_RTL),$(filter $(TOP_ONLY_RTL),$(ALL_RTL)))
SLICE_SDC ?= constraints/hilo_slice_func.sdc
TOP_SDC ?= constraints/hilo_top_func.sdc
SOURCED_SDC = $(wildcard constraints/hilo_electrical.sdc constraints/hilo_slice_macros.sdc)

SLICE ?= build/hilo_slice
TOP ?= build/hilo_top
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/hilo_slice/config.mk WORK_HOME=$(CURDIR)/$(SLICE)/orfs \
  SLICE_SDC=$(abspath $(SLICE_SDC)) SLICE_RTL="$(abspath $(SLICE_RTL))"
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/hilo_top/config.mk WORK_HOME=$(CURDIR)/$(TOP)/orfs \
  TOP_SDC=$(abspath $(TOP_SDC)) TOP_RTL="$(abspath $(TOP_RTL))" SLICE_ABSTRACT=$(CURDIR)/$(SLICE)/abstract

# ---------------------------------------------------------------- stages of one level
#
# $(1) level, $(2) its build folder, $(3) ORFS command, $(4) RTL, $(5) SDC, $(6) floorplan scripts,
# $(7) further synthesis inputs, $(8) every constraint file that the SDC sources.
# Each stage hashes the content of its inputs and the ORFS variables that it reads into a
# stamp, and reruns only when that stamp changes. ORFS's own do- targets then run
# unconditionally, from the previous stage's database.

define level_stages
$(1)_RESULTS = $(2)/orfs/results/asap7/$(1)/base

$(2)/stamp/synth: $(7) FORCE
	@$(3) $$(call stage_vars,synth) | $$(STAMP) $$@ $(4) $(5) $(8) $(7) flow/common/synth_map.tcl \
	  flow/common/clock_gate_map.v

# ORFS reads its copy of the SDC from the results folder, where the SDC's own relative source
# commands would fail, so the copy is pointed back at the original.
$(2)/synth.v: $(2)/stamp/synth
	rm -f $$($(1)_RESULTS)/1_* $$($(1)_RESULTS)/clock_period.txt
	$(3) do-yosys-canonicalize do-yosys
	echo "source $(abspath $(5))" > $$($(1)_RESULTS)/1_2_yosys.sdc
	$(3) do-1_synth
	cp $$($(1)_RESULTS)/1_2_yosys.v $$@
	$$(PYTHON_EXE) flow/common/cell_count.py $(2)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(1) \
	  | tee $(2)/synth_cells.txt

$(2)/stamp/floorplan: $(2)/synth.v FORCE
	@$(3) $$(call stage_vars,floorplan) print-SCAN_EXCLUDE print-TOP_SPINE print-TOP_SOUTH_BAND \
	  print-TOP_NORTH_BAND print-TOP_CHANNEL | $$(STAMP) $$@ $(2)/synth.v $(5) $(8) flow/common/scan_swap.tcl $(6)

$(2)/floorplan.odb: $(2)/stamp/floorplan
	$(3) do-floorplan
	cp $$($(1)_RESULTS)/2_floorplan.odb $$@

$(2)/stamp/place: $(2)/floorplan.odb FORCE
	@$(3) $$(call stage_vars,place) | $$(STAMP) $$@ $(2)/floorplan.odb $(5) $(8) \
	  flow/common/report_place.tcl flow/common/stage_checks.tcl

$(2)/placed.odb: $(2)/stamp/place
	$(3) do-place
	cp $$($(1)_RESULTS)/3_place.odb $$@
	cp $(2)/orfs/reports/asap7/$(1)/base/place_paths.txt $(2)/place_paths.txt

$(2)/%.png: $(2)/%.odb flow/common/picture.tcl flow/common/picture.py
	ODB=$$< BOXES=$(2)/$$*.boxes openroad -no_init -exit flow/common/picture.tcl > $(2)/$$*.picture.log
	$$(PYTHON_EXE) flow/common/picture.py $(2)/$$*.boxes $$@
endef

# ---------------------------------------------------------------- slice

$(eval $(call level_stages,hilo_slice,$(SLICE),$(SLICE_ORFS),$(SLICE_RTL),$(SLICE_SDC),\
  flow/hilo_slice/floorplan.tcl flow/hilo_slice/pins.tcl flow/hilo_slice/power.tcl,,$(SOURCED_SDC)))

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-abstract
slice: slice-place slice-abstract
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb $(SLICE)/floorplan.png
slice-place: $(SLICE)/placed.odb $(SLICE)/placed.png
slice-cts: $(SLICE)/cts.odb $(SLICE)/cts.png
slice-abstract: $(SLICE)/abstract/hilo_slice.lef

# Clock tree of the slice, from ORFS's placed database
$(SLICE)/stamp/cts: $(SLICE)/placed.odb FORCE
	@$(SLICE_ORFS) $(call stage_vars,cts) | $(STAMP) $@ $(SLICE)/placed.odb $(SLICE_SDC) $(SOURCED_SDC) \
	  flow/hilo_slice/cts_prepare.tcl flow/hilo_slice/cts.tcl

$(SLICE)/cts.odb: $(SLICE)/stamp/cts
	$(SLICE_ORFS) do-cts
	cp $(hilo_slice_RESULTS)/4_cts.odb $@
	cp $(SLICE)/orfs/reports/asap7/hilo_slice/base/cts_paths.txt $(SLICE)/cts_paths.txt

# Abstract of the placed slice, one session a corner
$(SLICE)/abstract/hilo_slice.lef: $(SLICE)/placed.odb flow/hilo_slice/abstract.tcl $(SLICE_SDC)
	for corner in slow typical fast; do \
	  CORNER_NAME=$$corner ODB=$(SLICE)/placed.odb SDC=$(SLICE_SDC) OUT=$(SLICE)/abstract \
	    openroad -no_init -threads $(THREADS) -exit flow/hilo_slice/abstract.tcl \
	    > $(SLICE)/abstract_$$corner.log 2>&1 || exit 1; \
	done

# ---------------------------------------------------------------- top

$(eval $(call level_stages,hilo_top,$(TOP),$(TOP_ORFS),$(TOP_RTL),$(TOP_SDC),\
  flow/hilo_top/outline.tcl flow/hilo_top/floorplan.tcl flow/hilo_top/pins.tcl flow/hilo_top/power.tcl,\
  $(SLICE)/abstract/hilo_slice.lef,$(SOURCED_SDC)))

.PHONY: top-synth top-floorplan top-place
top: top-place
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb $(TOP)/floorplan.png
top-place: $(TOP)/placed.odb $(TOP)/placed.png

# ---------------------------------------------------------------- continuous integration

# The slice through placement: global placement ends on the flow's own stops, and the floorplan
# check reads the legalised database, because keep-outs hold only after legalisation.
ci-flow: $(SLICE)/placed.odb
	$(MAKE) --no-print-directory check-floorplan LEVEL=hilo_slice ODB=$(SLICE)/placed.odb

LEVEL ?= hilo_slice
ODB ?= build/$(LEVEL)/placed.odb
check-floorplan:
	LEVEL=$(LEVEL) ODB=$(ODB) FLOORPLAN=$(dir $(ODB))floorplan.odb \
	  openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

# The test command: lock, bench and mutants on both levels, the slice through global placement with the
# floorplan check, then early sign-off of the placed slice and of the top's netlist.
CI = build/ci
.PHONY: ci
ci:
	signoff lock
	signoff run signoff/hilo_top.toml --only lock,design,bench,mutants --out $(CI)/top-bench
	signoff run signoff/hilo_slice.toml --only lock,design,bench,mutants --out $(CI)/slice-bench
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory slice-place slice-abstract top-synth
	signoff run signoff/hilo_slice.toml --early $(SLICE)/placed.odb --out $(CI)/slice-early
	signoff run signoff/hilo_top.toml --early $(TOP)/synth.v --out $(CI)/top-early

# ---------------------------------------------------------------- models

model:
	$(MAKE) -C model/murphi

FORCE:
