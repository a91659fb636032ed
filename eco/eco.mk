# Match limit ECO (release 1.1)

# The patch changes a copy of the sources in the build folder, so the 1.0
# sources, constraints and layout settings stay as they are.
ECO_NAME ?= eco1
ECO_DIR := $(BUILD)/$(ECO_NAME)
ECO_SOURCES := $(ECO_DIR)/src
ECO_PATCH := eco/match_limit.patch
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/pme.v
ECO_CONES := $(ECO_DIR)/cones
ECO_BASE := $(LAYOUT_WORK)/results/asap7/pme/base
ECO_RESULTS := $(LAYOUT_WORK)/results/asap7/pme/$(ECO_NAME)
ECO_REPORTS := $(LAYOUT_WORK)/reports/asap7/pme/$(ECO_NAME)
ECO_CONFIG := signoff/pme_$(ECO_NAME).toml
ECO_COPIED := rtl tb model tests design.json
ECO_RTL_FILES = $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_LIBRARY_DIR := $(FLOW_HOME)/platforms/asap7
ECO_LIBS = $(foreach vt,L R SL,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(ECO_LIBRARY_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*)))
# Cone rounds, and --reuse to end cones on routed nets of the same patterns
ECO_ROUNDS ?= 10
ECO_REUSE ?=

# Repair margins in ps, on top of sign-off's 5% derates
ECO_SETUP_MARGIN ?= 20
ECO_HOLD_MARGIN ?= 20
ECO_LAYOUT_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LAYOUT_CONFIG) \
  WORK_HOME=$(LAYOUT_WORK) FLOW_VARIANT=$(ECO_NAME) NUM_CORES=$(LAYOUT_THREADS) \
  OPENROAD_EXE=$(PNR_EXE)

.PHONY: eco-sources eco-synth eco-cones eco-layout eco eco-sim eco-model eco-bench-signoff eco-picture

# Stamps that name built files list them as prerequisites too, so they exist when hashed
ECO_SOURCE_FILES := $(ECO_PATCH) eco/design.py $(shell find $(ECO_COPIED) -type f | sort)
$(eval $(call content_stamp,eco_sources_$(ECO_NAME),$(ECO_SOURCE_FILES),$(ECO_COPIED)))
$(eval $(call content_stamp,eco_synth_$(ECO_NAME),$(ECO_SOURCE_FILES) $(SDC_FUNC) /opt/signoff/sdc.tcl \
  $(TOOLS_DIR)/synth.tcl,$(RTL_FILES)))
$(eval $(call content_stamp,eco_cones_$(ECO_NAME),$(ECO_NETLIST) eco/cones.py $(SYNTH_NETLIST) \
  $(ECO_BASE)/6_final.v $(ECO_BASE)/6_final.def,$(ECO_NAME) $(ECO_REUSE) $(ECO_ROUNDS)))
$(eval $(call content_stamp,eco_layout_$(ECO_NAME),$(ECO_CONES)/edits.tcl eco/eco.tcl eco/scan_insert.tcl \
  $(ECO_BASE)/6_final.odb $(ECO_BASE)/scan_chains.txt $(LAYOUT_CONFIG) $(SDC_FUNC),$(LAYOUT_THREADS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)))
$(BUILD)/stamps/eco_cones_$(ECO_NAME).sha: $(ECO_NETLIST) $(SYNTH_NETLIST) $(ECO_BASE)/6_final.def
$(BUILD)/stamps/eco_layout_$(ECO_NAME).sha: $(ECO_CONES)/edits.tcl

$(ECO_BASE)/6_final.def $(ECO_BASE)/6_final.v $(ECO_BASE)/6_final.odb:
	@echo "eco: $@ is missing, run make layout first"; exit 1

# Copy the sources and apply the patch
$(ECO_DESIGN): $(BUILD)/stamps/eco_sources_$(ECO_NAME).sha
	@rm -rf $(ECO_SOURCES)
	@mkdir -p $(ECO_SOURCES)
	cp -r $(ECO_COPIED) $(ECO_SOURCES)/
	patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	python3 eco/design.py --sources $(ECO_SOURCES) --out $@

eco-sources: $(ECO_DESIGN)

# Synthesize the patched RTL
$(ECO_NETLIST): $(BUILD)/stamps/eco_synth_$(ECO_NAME).sha $(ECO_DESIGN)
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "eco: synthesis of $(words $(RTL_FILES)) patched RTL files"
	@$(call synthesize,$(ECO_SYNTH_DIR),$(SDC_FUNC),$(ECO_RTL_FILES))
	@python3 tests/check_vt_mix.py $(ECO_NETLIST)

