SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

LEVEL ?= ldpc_part

# the top reads the routed partition's views; 6_abstract, from the placed
# partition, lets the top start before the partition is routed
PART_VIEW ?= 6_final
BUILD := build/flow
B := $(BUILD)/$(LEVEL)
LIB_DIR := $(BUILD)/lib
PLATFORM := $(FLOW_HOME)/platforms/asap7
THREADS := 8

OPENROAD := openroad -no_init -exit -threads $(THREADS)
YOSYS := yosys -q -l

ifeq ($(filter $(LEVEL),ldpc_part bicm_top),)
$(error LEVEL must be ldpc_part or bicm_top)
endif

# sources of each level
PART_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv))
TOP_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/top/*.sv))
ifeq ($(LEVEL),ldpc_part)
RTL := $(PART_RTL)
BLACK_BOXES :=
BLOCK_VIEWS :=
SIGNAL_LAYERS := M2-M6
else
RTL := $(TOP_RTL)
BLACK_BOXES := ldpc_part
BLOCK_VIEWS := $(BUILD)/ldpc_part/$(PART_VIEW).lef $(BUILD)/ldpc_part/$(PART_VIEW)_ss.lib $(BUILD)/ldpc_part/$(PART_VIEW)_ff.lib
SIGNAL_LAYERS := M2-M7
endif

# the top reads the SRAM views too, since its file list holds their wrappers
MACRO_LIBS := $(PLATFORM)/lib/NLDM/fakeram_256x128.lib $(PLATFORM)/lib/NLDM/fakeram_256x64.lib
SDC := constraints/$(LEVEL)_func.sdc
COMMON := flow/common.tcl

export LEVEL LIB_DIR THREADS
export OUT := $(B)
export RTL BLACK_BOXES MACRO_LIBS SDC
export PART_DIR := $(BUILD)/ldpc_part
export PART_VIEW

.PHONY: all synth floorplan pdn global_place place abstract image check modes ci-flow clean-level FORCE \
  cts grt route eco final gds views signoff handoff spare-map base-layers
all: place

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
global_place: $(B)/4_global_place.odb
place: $(B)/5_place.odb
image: $(B)/5_place.png
final_image: $(B)/6_final.png
abstract: $(BUILD)/ldpc_part/6_abstract.lef

# A stage reruns only when the hash of its inputs changes: the .inputs file is
# rewritten only when its content differs, so its date moves with the content.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(LEVEL) $(RTL) $(BLACK_BOXES)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

# runs a stage and appends its wall time and peak memory to times.txt of
# the level's folder, or of the folder given third
define run
	@start=$$(date +%s); \
	/usr/bin/time -f %M -o $(or $(3),$(B))/$(2).peak_kb env $(1) > $(or $(3),$(B))/$(2).log 2>&1 \
	  || { tail -30 $(or $(3),$(B))/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s $$(( $$(cat $(or $(3),$(B))/$(2).peak_kb) / 1024 )) MB" >> $(or $(3),$(B))/times.txt; \
	echo "$(LEVEL) $(2) done in $$(( $$(date +%s) - start )) s, peak $$(( $$(cat $(or $(3),$(B))/$(2).peak_kb) / 1024 )) MB"
endef

# gzipped Liberty views unpacked for ABC, which reads plain text only
LIB_STAMP := $(LIB_DIR)/.unpacked-ss-tt-ff
$(LIB_STAMP):
	@mkdir -p $(LIB_DIR)
	for lib in $(PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_{SS,TT,FF}_nldm_2*.lib*; do \
	  case $$lib in \
	    *.gz) zcat $$lib > $(LIB_DIR)/$$(basename $$lib .gz) ;; \
	    *) ln -sf $$lib $(LIB_DIR)/ ;; \
	  esac; \
	done
	rm -f $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib
	touch $@

$(B)/1_synth.inputs: flow/synth.tcl $(RTL) $(LIB_STAMP) FORCE
	$(stamp)
$(B)/1_synth.v: $(B)/1_synth.inputs
	$(call run,$(YOSYS) $(B)/1_synth.yosys.log -c flow/synth.tcl,1_synth)

$(B)/2_floorplan.inputs: flow/floorplan.tcl flow/plan_$(LEVEL).tcl $(COMMON) $(SDC) $(B)/1_synth.v $(BLOCK_VIEWS) FORCE
	$(stamp)
$(B)/2_floorplan.odb: $(B)/2_floorplan.inputs
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

$(B)/3_pdn.inputs: flow/pdn.tcl $(COMMON) $(B)/2_floorplan.odb FORCE
	$(stamp)
$(B)/3_pdn.odb: $(B)/3_pdn.inputs
	$(call run,$(OPENROAD) flow/pdn.tcl,3_pdn)

$(B)/4_global_place.inputs: flow/global_place.tcl flow/spares.tcl flow/scan.tcl $(COMMON) $(SDC) $(B)/3_pdn.odb $(BLOCK_VIEWS) FORCE
	$(stamp)
$(B)/4_global_place.odb: $(B)/4_global_place.inputs
	$(call run,$(OPENROAD) flow/global_place.tcl,4_global_place)

$(B)/5_place.inputs: flow/place.tcl flow/scan_enable.tcl $(COMMON) $(SDC) $(B)/4_global_place.odb $(BLOCK_VIEWS) FORCE
	$(stamp)
$(B)/5_place.odb: $(B)/5_place.inputs
	$(call run,$(OPENROAD) flow/place.tcl,5_place)

# the layout view renders without a display through Qt's offscreen platform
$(B)/5_place.png: $(B)/5_place.odb flow/image.tcl
	$(call run,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl,5_place_image)
$(B)/6_final.png: $(B)/6_final.odb flow/image.tcl
	$(call run,STAGE=6_final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl,6_final_image)

# views of the globally routed partition, one corner per session, which let
# the top start before the partition is routed; the typical one serves
# sign-off's power figures
ifeq ($(LEVEL),ldpc_part)
$(B)/6_abstract.inputs: flow/abstract.tcl $(COMMON) $(SDC) $(B)/6_2_grt.odb $(LIB_STAMP) FORCE
	$(stamp)
$(B)/6_abstract.lef: $(B)/6_abstract.inputs
	$(call run,CORNER=ss $(OPENROAD) flow/abstract.tcl,6_abstract_ss)
	$(call run,CORNER=tt $(OPENROAD) flow/abstract.tcl,6_abstract_tt)
	$(call run,CORNER=ff $(OPENROAD) flow/abstract.tcl,6_abstract_ff)
$(B)/6_abstract_ss.lib $(B)/6_abstract_tt.lib $(B)/6_abstract_ff.lib: $(B)/6_abstract.lef
else
$(BUILD)/ldpc_part/$(PART_VIEW).lef: FORCE
	$(MAKE) --no-print-directory LEVEL=ldpc_part $(if $(filter 6_final,$(PART_VIEW)),views,abstract)
$(BUILD)/ldpc_part/$(PART_VIEW)_ss.lib $(BUILD)/ldpc_part/$(PART_VIEW)_ff.lib: $(BUILD)/ldpc_part/$(PART_VIEW).lef
endif

# back end: clock tree, global and detailed route, fill and extraction, GDS
# the top's own trunk and tap moves are inputs of the top's tree only
ifeq ($(LEVEL),bicm_top)
CTS_LEVEL := flow/gate_clones.tcl flow/trunk.tcl flow/spine.tcl flow/leaf_split.tcl
GRT_LEVEL := flow/trunk_retune.tcl flow/spine.tcl
endif
$(B)/6_1_cts.inputs: flow/cts.tcl flow/scan_order.tcl $(CTS_LEVEL) flow/scan_enable.tcl $(COMMON) $(SDC) $(B)/5_place.odb $(BLOCK_VIEWS) FORCE
	$(stamp)
$(B)/6_1_cts.odb: $(B)/6_1_cts.inputs
	$(call run,$(OPENROAD) flow/cts.tcl,6_1_cts)

$(B)/6_2_grt.inputs: flow/route.tcl flow/scan_enable.tcl $(GRT_LEVEL) $(COMMON) $(SDC) $(B)/6_1_cts.odb $(BLOCK_VIEWS) FORCE
	$(stamp)
$(B)/6_2_grt.odb: $(B)/6_2_grt.inputs
	$(if $(GRT_LEVEL),$(call run,ROUTE_STEP=retune $(OPENROAD) flow/route.tcl,6_2_retune))
	$(call run,ROUTE_STEP=global $(OPENROAD) flow/route.tcl,6_2_grt)

$(B)/6_3_route.inputs: flow/route.tcl $(COMMON) $(B)/6_2_grt.odb FORCE
	$(stamp)
$(B)/6_3_route.odb: $(B)/6_3_route.inputs
	$(call run,ROUTE_STEP=detail $(OPENROAD) flow/route.tcl,6_3_route)

# timing, slew and clock-pin slew repair against the extracted wires, with
# the changed nets routed again among the others as regular nets; then
# threshold-voltage swaps for what the route leaves, which change no wire.
# The partition's final stage starts from it, and the top's from its
# detailed route until the top closes closer to its targets.
# The swaps are a stage of their own, so that a change to them does not
# route the ECO again.
$(B)/6_4_eco.inputs: flow/eco.tcl flow/eco_report.tcl flow/held_route.tcl flow/scan_enable.tcl $(COMMON) $(SDC) $(B)/6_3_route.odb $(BLOCK_VIEWS) $(LIB_STAMP) FORCE
	$(stamp)
$(B)/6_4_eco_route.odb: $(B)/6_4_eco.inputs
	rm -f $@ $(B)/6_4_eco.odb $(B)/6_4_eco_failed.odb
	$(call run,$(OPENROAD) flow/eco.tcl,6_4_eco)
$(B)/6_4_eco_route.spef: $(B)/6_4_eco_route.odb
$(B)/6_4_eco_swap.inputs: flow/eco_swap.tcl flow/eco_report.tcl flow/scan_enable.tcl $(COMMON) $(SDC) $(B)/6_4_eco_route.odb $(B)/6_4_eco_route.spef $(BLOCK_VIEWS) $(LIB_STAMP) FORCE
	$(stamp)
$(B)/6_4_eco.odb: $(B)/6_4_eco_swap.inputs
	$(call run,$(OPENROAD) flow/eco_swap.tcl,6_4_eco_swap)

ifeq ($(LEVEL),ldpc_part)
export FINAL_FROM := 6_4_eco
else
export FINAL_FROM := 6_3_route
endif
$(B)/6_final.inputs: flow/finish.tcl $(COMMON) $(SDC) $(B)/$(FINAL_FROM).odb $(BLOCK_VIEWS) FORCE
	$(stamp)
$(B)/6_final.odb: $(B)/6_final.inputs
	$(call run,$(OPENROAD) flow/finish.tcl,6_final)
$(B)/6_final.def $(B)/6_final.v $(B)/6_final.spef: $(B)/6_final.odb

ifeq ($(LEVEL),bicm_top)
GDS_BLOCKS := $(BUILD)/ldpc_part/6_final.gds
$(BUILD)/ldpc_part/6_final.gds: FORCE
	$(MAKE) --no-print-directory LEVEL=ldpc_part gds
endif
$(B)/6_final.gds.inputs: flow/gds.py $(B)/6_final.odb $(GDS_BLOCKS) FORCE
	$(stamp)
$(B)/6_final.gds: $(B)/6_final.gds.inputs
	$(call run,$(PYTHON_EXE) flow/gds.py,6_gds)

# the partition's routed views, one corner per session
$(B)/6_views.inputs: flow/views.tcl $(COMMON) $(SDC) $(B)/6_final.odb $(LIB_STAMP) FORCE
	$(stamp)
$(B)/6_final.lef: $(B)/6_views.inputs
	$(call run,CORNER=ss $(OPENROAD) flow/views.tcl,6_views_ss)
	$(call run,CORNER=tt $(OPENROAD) flow/views.tcl,6_views_tt)
	$(call run,CORNER=ff $(OPENROAD) flow/views.tcl,6_views_ff)
$(B)/6_final_ss.lib $(B)/6_final_tt.lib $(B)/6_final_ff.lib: $(B)/6_final.lef

cts: $(B)/6_1_cts.odb
grt: $(B)/6_2_grt.odb
route: $(B)/6_3_route.odb
eco: $(B)/6_4_eco.odb
final: $(B)/6_final.odb
gds: $(B)/6_final.gds
views: $(B)/6_final.lef

# every level from the sources to GDS, the sign-off command and the
# project's own checks on both levels, then B0 on each level's final A0
# database with its sign-off, spare count and base layers. B0 is built
# whatever A0's verdict, and the target fails if any part failed.
# A recipe line that calls make runs under make -n as well, so the scripts
# in it are only printed then.
DRY_RUN := $(if $(findstring n,$(firstword -$(MAKEFLAGS))),echo)
signoff:
	@start=$$(date +%s); status=0; \
	if $(MAKE) --no-print-directory LEVEL=ldpc_part gds views && \
	  $(MAKE) --no-print-directory LEVEL=bicm_top gds; then \
	  $(DRY_RUN) /usr/bin/time -f "A0 sign-off and own checks: %e s, peak %M kB" bash scripts/signoff.sh || status=1; \
	  if $(MAKE) --no-print-directory b0-rtl && \
	    $(MAKE) --no-print-directory LEVEL=ldpc_part b0-final b0-views && \
	    $(MAKE) --no-print-directory LEVEL=bicm_top b0-final; then \
	    $(DRY_RUN) /usr/bin/time -f "B0 sign-off, spares and base layers: %e s, peak %M kB" bash scripts/signoff.sh --b0 || status=1; \
	  else \
	    status=1; \
	  fi; \
	else \
	  status=1; \
	fi; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, exit $$status; stage times and peaks in build/flow*/*/times.txt"; \
	exit $$status

check: $(B)/5_place.odb
	$(OPENROAD) -python scripts/check_floorplan.py $(LEVEL) $(B)/5_place.odb $(B)
	$(OPENROAD) -python scripts/check_macro_tracks.py $(B)/5_place.odb $(SIGNAL_LAYERS)

# every mode's SDC against the placed, stitched design, each in a session of
# its own
modes: $(B)/4_global_place.odb
	for sdc in constraints/$(LEVEL)_*.sdc; do \
	  SDC=$$sdc $(OPENROAD) flow/check_mode.tcl > $(B)/mode_$$(basename $$sdc .sdc).log 2>&1 \
	    || { tail -5 $(B)/mode_$$(basename $$sdc .sdc).log; exit 1; }; \
	  tail -1 $(B)/mode_$$(basename $$sdc .sdc).log; \
	done

# synthesis and the partition flow through global placement, with the checks
# that each stage makes and the floorplan check on the placed database
ci-flow:
	$(MAKE) --no-print-directory LEVEL=ldpc_part $(BUILD)/ldpc_part/4_global_place.odb modes
	$(MAKE) --no-print-directory LEVEL=bicm_top synth
	$(OPENROAD) -python scripts/check_floorplan.py ldpc_part $(BUILD)/ldpc_part/4_global_place.odb $(BUILD)/ldpc_part
	$(OPENROAD) -python scripts/check_macro_tracks.py $(BUILD)/ldpc_part/4_global_place.odb M2-M6

