# Lodgepole-SA build: ORFS flow, sign-off runs and checks

FLOW_HOME ?= /opt/orfs/flow
CORES     ?= 8
TOML      ?= signoff/lodgepole.toml

# ORFS_ARGS gives the flow settings of a trial on make's command line; they
# count in the stage keys.

# Variants of the layout: base and compact. Each has its own flow
# configuration and build folder, and its ECO writes FLOW_VARIANT
# VARIANT_eco (eco for the base).
VARIANT ?= base

ifeq ($(VARIANT),base)
BUILD       ?= build/flow
CONFIG      ?= flow/config.mk
ECO_VARIANT := eco
else
BUILD       ?= build/$(VARIANT)
CONFIG      ?= flow/$(VARIANT).mk
ECO_VARIANT := $(VARIANT)_eco
endif
ifeq ($(wildcard $(CONFIG)),)
$(error no flow configuration $(CONFIG) for VARIANT $(VARIANT))
endif

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

design_field = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join($(1)))")
VERILOG_FILES ?= $(call design_field,d['files'])
SDC_FILE      ?= $(call design_field,d['flow']['sdc'])

WORK    := $(abspath $(BUILD))
RESULTS := $(WORK)/results/asap7/lodgepole/$(VARIANT)
STAMPS  := $(BUILD)/stamps

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line: the platform's own entries, and DFFHQx4, which has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS_ANY = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(WORK) NUM_CORES=$(CORES) \
	VERILOG_FILES="$(abspath $(VERILOG_FILES))" SDC_FILE="$(abspath $(SDC_FILE))" \
	DONT_USE_CELLS="$(DONT_USE)" $(ORFS_ARGS)
ORFS = $(ORFS_ANY) FLOW_VARIANT=$(VARIANT)

# Stage inputs besides the stage before. Synthesis reads only the design
# description's flow fields, so a change to the bench's runs leaves it be.
design_flow_fields = python3 -c "import json; d = json.load(open('design.json')); \
	print(json.dumps({k: d[k] for k in ('top', 'files', 'inc', 'macros', 'platform', 'flow')}, sort_keys=True))"
synth_inputs     = $(VERILOG_FILES) $(SDC_FILE)
floorplan_inputs = flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl \
	flow/scripts/macro_place.tcl flow/scripts/pdn.tcl
place_inputs     = flow/scripts/scan_stitch.tcl flow/scripts/pins.tcl \
	flow/scripts/supply_connect.tcl flow/scripts/place_check.tcl flow/scripts/unit_placement.tcl
cts_inputs       = flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl \
	flow/scripts/scan_reorder.tcl flow/scripts/stage_report.tcl
route_inputs     = flow/scripts/route_pre.tcl flow/scripts/reserved_tracks.tcl \
	flow/scripts/route_check.tcl
final_inputs     = flow/scripts/final_rc.tcl flow/scripts/final_check.tcl
eco_inputs       = flow/scripts/eco.tcl