eco-synth: $(ECO_NETLIST)

# Find the points that change and write the edits
# The patterns can miss a point whose cone differs in a rare state, so each round
# proves the patched netlist against the new synthesis, and the points that the
# proof shows are copied whole in the next round.
$(ECO_CONES)/edits.tcl: $(BUILD)/stamps/eco_cones_$(ECO_NAME).sha
	@mkdir -p $(@D)
	@: > $(ECO_CONES)/copy.txt
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  echo "eco: cone round $$round"; \
	  python3 eco/cones.py --old-synth $(SYNTH_NETLIST) --new-synth $(ECO_NETLIST) \
	    --routed $(ECO_BASE)/6_final.v --def $(ECO_BASE)/6_final.def \
	    $(addprefix --lib ,$(ECO_LIBS)) --lef $(ECO_LIBRARY_DIR)/lef/fakeram7_256x256.lef \
	    --lef $(ECO_LIBRARY_DIR)/lef/fakeram_256x64.lef --prefix $(ECO_NAME) --copy-file $(ECO_CONES)/copy.txt $(ECO_REUSE) \
	    --edits $@.new --report $(ECO_CONES)/cones.rpt --netlist $(ECO_CONES)/patched.v || exit 1; \
	  status=0; $(eco_check) $(ECO_NETLIST) $(ECO_CONES)/patched.v $(ECO_CONES)/check || status=$$?; \
	  if [ $$status = 0 ]; then mv $@.new $@; echo "eco: edits proved in round $$round"; exit 0; fi; \
	  if [ $$status != 1 ] || [ ! -s $(ECO_CONES)/check/points.txt ]; then echo "eco: the proof gave no answer"; exit 1; fi; \
	  cat $(ECO_CONES)/check/points.txt >> $(ECO_CONES)/copy.txt; \
	done; \
	echo "eco: edits not proved after $(ECO_ROUNDS) rounds"; exit 1

eco-cones: $(ECO_CONES)/edits.tcl

# Edit, place, repair and route on the routed 1.0 database, then the flow's final report and GDS merge
$(ECO_RESULTS)/6_final.gds: $(BUILD)/stamps/eco_layout_$(ECO_NAME).sha
	@rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(LAYOUT_WORK)/keys/asap7/pme/$(ECO_NAME)
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	PME_START_DB=$(ECO_BASE)/6_final.odb PME_START_CHAINS=$(ECO_BASE)/scan_chains.txt \
	  PME_END_CHAINS=$(ECO_RESULTS)/scan_chains.txt PME_EDITS=$(abspath $(ECO_CONES)/edits.tcl) \
	  PME_ECO_REPORT=$(ECO_REPORTS)/eco.rpt PME_END_DB=$(ECO_RESULTS)/6_1_fill.odb \
	  PME_SDC=$(abspath $(SDC_FUNC)) PME_ECO_DIR=$(abspath eco) \
	  PME_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) PME_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) PME_ECO_NAME=$(ECO_NAME) \
	  $(ECO_LAYOUT_MAKE) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_BASE)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_BASE)/power_sources.toml $(ECO_RESULTS)/power_sources.toml
	$(ECO_LAYOUT_MAKE) do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory layout-def LAYOUT_VARIANT=$(ECO_NAME) LAYOUT_STAGE=6_final

eco-layout: $(ECO_RESULTS)/6_final.gds

eco: eco-layout

# Bench and unknown-output check of the patched sources
eco-sim: $(ECO_DESIGN)
	$(MAKE) --no-print-directory sim RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILES="$(addprefix $(ECO_SOURCES)/,$(BENCH_FILES))" \
	  SIM_DIR=$(ECO_DIR)/sim

# Reference model tests and case files of the patched sources
eco-model: $(ECO_DESIGN)
	@cd $(ECO_SOURCES) && for test in tests/model/test_*.py; do echo "eco model: $$test"; python3 $$test || exit 1; done
	cd $(ECO_SOURCES) && python3 -m model.cases --check

# Sign-off groups of the ECO that need only the sources
eco-bench-signoff: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/pme_$(ECO_NAME)_bench

# Placement picture of the new cells for the run record
eco-picture:
	python3 eco/picture.py --def $(ECO_RESULTS)/6_final.def --eco-report $(ECO_REPORTS)/eco.rpt \
	  --cones-report $(ECO_CONES)/cones.rpt --out runs/$(ECO_NAME)_cells.png \
	  --title "ECO $(ECO_NAME): new cells"