# spare cell map of the routed level, with the spares that a B0 layout uses
# when B0_DEF names its DEF (or USED a list of spare instances)
A0_DEF ?= $(B)/6_final.def
ifeq ($(LEVEL),bicm_top)
BLOCK_LEFS ?= $(BUILD)/ldpc_part/6_final.lef
endif
spare-map:
	python3 scripts/spare_map.py $(LEVEL) $(A0_DEF) $(if $(B0_DEF),--b0 $(B0_DEF)) $(if $(USED),--used $(USED)) \
	  $(addprefix --lef ,$(BLOCK_LEFS)) --out $(B)/spare_map

# layers below M1 of this level's GDS against another, such as B0's
A0_GDS ?= $(B)/6_final.gds
base-layers:
	@test -n "$(B0_GDS)" || { echo "base-layers: set B0_GDS to the GDS to compare with $(A0_GDS)"; exit 1; }
	@mkdir -p $(B)
	$(PYTHON_EXE) scripts/base_layers.py $(A0_GDS) $(B0_GDS) --threads $(THREADS) | tee $(B)/base_layers.txt

clean-level:
	rm -rf $(B)

# B0 sources: copies of the frozen RTL and benches with the stepping's patches;
# a hunk that needs fuzz is rejected, and any reject fails the target
B0_PATCHES := eco/b0/stop_rule.patch eco/b0/status_bit.patch eco/b0/limit_bench.patch
.PHONY: b0-rtl
b0-rtl:
	rm -rf build/b0
	mkdir -p build/b0
	cp -r rtl tb build/b0/
	for patch in $(B0_PATCHES); do \
	  patch -d build/b0 -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch < $$patch \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done