# A variant's own scripts, and its configuration besides the base's. Its
# clock tree hooks (cts_*.tcl) count in the clock tree stage, the rest from
# the floorplan on.
ifneq ($(VARIANT),base)
floorplan_inputs += $(filter-out flow/scripts/$(VARIANT)/cts_%,$(wildcard flow/scripts/$(VARIANT)/*.tcl))
cts_inputs       += $(wildcard flow/scripts/$(VARIANT)/cts_*.tcl)
SECTION_FILES := flow/config.mk $(CONFIG)
else
SECTION_FILES := $(CONFIG)
endif

# The placement check: a variant's own, where it has one
PLACE_CHECK := $(firstword $(wildcard flow/scripts/$(VARIANT)/place_check.tcl) flow/scripts/place_check.tcl)

# The lines of one settings group of the flow configuration
section = awk 'FNR == 1 {on = 0} /^\# (Design|Synthesis|Floorplan|Placement|Clock tree|Routing|Finishing|ECO)$$/ {on = 0} /^\# ($(1))$$/ {on = 1} on' $(SECTION_FILES)

# A stage runs again when the hash of its inputs changes, or when its database
# is missing. The key holds that hash and the done stamp the hash it was last
# built from. The key is rewritten only on a change, and takes the stamp's date
# when it equals the stamp again, so dates follow the content.
# $(1) stage, $(2) stage before, $(3) settings groups, $(4) database, $(5) ORFS steps
define stage
$(STAMPS)/$(1).key: $(if $(2),$(STAMPS)/$(2).key) FORCE
	@mkdir -p $(STAMPS)
	@{ $(if $(2),cat $(STAMPS)/$(2).key;,openroad -version; yosys -V; echo "$(DONT_USE)"; $(if $(ORFS_ARGS),echo '$(ORFS_ARGS)';) $(design_flow_fields);) \
	   $$(call section,$(3)); cat $$(or $$($(1)_inputs),/dev/null); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
	@if cmp -s $$@ $(STAMPS)/$(1).done; then touch -r $(STAMPS)/$(1).done $$@; fi

$(STAMPS)/$(1).done: $(STAMPS)/$(1).key $(if $(2),$(STAMPS)/$(2).done) $$(if $$(wildcard $(RESULTS)/$(4)),,FORCE)
	$$(ORFS) $(5)
	@cp $$< $$@

.PHONY: $(1)
$(1): $(STAMPS)/$(1).done
endef

$(eval $(call stage,synth,,Design|Synthesis,1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call stage,floorplan,synth,Floorplan,2_floorplan.odb,do-floorplan))
$(eval $(call stage,place,floorplan,Placement,3_place.odb,do-place run RUN_SCRIPT=$(CURDIR)/$(PLACE_CHECK) RUN_LOG_NAME_STEM=3_6_place_check))
$(eval $(call stage,cts,place,Clock tree,4_cts.odb,do-cts))
$(eval $(call stage,route,cts,Routing,5_route.odb,do-route))
$(eval $(call stage,final,route,Finishing,6_final.odb,do-final do-gds))

# ECO on the routed database, as FLOW_VARIANT eco: the script writes the
# edited database as eco's 6_1_fill, and the flow's last steps make its
# report, netlist and GDS. Sign-off reads eco's results.
ECO_RESULTS := $(WORK)/results/asap7/lodgepole/$(ECO_VARIANT)

$(STAMPS)/eco.key: $(STAMPS)/final.key FORCE
	@{ cat $(STAMPS)/final.key; $(call section,ECO); cat $(eco_inputs); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@if cmp -s $@ $(STAMPS)/eco.done; then touch -r $(STAMPS)/eco.done $@; fi

$(STAMPS)/eco.done: $(STAMPS)/eco.key $(STAMPS)/final.done $(if $(wildcard $(ECO_RESULTS)/6_final.gds),,FORCE)
	rm -rf $(ECO_RESULTS) $(WORK)/objects/asap7/lodgepole/$(ECO_VARIANT) $(WORK)/reports/asap7/lodgepole/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS)
	cp -r $(WORK)/objects/asap7/lodgepole/$(VARIANT) $(WORK)/objects/asap7/lodgepole/$(ECO_VARIANT)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_eco
	cp $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/
	$(ORFS_ANY) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	@cp $< $@

.PHONY: eco
eco: $(STAMPS)/eco.done

# The content key of every stage, from its inputs alone: a stage runs again
# exactly when its key changes
STAGES := synth floorplan place cts route final eco

.PHONY: stage-keys
stage-keys: $(foreach stage,$(STAGES),$(STAMPS)/$(stage).key)
	@for stage in $(STAGES); do printf '%s %-9s %s\n' $(VARIANT) $$stage "$$(cut -d' ' -f1 $(STAMPS)/$$stage.key)"; done

# One ORFS step of this variant's flow, outside the stamps: a trial's global
# route, for one, with make orfs-do-5_1_grt after make cts
orfs-%:
	$(ORFS) $*

# Run one stage again from the database of the stage before
redo-%:
	rm -f $(STAMPS)/$*.done
	$(MAKE) $*

# Sign-off's own checks: lock, design, bench, mutants and coverage (since
# RTL freeze), and the early run on the placed database (constraints and
# taps)
BENCH_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: bench
bench:
	signoff run $(TOML) -D variant=$(VARIANT) -j $(CORES) --only $(BENCH_CHECKS) --out $(BUILD)/bench

.PHONY: early
early:
	signoff run $(TOML) -D variant=$(VARIANT) -j $(CORES) --early $(RESULTS)/3_place.odb --out $(BUILD)/early

# Floorplan and scan targets on the placed database and the flow's settings
.PHONY: check-floorplan
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Picture of the placed block
# (PICTURE_STAGE=5_1_grt PICTURE_CONGESTION=1: global-route congestion)
PICTURE_STAGE ?= 3_place
PICTURE_FILE  ?= $(WORK)/$(PICTURE_STAGE).png

.PHONY: picture
picture:
	PICTURE_DATABASE=$(RESULTS)/$(PICTURE_STAGE).odb PICTURE_FILE=$(PICTURE_FILE) QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -no_init -no_splash -gui flow/scripts/picture.tcl

# Standard-cell utilization of the free core (the core less the banks and
# their keep-outs) in a database of any stage
UTILIZATION_STAGE ?= 3_place

.PHONY: utilization
utilization:
	DATABASE=$(RESULTS)/$(UTILIZATION_STAGE).odb openroad -no_init -no_splash -exit scripts/utilization.tcl

# Checks that sign-off does not make: a four-state run of the RTL, scan
# shift through the stitched netlist, the reserved M7 tracks in the routed
# database, the GDS and the abstract (written by make views), each also a
# target of its own, the SLVT share, the bank clock lead, and the compact
# variant's spare cells. FOUR_STATE_ARGS=+no_reset shows the four-state
# check fail, and BANK_CLOCK_REPORT=tests/cases/bank_clock_lead/r18_eco.rpt
# the bank clock lead check.
CHECKS     ?= $(BUILD)/checks
PYTHON_EXE ?= python3
ABSTRACT   ?= $(WORK)/views/lodgepole.lef

.PHONY: four-state scan-shift reserved-tracks slvt-share checks
.PHONY: reserved-tracks-database reserved-tracks-gds reserved-tracks-abstract
four-state:
	OUT=$(CHECKS)/four_state scripts/four_state.sh $(FOUR_STATE_ARGS)

scan-shift:
	python3 scripts/scan_shift.py $(RESULTS)/6_final.v --out $(CHECKS)/scan_shift

reserved-tracks:
	status=0; \
	for view in database gds abstract; do \
	  $(MAKE) --no-print-directory reserved-tracks-$$view || status=1; \
	done; \
	exit $$status

reserved-tracks-database:
	openroad -python -no_splash scripts/check_reserved_tracks.py $(RESULTS)/6_final.odb

reserved-tracks-gds:
	$(PYTHON_EXE) scripts/check_reserved_tracks.py $(RESULTS)/6_final.gds

reserved-tracks-abstract:
	openroad -python -no_splash scripts/check_reserved_tracks.py $(ABSTRACT) $(RESULTS)/6_final.odb

slvt-share:
	DATABASE=$(RESULTS)/6_final.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl

# Spare cells (compact only): count, unused, and the largest distance from
# a standard cell to the nearest unused spare of each kind, which the
# specification limits to SPARE_REACH um
SPARE_REACH ?= 20

.PHONY: spare-cells
spare-cells:
	openroad -python -no_splash scripts/spare_cells.py $(RESULTS)/6_final.odb $(SPARE_REACH)

# Bank clock lead (specification, "Budgets"): each bank's clock at least
# BANK_CLOCK_LEAD ps ahead of its launching registers at FF, as the final
# report of the extracted block gives it
BANK_CLOCK_LEAD   ?= 40
BANK_CLOCK_REPORT ?= $(subst /results/,/reports/,$(RESULTS))/6_final_check.rpt

.PHONY: bank-clock-lead
bank-clock-lead:
	python3 scripts/bank_clock_lead.py $(BANK_CLOCK_REPORT) $(BANK_CLOCK_LEAD)

CHECK_LIST := four-state scan-shift reserved-tracks slvt-share bank-clock-lead
ifneq ($(VARIANT),base)
CHECK_LIST += spare-cells
endif

checks:
	status=0; \
	for check in $(CHECK_LIST); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Hand-off views of the ECO's results in $(BUILD)/views: Liberty for each
# corner, the abstract LEF with the reserved M7 tracks open, and the GDS,
# netlist, SPEF and SDC. write_timing_model runs in a session a corner,
# and its tables are then replaced by flat timing of the routed block at
# every grid point (timing_model.py), one session a corner and output load.
# A variant with spare cells also gets the list of its spare clusters.
# The committed copies in views/ are compared with these by sign-off. The
# SDC's repeated SRAM derates are put in one order (sdc_order.py), since
# write_sdc's order of their second copy varies from run to run.
VIEWS_SOURCE ?= $(ECO_RESULTS)
VIEWS_DIR    := $(WORK)/views
VIEWS_WORK   := $(WORK)/views_work
MODEL_LOADS  ?= 0 3 6 12 24 48
MODEL_SLEWS  ?= 5 10 20 40 80

PORT_TIMING = $(ORFS) WORK_HOME=$(WORK)/view_check NUM_CORES=2 VIEWS_DIR=$(VIEWS_DIR) \
	VIEWS_SOURCE=$(VIEWS_SOURCE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/port_timing.tcl

# $(1) side, $(2) corners, $(3) loads, $(4) slews, $(5) folder, $(6) model
# files by corner (%s), for the model side. Sessions run side by side; the
# first load's also times the inputs at every data transition.
port_timing = status=0; pids=; mkdir -p $(5); \
	for corner in $(2); do \
	  for load in $(3); do \
	    data="$(firstword $(4))"; tree=0; \
	    if [ $$load = $(firstword $(3)) ]; then data="$(4)"; tree=1; fi; \
	    $(PORT_TIMING) CORNERS=$$corner PORT_TIMING_SIDE=$(1) PORT_TIMING_LOAD=$$load \
	      PORT_TIMING_CLOCK_SLEWS="$(4)" PORT_TIMING_DATA_SLEWS="$$data" PORT_TIMING_TREE=$$tree \
	      PORT_TIMING_LIBERTY="$$(echo '$(6)' | sed s/%s/$$corner/g)" \
	      PORT_TIMING_FILE=$(5)/$(1)_$${corner}_$$load.tsv \
	      RUN_LOG_NAME_STEM=port_timing_$(1)_$${corner}_$$load > $(5)/$(1)_$${corner}_$$load.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status != 0 ]; then grep -l -i error $(5)/$(1)_*.log | head; fi; \
	[ $$status = 0 ]

.PHONY: views
views:
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	for corner in slow fast; do \
	  $(ORFS) CORNERS=$$corner VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	$(call port_timing,flat,slow fast,$(MODEL_LOADS),$(MODEL_SLEWS),$(VIEWS_WORK))
	for corner in slow fast; do \
	  python3 scripts/timing_model.py $(VIEWS_WORK)/write_timing_model_$$corner.lib --corner $$corner --max-slew 320 \
	    $(foreach load,$(MODEL_LOADS),$(load)=$(VIEWS_WORK)/flat_$${corner}_$(load).tsv) \
	    --out-max $(VIEWS_DIR)/lodgepole_$${corner}_max.lib --out-min $(VIEWS_DIR)/lodgepole_$${corner}_min.lib || exit 1; \
	done
	for kind in gds v spef; do cp $(VIEWS_SOURCE)/6_final.$$kind $(VIEWS_DIR)/lodgepole.$$kind; done
	$(if $(filter-out base,$(VARIANT)),openroad -python -no_splash scripts/spare_cells.py \
	  $(VIEWS_SOURCE)/6_final.odb $(SPARE_REACH) $(VIEWS_DIR)/lodgepole_spares.csv)
	python3 scripts/sdc_order.py $(VIEWS_SOURCE)/6_1_fill.sdc $(VIEWS_WORK)/6_1_fill_ordered.sdc
	{ echo "# Generated by make views: the constraints of the signed-off block ($(notdir $(VIEWS_SOURCE)) 6_1_fill.sdc)"; \
	  cat $(VIEWS_WORK)/6_1_fill_ordered.sdc; } > $(VIEWS_DIR)/lodgepole.sdc
	ls -l $(VIEWS_DIR)
	status=0; \
	$(MAKE) --no-print-directory view-check || status=1; \
	$(MAKE) --no-print-directory abstract-routing || status=1; \
	exit $$status

# The views read back: the abstract's pins and size against the database,
# and at each corner the timing model around one instance against the
# netlist and SPEF timed flat, between and at the model's grid points, at
# the bottom and top of its load and transition ranges and at the NPU's
# 10 fF. VIEW_CHECK_LIBERTY times other models: a file for both analyses,
# or max:FILE min:FILE, with %s for the corner.
VIEW_CHECK_DIR     ?= $(CHECKS)/views
VIEW_CHECK_LOADS   ?= 0 10 48
VIEW_CHECK_SLEWS   ?= 5 30 80
VIEW_CHECK_LIBERTY ?= max:$(VIEWS_DIR)/lodgepole_%s_max.lib min:$(VIEWS_DIR)/lodgepole_%s_min.lib
VIEW_CHECK = $(ORFS) WORK_HOME=$(WORK)/view_check NUM_CORES=2 VIEWS_DIR=$(VIEWS_DIR) \
	VIEWS_SOURCE=$(VIEWS_SOURCE) VIEW_CHECK_DIR=$(abspath $(VIEW_CHECK_DIR)) run \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/view_check.tcl

.PHONY: view-check view-pins view-timing
view-check:
	status=0; \
	$(MAKE) --no-print-directory view-pins || status=1; \
	$(MAKE) --no-print-directory view-timing || status=1; \
	exit $$status

view-pins:
	$(VIEW_CHECK) CORNERS=slow RUN_LOG_NAME_STEM=view_check_pins

VIEW_CHECK_CORNERS ?= slow fast

view-timing:
	status=0; \
	rm -f $(VIEW_CHECK_DIR)/*.tsv; \
	( $(call port_timing,model,$(VIEW_CHECK_CORNERS),$(VIEW_CHECK_LOADS),$(VIEW_CHECK_SLEWS),$(abspath $(VIEW_CHECK_DIR)),$(VIEW_CHECK_LIBERTY)) ) || status=1; \
	( $(call port_timing,flat,$(VIEW_CHECK_CORNERS),$(VIEW_CHECK_LOADS),$(VIEW_CHECK_SLEWS),$(abspath $(VIEW_CHECK_DIR))) ) || status=1; \
	for corner in $(VIEW_CHECK_CORNERS); do \
	  python3 scripts/compare_views.py $$corner \
	    --model $(foreach load,$(VIEW_CHECK_LOADS),$(load)=$(VIEW_CHECK_DIR)/model_$${corner}_$(load).tsv) \
	    --flat $(foreach load,$(VIEW_CHECK_LOADS),$(load)=$(VIEW_CHECK_DIR)/flat_$${corner}_$(load).tsv) \
	    --out $(VIEW_CHECK_DIR)/view_check_$$corner.txt || status=1; \
	done; \
	exit $$status

# Eight NPU streams routed across the abstract, four of them starting on
# the block's own tracks, with guides in place of global routing
.PHONY: abstract-routing
abstract-routing:
	OUT=$(CHECKS)/abstract_routing ABSTRACT=$(ABSTRACT) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_abstract_routing.tcl

# The whole level from the checkout: every stage, the ECO, the hand-off
# views and their checks, the full sign-off run on the ECO's results, which
# writes its figures to runs/signoff.csv, a second run with the release
# bars, which holds the figures to that file and the committed views to
# the ones just built, the own checks and the floorplan check. Every verdict
# is kept, and the target fails unless all passed. runs/signoff.csv is
# committed with the run's record.
SIGNOFF_RESULTS ?= $(ECO_RESULTS)
SIGNOFF_RUN = signoff run $(TOML) -D variant=$(VARIANT) -j $(CORES) -D results=$(SIGNOFF_RESULTS)

.PHONY: signoff
signoff: eco
	status=0; \
	$(MAKE) --no-print-directory views VIEWS_SOURCE=$(SIGNOFF_RESULTS) || status=1; \
	$(SIGNOFF_RUN) --record --out $(BUILD)/signoff_record || status=1; \
	$(SIGNOFF_RUN) --release --out $(BUILD)/signoff || status=1; \
	$(MAKE) --no-print-directory checks RESULTS=$(SIGNOFF_RESULTS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	sha256sum $(SIGNOFF_RESULTS)/6_final.gds $(SIGNOFF_RESULTS)/6_final.v $(SIGNOFF_RESULTS)/6_final.spef \
	  $(SIGNOFF_RESULTS)/6_final.def $(VIEWS_DIR)/* | tee $(BUILD)/release.sha256; \
	exit $$status

# Everything runs, so that one landing shows every failure; the checks on
# the placed database wait for a placement that passed.
.PHONY: ci
ci:
	status=0; \
	$(MAKE) bench || status=1; \
	if $(MAKE) place; then \
	  $(MAKE) early || status=1; \
	  $(MAKE) check-floorplan || status=1; \
	else \
	  status=1; \
	fi; \
	exit $$status

.PHONY: clean
clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS)

.PHONY: FORCE
FORCE:
