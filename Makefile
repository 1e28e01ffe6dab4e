# =============================================================================
# Makefile  --  harstad_skd implementation flow
# =============================================================================

DESIGN    ?= harstad_skd
THREADS   ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
BUILD_DIR ?= build/$(DESIGN)
BLOCK_DIR := flow/$(DESIGN)

# Both revisions are the module harstad_skd, which names the GDS top cell.
TOP_MODULE := harstad_skd

# ---------------------------------------------------------------- sources
# design.json lists the RTL and the flow's SDC. Without it the package
# comes first, then every other file in rtl/.
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["flow"]["sdc"]))')
else
RTL_FILES ?= rtl/skd_pkg.sv $(filter-out rtl/skd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES ?= constraints/$(DESIGN).sdc
endif

SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

# Revision A's build folder, from which revision B takes its netlist, die
# and pins.
REFERENCE_DIR ?= build/harstad_skd

# Revision B's netlist is A's after the tree's scan stitch; CI, which stops
# at A's global placement, takes it from there for B's floorplan checks.
REFERENCE_STAGE ?= 4_1_cts_tree

# Timing-driven global placement; 0 places for legality alone.
GPL_TIMING_DRIVEN ?= 1

# Setup repair on global-route parasitics; 0 routes without it. It is off:
# with the clock tree dont_touch, the incremental router stopped both
# revisions in the first repair iteration with an edge usage of 65535
# (GRT-0228, GRT-0229), so setup is repaired in the ECO on the routed
# database instead.
GRT_REPAIR ?= 0

export DESIGN THREADS FLOW_HOME BUILD_DIR BLOCK_DIR RTL_FILES SDC_FILES GPL_TIMING_DRIVEN GRT_REPAIR REFERENCE_DIR REFERENCE_STAGE

# ---------------------------------------------------------------- tools
LOGS     := $(BUILD_DIR)/logs
OPENROAD := openroad -exit -no_init -threads $(THREADS)
# Yosys runs its passes and ABC on one thread, because the order in which a
# thread pool finishes its work can change the netlist.
YOSYS    := TMPDIR=/tmp YOSYS_MAX_THREADS=1 yosys -q
KLAYOUT  := klayout -zz

# Runs one stage, logs it and appends its wall time to runtimes.txt.
define stage
	@mkdir -p $(LOGS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/runtimes.txt
endef

LIB_SCRIPTS := flow/lib/platform.tcl $(BLOCK_DIR)/setup.tcl
SCAN_SCRIPTS := $(wildcard flow/lib/scan_swap.tcl flow/lib/scan_stitch.tcl)

.PHONY: ci model-check bench-check check-faults all synth synth-units floorplan place ci-flow ci-checks image image-final clean \
        cts route eco finish signoff signoff-level views bump-sites

all: place

# ---------------------------------------------------------------- synthesis
synth: $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/reports/synth_units.txt

ifeq ($(DESIGN),harstad_skd_b)
# Revision B takes revision A's scan-inserted netlist in place of synthesis,
# and its die from A's floorplan.
$(BUILD_DIR)/1_synth.v: $(REFERENCE_DIR)/$(REFERENCE_STAGE).odb $(BLOCK_DIR)/netlist.tcl $(LIB_SCRIPTS)
	$(call stage,1_netlist,$(OPENROAD) $(BLOCK_DIR)/netlist.tcl)

$(BUILD_DIR)/2_1_floorplan.odb: $(REFERENCE_DIR)/2_1_floorplan.odb $(BLOCK_DIR)/outline.tcl

$(REFERENCE_DIR)/2_1_floorplan.odb $(REFERENCE_DIR)/$(REFERENCE_STAGE).odb:
	$(MAKE) --no-print-directory DESIGN=harstad_skd BUILD_DIR=$(REFERENCE_DIR) $@
else
$(BUILD_DIR)/1_synth.v: $(RTL_FILES) flow/lib/synth.tcl $(LIB_SCRIPTS)
	$(call stage,1_synth,$(YOSYS) -l $(LOGS)/1_synth.yosys.log -c flow/lib/synth.tcl)
endif

# Hierarchical run for the cell count of each unit; the netlist is flat.
synth-units: $(BUILD_DIR)/reports/synth_units.txt

$(BUILD_DIR)/reports/synth_units.txt: $(RTL_FILES) flow/lib/synth.tcl $(LIB_SCRIPTS)
	$(call stage,1_synth_units,SYNTH_HIERARCHICAL=1 $(YOSYS) -c flow/lib/synth.tcl)

# ---------------------------------------------------------------- floorplan and grid
floorplan: $(BUILD_DIR)/2_floorplan.odb

$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/lib/floorplan.tcl \
                                $(BLOCK_DIR)/floorplan.tcl $(LIB_SCRIPTS)
	$(call stage,2_1_floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_1_floorplan.odb flow/lib/pdn.tcl $(LIB_SCRIPTS)
	$(call stage,2_2_pdn,$(OPENROAD) flow/lib/pdn.tcl)

# ---------------------------------------------------------------- placement
place: $(BUILD_DIR)/3_place.odb

$(BUILD_DIR)/3_1_global_place.odb: $(BUILD_DIR)/2_floorplan.odb flow/lib/global_place.tcl \
                                   $(SCAN_SCRIPTS) $(SDC_FILES) $(LIB_SCRIPTS)
	$(call stage,3_1_global_place,$(OPENROAD) flow/lib/global_place.tcl)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_1_global_place.odb flow/lib/detail_place.tcl \
                          $(SDC_FILES) $(LIB_SCRIPTS)
	$(call stage,3_2_detail_place,$(OPENROAD) flow/lib/detail_place.tcl)

# ---------------------------------------------------------------- continuous integration
# The stages themselves stop on an SDC name that matches nothing, a finding
# of check_setup, a macro off the core or on another, an unconnected supply
# pin and an illegal placement. The project's checks and signoff's early
# run then judge the placed database.
# CI stops after global placement with the chains stitched, which is where
# the floorplan, scan and constraint targets can first all be judged.
# Revision B's netlist holds A's chains from the start, so its floorplan
# with the grid can be judged already. Its global placement would add some
# ten minutes to a CI run of about twenty.
ifeq ($(DESIGN),harstad_skd_b)
CI_DB ?= $(BUILD_DIR)/2_floorplan.odb
else
CI_DB ?= $(BUILD_DIR)/3_1_global_place.odb
endif

# Revision B's floorplan is judged against revision A's.
CHECK_REVISION := $(if $(filter harstad_skd_b,$(DESIGN)),CHECK_REVISION=B \
                    CHECK_REFERENCE_DB=$(REFERENCE_DIR)/2_1_floorplan.odb)

ci-flow: $(CI_DB) ci-checks
	@test -f $(SIGNOFF_CONFIG) || { echo "ci-flow: $(SIGNOFF_CONFIG) is missing"; exit 1; }
	$(call stage,ci_signoff_early,signoff run $(SIGNOFF_CONFIG) --early $(CI_DB))

ci-checks: $(CI_DB)
	@for check in scripts/check_floorplan.tcl scripts/check_constraints.tcl; do \
	  test -f $$check || { echo "ci-flow: $$check is missing"; exit 1; }; \
	done
	$(call stage,ci_check_floorplan,$(CHECK_REVISION) CHECK_DB=$(CI_DB) \
	  CHECK_FLOORPLAN_DB=$(BUILD_DIR)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl)
	$(call stage,ci_check_constraints,CHECK_DB=$(CI_DB) \
	  $(OPENROAD) scripts/check_constraints.tcl)

# ---------------------------------------------------------------- function checks
model-check:
	$(call stage,model_selftest,$(PYTHON) model/skd_model.py --selftest)

bench-check:
	$(call stage,signoff_function,signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) \
	  -j $(THREADS) --out build/signoff/function)

# The goals include the die area, which only a layout gives, so they are
# judged by the full sign-off run and not here.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# Revision B in its own build folder, which an exported BUILD_DIR would
# otherwise override.
B_MAKE  = $(MAKE) --no-print-directory DESIGN=harstad_skd_b BUILD_DIR=build/harstad_skd_b \
          REFERENCE_DIR=build/harstad_skd
A_MAKE  = $(MAKE) --no-print-directory DESIGN=harstad_skd BUILD_DIR=build/harstad_skd

.PHONY: ci-flow-b
ci-flow-b:
	+@$(B_MAKE) REFERENCE_STAGE=3_1_global_place ci-flow

# Equivalence proofs of mutants that the bench cannot see at the ports. The
# broken variants change the function, and each of their proofs must fail.
.PHONY: proof-mutants proof-mutants-broken

proof-mutants:
	$(call stage,proof_mutants,$(PYTHON) formal/mutant_proofs.py --out build/formal)
	@tail -1 $(LOGS)/proof_mutants.log

proof-mutants-broken:
	$(call stage,proof_mutants_broken,$(PYTHON) formal/mutant_proofs.py --broken --out build/formal)
	@tail -1 $(LOGS)/proof_mutants_broken.log

# The output packer against its release 1.1 version, kept in
# formal/reference, with the page-end rules that the proof takes as given.
# The broken run must end in counterexamples for a packer that loses the
# page end's beat and for a page end that brings slots.
.PHONY: proof-packer proof-packer-broken

proof-packer:
	$(call stage,proof_packer,$(PYTHON) formal/packer_proof.py --out build/formal)
	@tail -1 $(LOGS)/proof_packer.log

proof-packer-broken:
	$(call stage,proof_packer_broken,$(PYTHON) formal/packer_proof.py --broken --out build/formal)
	@tail -1 $(LOGS)/proof_packer_broken.log

# The whole continuous-integration run: model, bench, and the flow through
# placement with its checks, then revision B's floorplan from A's placed
# netlist. The last line counts the steps. CI places for legality alone:
# signoff's early run and the project's checks judge constraints, taps,
# pins and chains there, and no slack, and the timing-driven pass took
# 744 s of a CI run of about 27 minutes.
CI_PLACE := GPL_TIMING_DRIVEN=0

ci:
	@passed=0; failed=0; \
	for step in model-check bench-check ci-flow ci-flow-b; do \
	  if $(MAKE) --no-print-directory $$step $(CI_PLACE); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------- project checks
# What signoff does not measure: unknown control outputs after reset in RTL,
# a shift through every scan chain of the placed netlist, and the Vt mix.
.PHONY: xprop scan-sim vt-mix project-checks

SCAN_DB        ?= $(BUILD_DIR)/3_place.odb
SCAN_REPORT    ?= $(BUILD_DIR)/reports/scan_chains.rpt
VT_DB          ?= $(BUILD_DIR)/3_place.odb

xprop:
	$(call stage,check_xprop,scripts/xprop_sim.sh)
	@grep -E '^(XPROP|control bits|[0-9]+ output checks)' $(LOGS)/check_xprop.log

scan-sim: $(SCAN_DB)
	$(call stage,check_scan_sim,scripts/scan_sim.sh $(SCAN_DB) $(SCAN_REPORT))
	@grep -E '^(PASS|SCAN)' $(LOGS)/check_scan_sim.log

vt-mix: $(VT_DB)
	$(call stage,check_vt_mix,VT_DB=$(VT_DB) openroad -exit -no_init -no_splash scripts/check_vt_mix.tcl)
	@tail -1 $(LOGS)/check_vt_mix.log

# The final database and the floorplan that it is judged against.
.PHONY: clock-tree floorplan-final check-faults-final

FINAL_DB      := $(BUILD_DIR)/6_final.odb
FINAL_SPEF    := $(BUILD_DIR)/6_final.spef
FINAL_NETLIST := $(BUILD_DIR)/6_final.v
FINAL_GDS     := $(BUILD_DIR)/6_final.gds
FLOORPLAN_DB  ?= $(BUILD_DIR)/2_floorplan.odb

# Clock insertion, skew and port-register spread of the final database,
# one session for each mode and corner, and the tree repair's hold buffers
# from the databases before and after it.
CLOCK_MODES   := func shift
CLOCK_CORNERS := SS TT FF

clock-tree: $(FINAL_DB) $(FINAL_SPEF)
	@mkdir -p $(LOGS); failed=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    log=$(LOGS)/check_clock_tree_$${mode}_$$corner.log; \
	    echo "== check_clock_tree $$mode $$corner"; \
	    CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL_SPEF) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	      CLOCK_TREE_DB=$(BUILD_DIR)/4_1_cts_tree.odb CLOCK_REPAIR_DB=$(BUILD_DIR)/4_cts.odb \
	      $(OPENROAD) -no_splash scripts/check_clock_tree.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	    grep -E '^(core_clk|axil_clk|scan_clk) |^FAIL|^check_clock_tree:' $$log \
	      || { echo "check_clock_tree: no result, see $$log"; failed=$$((failed + 1)); }; \
	  done; \
	done; \
	test $$failed -eq 0

# Outline, pins and layers of the routed block, with the starting
# utilization and the pins' places taken from the floorplan.
floorplan-final: $(FINAL_DB) $(FLOORPLAN_DB)
	$(call stage,check_floorplan_final,$(CHECK_REVISION) CHECK_DB=$(FINAL_DB) CHECK_FLOORPLAN_DB=$(FLOORPLAN_DB) \
	  $(OPENROAD) -no_splash scripts/check_floorplan.tcl)
	@grep -E '^(FAIL|check_floorplan:)' $(LOGS)/check_floorplan_final.log

project-checks:
	@passed=0; failed=0; \
	for check in xprop scan-sim vt-mix; do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "project-checks: $$check failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each check of the floorplan and constraints caught on a planted fault.
check-faults: $(CI_DB)
	$(call stage,check_faults,scripts/check_faults.sh $(CI_DB) $(BUILD_DIR)/2_floorplan.odb)
	@grep -E '^(PASS|FAIL)' $(LOGS)/check_faults.log

# The same, and the clock, final floorplan and view scripts on faults
# planted in the final database.
check-faults-final: $(CI_DB) $(FINAL_DB) $(FINAL_SPEF)
	$(call stage,check_faults_final,scripts/check_faults.sh $(CI_DB) $(FLOORPLAN_DB) $(FINAL_DB))
	@grep -E '^(PASS|FAIL)' $(LOGS)/check_faults_final.log

# ---------------------------------------------------------------- layout picture
image: $(BUILD_DIR)/3_place.png

$(BUILD_DIR)/3_place.png: $(BUILD_DIR)/3_place.odb scripts/layout_image.py
	$(call stage,image,$(KLAYOUT) -r scripts/layout_image.py \
	  -rd def=$(BUILD_DIR)/3_place.def -rd out=$@ -rd platform=$(FLOW_HOME)/platforms/asap7)

image-final: $(BUILD_DIR)/6_final.png

$(BUILD_DIR)/6_final.png: $(BUILD_DIR)/6_final.odb scripts/layout_image.py
	$(call stage,image_final,$(KLAYOUT) -r scripts/layout_image.py \
	  -rd def=$(BUILD_DIR)/6_final.def -rd out=$@ -rd platform=$(FLOW_HOME)/platforms/asap7)

# ---------------------------------------------------------------- clock tree
CORNER_SCRIPTS := flow/lib/platform.tcl flow/lib/corners.tcl $(BLOCK_DIR)/setup.tcl
# Every stage that sources the block's clock script; revision B's sources
# revision A's.
CLOCK_SCRIPTS  := $(sort flow/harstad_skd/clock.tcl $(BLOCK_DIR)/clock.tcl)

cts: $(BUILD_DIR)/4_cts.odb

$(BUILD_DIR)/4_1_cts_tree.odb: $(BUILD_DIR)/3_place.odb flow/lib/cts.tcl $(CLOCK_SCRIPTS) \
                               flow/lib/gate_placement.tcl flow/lib/scan_stitch.tcl $(SDC_FILES) $(CORNER_SCRIPTS)
	$(call stage,4_1_cts_tree,$(OPENROAD) flow/lib/cts.tcl)

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_1_cts_tree.odb flow/lib/cts_repair.tcl flow/lib/hold_breakdown.tcl \
                        $(CLOCK_SCRIPTS) $(SDC_FILES) $(CORNER_SCRIPTS)
	$(call stage,4_2_cts_repair,$(OPENROAD) flow/lib/cts_repair.tcl)

# ---------------------------------------------------------------- routing
route: $(BUILD_DIR)/5_2_route.odb

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/4_cts.odb flow/lib/global_route.tcl $(CLOCK_SCRIPTS) $(SDC_FILES) \
                         $(CORNER_SCRIPTS)
	$(call stage,5_1_global_route,$(OPENROAD) flow/lib/global_route.tcl)

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_1_grt.odb flow/lib/detail_route.tcl $(LIB_SCRIPTS)
	$(call stage,5_2_detail_route,$(OPENROAD) flow/lib/detail_route.tcl)

$(BUILD_DIR)/5_2_route.spef: $(BUILD_DIR)/5_2_route.odb flow/lib/extract.tcl $(LIB_SCRIPTS)
	$(call stage,5_2_extract,EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/lib/extract.tcl)

# ---------------------------------------------------------------- timing ECO
# Three rounds of the same ECO, each on the extraction of the one before:
# two repair setup, slew and hold, and the last sizes slew drivers alone.
eco: $(BUILD_DIR)/5_5_eco.odb

$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/5_2_route.odb $(BUILD_DIR)/5_2_route.spef flow/lib/eco.tcl \
                          $(CLOCK_SCRIPTS) $(SDC_FILES) $(CORNER_SCRIPTS)
	$(call stage,5_3_eco,ECO_IN=5_2_route ECO_OUT=5_3_eco $(OPENROAD) flow/lib/eco.tcl)

$(BUILD_DIR)/5_3_eco.spef: $(BUILD_DIR)/5_3_eco.odb flow/lib/extract.tcl $(LIB_SCRIPTS)
	$(call stage,5_3_extract,EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/lib/extract.tcl)

$(BUILD_DIR)/5_4_eco.odb: $(BUILD_DIR)/5_3_eco.odb $(BUILD_DIR)/5_3_eco.spef flow/lib/eco.tcl \
                          $(CLOCK_SCRIPTS) $(SDC_FILES) $(CORNER_SCRIPTS)
	$(call stage,5_4_eco,ECO_IN=5_3_eco ECO_OUT=5_4_eco $(OPENROAD) flow/lib/eco.tcl)

$(BUILD_DIR)/5_4_eco.spef: $(BUILD_DIR)/5_4_eco.odb flow/lib/extract.tcl $(LIB_SCRIPTS)
	$(call stage,5_4_extract,EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/lib/extract.tcl)

$(BUILD_DIR)/5_5_eco.odb: $(BUILD_DIR)/5_4_eco.odb $(BUILD_DIR)/5_4_eco.spef flow/lib/eco.tcl \
                          $(CLOCK_SCRIPTS) $(SDC_FILES) $(CORNER_SCRIPTS)
	$(call stage,5_5_eco,ECO_IN=5_4_eco ECO_OUT=5_5_eco ECO_SCOPE=slew $(OPENROAD) flow/lib/eco.tcl)

# ---------------------------------------------------------------- bump sites
# The supply feed points for sign-off's drop analysis follow the M9 straps of
# the floorplan, and are committed beside the sign-off configuration.
BUMP_SITES := signoff/$(DESIGN).bumps.toml

bump-sites: $(BUILD_DIR)/2_floorplan.odb scripts/bump_sites.tcl
	$(call stage,bump_sites,BUMP_DB=$< BUMP_OUT=$(BUMP_SITES) $(OPENROAD) scripts/bump_sites.tcl)
	@git diff --stat -- $(BUMP_SITES)

# ---------------------------------------------------------------- fill, final timing and GDS
finish: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/5_5_eco.odb flow/lib/finish.tcl $(CLOCK_SCRIPTS) $(SDC_FILES) \
                         $(CORNER_SCRIPTS)
	$(call stage,6_1_finish,$(OPENROAD) flow/lib/finish.tcl)

# The technology file's LEF paths are relative to the DEF's folder, and a
# DEF read against the wrong folder streams without its vias. A run-time
# copy of the kit's .lyt is therefore written next to the DEF.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb
	$(call stage,6_2_gds_tech,$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD_DIR)/klayout.lyt \
	  --lef-files $(GDS_LEFS) --reference-dir $(BUILD_DIR))
	$(call stage,6_3_gds,GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -rd design_name=$(TOP_MODULE) \
	  -rd in_def=$(BUILD_DIR)/6_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

# ---------------------------------------------------------------- hand-off views
# Each view is written to a .part file and renamed once its script has
# checked it, so that a failed step leaves no view behind.
VIEWS_DIR     ?= $(BUILD_DIR)/views
VIEW_WORK     ?= $(BUILD_DIR)/view_constraints
VIEW_CORNERS  := ss tt ff
VIEW_SDC      := constraints/func.sdc constraints/$(TOP_MODULE).sdc
VIEW_SCRIPTS  := flow/lib/platform.tcl $(BLOCK_DIR)/setup.tcl

views: $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v .spef .sdc _pins.csv $(VIEW_CORNERS:%=_%.lib))

# The finish stage writes the extraction and the netlist with the database.
$(FINAL_SPEF) $(FINAL_NETLIST): $(FINAL_DB)
	@test -f $@ || { echo "$@ is missing, although the finish stage writes it"; exit 1; }

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	$(call stage,view_gds,cp $< $@.part)
	@mv $@.part $@

$(VIEWS_DIR)/$(DESIGN).spef: $(FINAL_SPEF)
	@mkdir -p $(VIEWS_DIR)
	$(call stage,view_spef,cp $< $@.part)
	@mv $@.part $@

# The finish stage leaves fill, taps and decaps out of the netlist.
$(VIEWS_DIR)/$(DESIGN).v: $(FINAL_NETLIST)
	@mkdir -p $(VIEWS_DIR)
	@! grep -qE '^\s*(FILLER|TAPCELL|DECAP)\w*\s' $< || { echo "$< holds physical-only cells"; exit 1; }
	$(call stage,view_netlist,cp $< $@.part)
	@mv $@.part $@

$(VIEWS_DIR)/$(DESIGN).lef: $(FINAL_DB) scripts/write_abstract.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call stage,view_lef,VIEW_DB=$(FINAL_DB) VIEW_LEF=$@.part $(OPENROAD) -no_splash scripts/write_abstract.tcl)
	@mv $@.part $@