# Hand-off views of one revision from its final databases, for the top and
# the partition. The revision's databases and GDS are variables, so that B0
# points them at its own; sources.txt changes only when one of them does.
REV ?= A0
HANDOFF := build/handoff/$(REV)
TOP_DB ?= $(BUILD)/bicm_top/6_final.odb
TOP_GDS ?= $(BUILD)/bicm_top/6_final.gds
PART_DB ?= $(BUILD)/ldpc_part/6_final.odb
PART_GDS ?= $(BUILD)/ldpc_part/6_final.gds
CORNERS := ss tt ff
MODES := func shift

$(HANDOFF)/sources.txt: FORCE
	@mkdir -p $(@D)/log
	@for file in $(TOP_DB) $(TOP_GDS) $(PART_DB) $(PART_GDS); do \
	  test -s $$file || { echo "missing $$file" >&2; exit 1; }; \
	  echo "$$(realpath $$file) $$(stat -L -c '%s %Y' $$file)"; \
	done > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi

# runs one hand-off session of a level and appends its wall time
define handoff_run
	@start=$$(date +%s); \
	LEVEL=$(1) OUT=$(HANDOFF)/$(1) SDC=constraints/$(1)_func.sdc PART_DIR=$(HANDOFF)/ldpc_part PART_VIEW=ldpc_part \
	  $(2) > $(HANDOFF)/log/$(1)_$(3).log 2>&1 || { tail -30 $(HANDOFF)/log/$(1)_$(3).log; exit 1; }; \
	echo "$(1) $(3) $$(( $$(date +%s) - start )) s" >> $(HANDOFF)/times.txt; \
	echo "$(REV) $(1) $(3) done in $$(( $$(date +%s) - start )) s"
endef

# level, database, GDS, and for the top the partition's hand-off views
define handoff_level
$(HANDOFF)/$(1)/$(1).lef: flow/handoff_layout.tcl $(COMMON) $(HANDOFF)/sources.txt
	@mkdir -p $$(@D)
	$$(call handoff_run,$(1),DB=$(2) $(OPENROAD) flow/handoff_layout.tcl,layout)
$(HANDOFF)/$(1)/$(1).v $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef): $(HANDOFF)/$(1)/$(1).lef

$(HANDOFF)/$(1)/$(1)_%.lib: flow/handoff_timing.tcl $(COMMON) constraints/$(1)_func.sdc $(HANDOFF)/$(1)/$(1).lef $(LIB_STAMP) $(4)
	$$(call handoff_run,$(1),CORNER=$$* $(OPENROAD) flow/handoff_timing.tcl,lib_$$*)

$(HANDOFF)/$(1)/$(1)_%.sdc: flow/handoff_timing.tcl $(COMMON) constraints/$(1)_%.sdc $(HANDOFF)/$(1)/$(1).lef $(LIB_STAMP) $(4)
	$$(call handoff_run,$(1),MODE=$$* $(OPENROAD) flow/handoff_timing.tcl,sdc_$$*)

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/sources.txt
	@mkdir -p $$(@D)
	cp $(3) $$@

HANDOFF_FILES += $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(MODES),_$(mode).sdc))
endef

PART_HANDOFF_VIEWS := $(HANDOFF)/ldpc_part/ldpc_part.lef $(foreach corner,$(CORNERS),$(HANDOFF)/ldpc_part/ldpc_part_$(corner).lib)
$(eval $(call handoff_level,ldpc_part,$(PART_DB),$(PART_GDS),))
$(eval $(call handoff_level,bicm_top,$(TOP_DB),$(TOP_GDS),$(PART_HANDOFF_VIEWS)))

# the views' own check, then checksums of every file
$(HANDOFF)/SHA256SUMS: $(HANDOFF_FILES) scripts/check_handoff.py
	python3 scripts/check_handoff.py $(HANDOFF) | tee $(HANDOFF)/log/check.log
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > SHA256SUMS

handoff: $(HANDOFF)/SHA256SUMS

# B0 metal-only changes on the level's final A0 database, one script for
# each level. The stage writes B0's final database, DEF, netlist and GDS to
# build/flow-b0/$(LEVEL), where the B0 sign-off reads them, and fails when an
# instance of A0 is added, removed, moved or changed, or when the change
# takes more spares than its limit. B0_STOP=global ends the change after the
# incremental global route.
B0_SCRIPT_ldpc_part := eco/b0/stop_rule.tcl
B0_SCRIPT_bicm_top := eco/b0/status_bit.tcl
B0_OUT := build/flow-b0/$(LEVEL)
B0_PART := build/flow-b0/ldpc_part
B0_RTL := $(patsubst rtl/%,build/b0/rtl/%,$(RTL))
.PHONY: b0 b0-final b0-synth b0-views
b0-final: $(B0_OUT)/6_final.gds $(B0_OUT)/1_synth.v
b0: b0-final
b0-synth: $(B0_OUT)/1_synth.v
b0-views: $(B0_OUT)/6_final.lef

# B0's own netlist for sign-off's equiv, from the patched RTL by A0's synthesis
$(B0_OUT)/1_synth.inputs: flow/synth.tcl $(RTL) $(B0_PATCHES) $(LIB_STAMP) FORCE
	$(stamp)
$(B0_OUT)/1_synth.v: $(B0_OUT)/1_synth.inputs
	$(MAKE) --no-print-directory b0-rtl
	$(call run,OUT=$(B0_OUT) RTL="$(B0_RTL)" $(YOSYS) $(B0_OUT)/1_synth.yosys.log -c flow/synth.tcl,1_synth,$(B0_OUT))

$(B0_OUT)/6_final.inputs: $(B0_SCRIPT_$(LEVEL)) eco/b0/rewire.tcl eco/b0/reroute.tcl flow/held_route.tcl flow/corner_check.tcl \
  eco/b0/check_instances.py eco/b0/count_spares.py $(COMMON) $(B)/6_final.odb $(BLOCK_VIEWS) FORCE
	$(stamp)
$(B0_OUT)/6_final.odb: $(B0_OUT)/6_final.inputs
	rm -f $@ $(B0_OUT)/6_final.def $(B0_OUT)/6_final.v
	$(call run,A0_DB=$(B)/6_final.odb OUT=$(B0_OUT) $(OPENROAD) $(B0_SCRIPT_$(LEVEL)),6_b0,$(B0_OUT))
	$(OPENROAD) -python eco/b0/check_instances.py $(B)/6_final.odb $@ | tee $(B0_OUT)/6_b0_instances.txt
	$(OPENROAD) -python eco/b0/count_spares.py $(B)/6_final.odb $@ | tee $(B0_OUT)/6_b0_spares.txt
$(B0_OUT)/6_final.def $(B0_OUT)/6_final.v $(B0_OUT)/b0_nets.txt: $(B0_OUT)/6_final.odb

# the top's B0 GDS holds the B0 partition
ifeq ($(LEVEL),bicm_top)
B0_BLOCKS := $(B0_PART)/6_final.lef $(B0_PART)/6_final.gds
$(B0_PART)/6_final.lef: FORCE
	$(MAKE) --no-print-directory LEVEL=ldpc_part b0-final b0-views
$(B0_PART)/6_final.gds: $(B0_PART)/6_final.lef
endif
$(B0_OUT)/6_final.gds.inputs: flow/gds.py $(B0_OUT)/6_final.odb $(B0_BLOCKS) FORCE
	$(stamp)
$(B0_OUT)/6_final.gds: $(B0_OUT)/6_final.gds.inputs
	$(call run,OUT=$(B0_OUT) $(if $(B0_BLOCKS),PART_DIR=$(B0_PART)) $(PYTHON_EXE) flow/gds.py,6_gds,$(B0_OUT))

# the B0 partition's routed views for the top's B0 GDS and sign-off, one
# corner per session, on its own extraction
ifeq ($(LEVEL),ldpc_part)
$(B0_OUT)/6_views.inputs: eco/b0/extract.tcl flow/views.tcl $(COMMON) $(SDC) $(B0_OUT)/6_final.odb $(LIB_STAMP) FORCE
	$(stamp)