$(VIEWS_DIR)/$(DESIGN)_pins.csv: $(FINAL_DB) scripts/write_pin_order.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call stage,view_pins,VIEW_DB=$(FINAL_DB) VIEW_PINS=$@.part $(OPENROAD) -no_splash scripts/write_pin_order.tcl)
	@mv $@.part $@

# The SDC as the slow corner reads it, with the port references chosen on
# the final tree.
$(VIEWS_DIR)/$(DESIGN).sdc: $(FINAL_DB) $(FINAL_SPEF) scripts/write_timing_view.tcl $(VIEW_SDC) $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS_DIR)
	$(call stage,view_sdc,VIEW_DB=$(FINAL_DB) VIEW_SPEF=$(FINAL_SPEF) VIEW_CORNER=SS \
	  VIEW_WORK=$(VIEW_WORK) VIEW_SDC=$@.part $(OPENROAD) -no_splash scripts/write_timing_view.tcl)
	@mv $@.part $@

# One session a corner, with that corner's Liberty alone.
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(FINAL_DB) $(FINAL_SPEF) scripts/write_timing_view.tcl $(VIEW_SDC) $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS_DIR)
	$(call stage,view_liberty_$*,VIEW_DB=$(FINAL_DB) VIEW_SPEF=$(FINAL_SPEF) \
	  VIEW_CORNER=$(shell echo $* | tr a-z A-Z) VIEW_WORK=$(VIEW_WORK) \
	  VIEW_LIB=$@.part $(OPENROAD) -no_splash scripts/write_timing_view.tcl)
	@mv $@.part $@

# ---------------------------------------------------------------- views read back
# Each view is read once in the tool that a tile integrator would use: the
# abstract and Liberty in OpenROAD, the netlist, SPEF and SDC in OpenSTA and
# the GDS in KLayout. The views are no prerequisites, so that a folder from
# another run can be judged with VIEWS_DIR=..., and a missing view fails.
.PHONY: views-check

VIEW_READ := VIEWS_DIR=$(VIEWS_DIR) VIEW_NAME=$(DESIGN) VIEW_CELL=$(TOP_MODULE)

views-check:
	@mkdir -p $(LOGS); failed=0; \
	echo "== read_views abstract"; \
	$(VIEW_READ) READ_PART=abstract $(OPENROAD) -no_splash scripts/read_views.tcl \
	  > $(LOGS)/read_views_abstract.log 2>&1 || failed=$$((failed + 1)); \
	echo "== read_views netlist"; \
	$(VIEW_READ) READ_PART=netlist sta -exit -no_init -no_splash -threads $(THREADS) scripts/read_views.tcl \
	  > $(LOGS)/read_views_netlist.log 2>&1 || failed=$$((failed + 1)); \
	echo "== read_gds"; \
	$(KLAYOUT) -r scripts/read_gds.py -rd gds=$(VIEWS_DIR)/$(DESIGN).gds \
	  -rd pins=$(VIEWS_DIR)/$(DESIGN)_pins.csv -rd cell=$(TOP_MODULE) \
	  > $(LOGS)/read_gds.log 2>&1 || failed=$$((failed + 1)); \
	for log in read_views_abstract read_views_netlist read_gds; do \
	  grep -E '^FAIL|^read_(views|gds):' $(LOGS)/$$log.log \
	    || { echo "$$log: no result, see $(LOGS)/$$log.log"; failed=$$((failed + 1)); }; \
	done; \
	test $$failed -eq 0

# ---------------------------------------------------------------- sign-off
# The flow to GDS, then signoff in full, the views and the project's checks
# on the final database. Every step runs whatever the others give, and the
# last line counts them. SIGNOFF OPEN, with every failure in
# signoff/pending, passes. The steps take the final files as they stand,
# because this target has just brought them up to date.
.PHONY: signoff-run

# SIGNOFF_ARGS passes further options to signoff run (--out, for one);
# a run that --only narrows is no sign-off and fails here.
SIGNOFF_ARGS  ?=
FINAL_MAKE    := $(MAKE) --no-print-directory -o $(FINAL_DB) -o $(FINAL_GDS) -o $(FLOORPLAN_DB) \
                 SCAN_DB=$(FINAL_DB) VT_DB=$(FINAL_DB)
SIGNOFF_REFERENCE := $(if $(filter harstad_skd_b,$(DESIGN)),-D reference=$(REFERENCE_DIR))
SIGNOFF_STEPS := signoff-run views views-check xprop scan-sim vt-mix clock-tree floorplan-final

signoff-level: $(FINAL_GDS)
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(FINAL_MAKE) $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run: $(FINAL_GDS)
	@test -f $(SIGNOFF_CONFIG) || { echo "signoff-run: $(SIGNOFF_CONFIG) is missing"; exit 1; }
	$(call stage,signoff_run,signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) $(SIGNOFF_REFERENCE) \
	  -j $(THREADS) $(SIGNOFF_ARGS))
	@tail -1 $(LOGS)/signoff_run.log | grep -E '^SIGNOFF (PASS|OPEN)' \
	  || { echo "signoff-run: the run gave no PASS or OPEN verdict, see $(LOGS)/signoff_run.log"; exit 1; }

# ---------------------------------------------------------------- breakdown
# Power by part from a sign-off output folder, placed cells by origin from
# the final DEF, and the hold misses that the tree repair met, in one
# report. It stays out of SIGNOFF_STEPS, because a cell of a new kind fails
# the origin count until its name is given an origin.
.PHONY: breakdown

BREAKDOWN_SIGNOFF ?= build/signoff/$(DESIGN)
BREAKDOWN_LIMITS  ?= signoff/harstad_skd.limits.toml
BREAKDOWN_DEF     ?= $(BUILD_DIR)/6_final.def
BREAKDOWN_HOLD    ?= $(BUILD_DIR)/reports/4_cts_hold_breakdown.rpt
BREAKDOWN_OUT     := $(BUILD_DIR)/reports/breakdown.txt

breakdown:
	@mkdir -p $(dir $(BREAKDOWN_OUT))
	@{ $(PYTHON) scripts/power_breakdown.py $(BREAKDOWN_SIGNOFF) --limits $(BREAKDOWN_LIMITS) && echo && \
	   $(PYTHON) scripts/cell_origins.py $(BREAKDOWN_DEF) --report $(BREAKDOWN_SIGNOFF)/report.json && echo && \
	   { test -f $(BREAKDOWN_HOLD) || { echo "breakdown: $(BREAKDOWN_HOLD) is missing"; false; }; } && \
	   { ! grep -q FAIL $(BREAKDOWN_HOLD) || { cat $(BREAKDOWN_HOLD); false; }; } && \
	   { grep -qE '^hold_breakdown: [0-9]+ endpoints$$' $(BREAKDOWN_HOLD) \
	     || { echo "breakdown: $(BREAKDOWN_HOLD) has no endpoint count"; false; }; } && \
	   echo "hold   $(BREAKDOWN_HOLD)" && cat $(BREAKDOWN_HOLD); } > $(BREAKDOWN_OUT).part; \
	status=$$?; cat $(BREAKDOWN_OUT).part; \
	if [ $$status -ne 0 ]; then rm -f $(BREAKDOWN_OUT).part; echo "breakdown: FAIL"; exit 1; fi; \
	mv $(BREAKDOWN_OUT).part $(BREAKDOWN_OUT)

# ---------------------------------------------------------------- both revisions
# Revision B's flow starts once A's tree stage has stitched the chains by
# clock leaf, and runs beside A's under make -j. B's sign-off waits for A's
# final database, against which its logic and pins are frozen.
.PHONY: tree-a layout-a layout-b signoff-a signoff-b

tree-a:
	+@$(A_MAKE) build/harstad_skd/4_1_cts_tree.odb

layout-a: tree-a
	+@$(A_MAKE) build/harstad_skd/6_final.gds

layout-b: tree-a
	+@$(B_MAKE) build/harstad_skd_b/6_final.gds

signoff-a: layout-a
	+@$(A_MAKE) signoff-level

signoff-b: layout-a layout-b
	+@$(B_MAKE) signoff-level

signoff:
	@$(MAKE) --no-print-directory -k signoff-a signoff-b; status=$$?; \
	echo "signoff: $$(test $$status -eq 0 && echo 'revisions A and B passed' || echo 'revision A, B or both failed, see above')"; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)