$(B0_OUT)/6_final.lef: $(B0_OUT)/6_views.inputs
	$(call run,OUT=$(B0_OUT) $(OPENROAD) eco/b0/extract.tcl,6_b0_extract,$(B0_OUT))
	$(call run,CORNER=ss OUT=$(B0_OUT) $(OPENROAD) flow/views.tcl,6_views_ss,$(B0_OUT))
	$(call run,CORNER=tt OUT=$(B0_OUT) $(OPENROAD) flow/views.tcl,6_views_tt,$(B0_OUT))
	$(call run,CORNER=ff OUT=$(B0_OUT) $(OPENROAD) flow/views.tcl,6_views_ff,$(B0_OUT))
$(B0_OUT)/6_final_ss.lib $(B0_OUT)/6_final_tt.lib $(B0_OUT)/6_final_ff.lib $(B0_OUT)/6_final.spef: $(B0_OUT)/6_final.lef
endif

# setup and hold slack through the change's nets on A0 and on B0, each
# database extracted in a session of its own unless its SPEF is there
.PHONY: b0-slack b0-count
b0-slack: $(LIB_STAMP) $(B0_OUT)/b0_nets.txt
	SLACK_DB=$(B)/6_final.odb SLACK_NETS=$(B0_OUT)/b0_nets.txt SLACK_REPORT=$(B0_OUT)/a0_slack.rpt \
	  $(if $(wildcard $(B)/6_final.spef),SLACK_SPEF=$(B)/6_final.spef) OUT=$(B0_OUT) \
	  $(OPENROAD) eco/b0/slack.tcl > $(B0_OUT)/a0_slack.log 2>&1 || { tail -20 $(B0_OUT)/a0_slack.log; exit 1; }
	SLACK_DB=$(B0_OUT)/6_final.odb SLACK_NETS=$(B0_OUT)/b0_nets.txt SLACK_REPORT=$(B0_OUT)/b0_slack.rpt \
	  OUT=$(B0_OUT) $(OPENROAD) eco/b0/slack.tcl > $(B0_OUT)/b0_slack.log 2>&1 || { tail -20 $(B0_OUT)/b0_slack.log; exit 1; }
	cat $(B0_OUT)/a0_slack.rpt $(B0_OUT)/b0_slack.rpt

# spare cells that B0 uses, against the limit for each change
b0-count: $(B0_OUT)/6_final.odb
	$(OPENROAD) -python eco/b0/count_spares.py $(B)/6_final.odb $(B0_OUT)/6_final.odb

# The flow's KLayout deck on the whole of the level's GDS, where sign-off's
# drc reads a sample of its windows. Its rules below M1 (well to V0), which
# judge the kit's own cells, are left out of this run-time copy: on the
# partition one of them ran over 25 minutes to 18 GB in the deck's
# hierarchical mode, and another over 60 minutes in flat tiles, without
# finishing. The rules of M1 to M9 and V1 to V9 run in full.
DRC_THREADS ?= 4
DRC_GDS ?= $(B)/6_final.gds
DRC_OUT ?= $(B)
.PHONY: drc-full
drc-full: $(DRC_GDS)
	@start=$$(date +%s); \
	sed -e '/^###   WELL/,/^###   M1/{/^###   M1/!d}' -e 's/^threads(8)/threads($(DRC_THREADS))/' \
	  $(PLATFORM)/drc/asap7.lydrc > $(DRC_OUT)/drc_full.lydrc; \
	grep -q "^###   M1" $(DRC_OUT)/drc_full.lydrc && ! grep -q "^###   WELL" $(DRC_OUT)/drc_full.lydrc || \
	  { echo "drc-full: the deck's sections were not found"; exit 1; }; \
	klayout -b -zz -rd in_gds=$(abspath $(DRC_GDS)) -rd report_file=$(abspath $(DRC_OUT)/6_drc_full.lyrdb) \
	  -r $(DRC_OUT)/drc_full.lydrc > $(DRC_OUT)/6_drc_full.log 2>&1 || { tail -20 $(DRC_OUT)/6_drc_full.log; exit 1; }; \
	markers=$$(grep -c "<value>" $(DRC_OUT)/6_drc_full.lyrdb || true); \
	echo "$(LEVEL) drc-full: $$markers markers in $$(( $$(date +%s) - start )) s"; \
	test "$$markers" -eq 0
