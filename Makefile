DESIGN := fpr_engine
BUILD_DIR ?= build/$(DESIGN)
# releases 1.0 to 1.3 are built at 8 threads, and a stage repeats exactly
# only at the count that it ran with
THREADS ?= 8
RELEASE_SETTINGS ?=
SYNTH_SRC ?=
SYNTH_SCRIPT ?= flow/synth/synth.tcl
SDC ?= flow/constraints/fpr_engine_func.sdc
MODE_SDCS := flow/constraints/fpr_engine_func.sdc flow/constraints/fpr_engine_shift.sdc
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

export BUILD_DIR THREADS SDC FLOW_HOME PDK_ROOT RELEASE_SETTINGS
export TMPDIR := /tmp

STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports
SCRIPTS := flow/scripts
SETTINGS := $(SCRIPTS)/settings.tcl $(RELEASE_SETTINGS)
OPENROAD := openroad -no_init -exit

SRAM_LEFS := $(foreach size,256x48 1024x64 1024x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
LAYOUT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

# Inputs of each stage. A stage reruns when the content of its inputs
# changes, never for a date alone.
INPUTS_synth := $(sort $(wildcard $(SYNTH_SRC)rtl/*.sv)) $(SYNTH_SCRIPT)
INPUTS_floorplan := $(BUILD_DIR)/1_synth.v $(SDC) $(SETTINGS) $(SCRIPTS)/floorplan.tcl
INPUTS_scan := $(BUILD_DIR)/2_floorplan.odb $(SDC) $(SETTINGS) $(SCRIPTS)/scan.tcl
INPUTS_pdn := $(BUILD_DIR)/3_scan.odb $(SDC) $(SETTINGS) $(SCRIPTS)/pdn.tcl
INPUTS_global := $(BUILD_DIR)/3_pdn.odb $(SDC) $(SETTINGS) $(SCRIPTS)/place.tcl
INPUTS_stitch := $(BUILD_DIR)/4_1_global.odb $(SDC) $(SETTINGS) $(SCRIPTS)/stitch.tcl
INPUTS_resize := $(BUILD_DIR)/4_2_stitch.odb $(SDC) $(SETTINGS) $(SCRIPTS)/resize.tcl
INPUTS_report := $(BUILD_DIR)/4_place.odb $(SDC) $(SETTINGS) $(SCRIPTS)/report.tcl $(SCRIPTS)/layout_image.py
INPUTS_ci := $(BUILD_DIR)/4_place.odb $(MODE_SDCS) $(SETTINGS) $(SCRIPTS)/ci_checks.tcl

.PHONY: all synth floorplan scan pdn place report ci-flow check-ci-bad check-floorplan check-floorplan-bad clean FORCE
.DELETE_ON_ERROR:

all: report gds

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
report: $(REPORTS)/4_place_timing.rpt

FORCE:

# the stamp holds the hash of the inputs and is replaced only when it differs
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(INPUTS_$*); echo "threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# inputs that a stage makes are built before its stamp is taken
$(STAMPS)/floorplan.sum: $(BUILD_DIR)/1_synth.v
$(STAMPS)/scan.sum: $(BUILD_DIR)/2_floorplan.odb
$(STAMPS)/pdn.sum: $(BUILD_DIR)/3_scan.odb
$(STAMPS)/global.sum: $(BUILD_DIR)/3_pdn.odb
$(STAMPS)/stitch.sum: $(BUILD_DIR)/4_1_global.odb
$(STAMPS)/resize.sum: $(BUILD_DIR)/4_2_stitch.odb
$(STAMPS)/report.sum $(STAMPS)/ci.sum: $(BUILD_DIR)/4_place.odb

# SYNTH_SRC names a folder of patched copies, which a later release reads
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
ifeq ($(SYNTH_SRC),)
	SYNTH_DIR=$(BUILD_DIR) yosys -q -l $(LOGS)/1_synth.log -c $(SYNTH_SCRIPT)
else
	cd $(SYNTH_SRC) && SYNTH_DIR=$(abspath $(BUILD_DIR)) yosys -q -l $(abspath $(LOGS))/1_synth.log \
	  -c $(abspath $(SYNTH_SCRIPT))
endif

define stage
$(BUILD_DIR)/$(1): $(STAMPS)/$(2).sum
	@mkdir -p $(LOGS)
	$(OPENROAD) $(SCRIPTS)/$(3) > $(LOGS)/$(basename $(1)).log 2>&1 || { tail -20 $(LOGS)/$(basename $(1)).log; exit 1; }
	@grep -h "^floorplan:\|^scan\|^\[ERROR" $(LOGS)/$(basename $(1)).log || true
endef

$(eval $(call stage,2_floorplan.odb,floorplan,floorplan.tcl))
$(eval $(call stage,3_scan.odb,scan,scan.tcl))
$(eval $(call stage,3_pdn.odb,pdn,pdn.tcl))
$(eval $(call stage,4_1_global.odb,global,place.tcl))
$(eval $(call stage,4_2_stitch.odb,stitch,stitch.tcl))
$(eval $(call stage,4_place.odb,resize,resize.tcl))

$(REPORTS)/4_place_timing.rpt: $(STAMPS)/report.sum
	@mkdir -p $(LOGS)
	$(OPENROAD) $(SCRIPTS)/report.tcl > $(LOGS)/4_report.log 2>&1 || { tail -20 $(LOGS)/4_report.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(SCRIPTS)/layout_image.py \
	  -rd def_file=$(BUILD_DIR)/4_place.def -rd lefs="$(LAYOUT_LEFS)" -rd image=$(REPORTS)/4_place.png
	@cat $(REPORTS)/4_place_timing.rpt $(REPORTS)/4_place_channels.rpt

# CI: the flow through placement, held to the constraints of every mode, with
# legal macros and every supply pin on the grid
ci-flow: $(BUILD_DIR)/ci.ok

$(BUILD_DIR)/ci.ok: $(STAMPS)/ci.sum
	@for sdc in $(MODE_SDCS); do \
	  log=$(LOGS)/4_ci_checks_$$(basename $$sdc .sdc).log; \
	  SDC=$$sdc $(OPENROAD) $(SCRIPTS)/ci_checks.tcl > $$log 2>&1; \
	  grep "^PASS\|^FAIL\|^ci checks" $$log; \
	  grep -q "^ci checks passed" $$log || exit 1; \
	done
	@touch $@

# the CI checks must fail on overlapping macros, a floating supply pin and
# a constraint on a missing port
check-ci-bad: $(BUILD_DIR)/4_place.odb
	@mkdir -p $(BUILD_DIR)/bad_ci
	ODB=$(BUILD_DIR)/4_place.odb BAD_ODB=$(BUILD_DIR)/bad_ci/4_place.odb $(OPENROAD) tests/cases/bad_ci.tcl > $(LOGS)/bad_ci.log 2>&1
	@if BUILD_DIR=$(BUILD_DIR)/bad_ci SDC=tests/cases/bad_names.sdc $(OPENROAD) $(SCRIPTS)/ci_checks.tcl > $(LOGS)/check_ci_bad.log 2>&1; then \
	  echo "ci_checks passed a bad placement"; exit 1; \
	else \
	  grep "^FAIL" $(LOGS)/check_ci_bad.log; echo "ci_checks failed the bad placement, as it must"; \
	fi

check-floorplan: $(BUILD_DIR)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a mirrored band buffer, a pin on the wrong edge, two
# pins swapped (which breaks the order where a release keeps one), a
# cell in a keep-out, a chain ending on a synchronizer and a TopMetal2 shape
check-floorplan-bad: $(BUILD_DIR)/4_place.odb
	ODB=$(BUILD_DIR)/4_place.odb BAD_ODB=$(BUILD_DIR)/bad_floorplan.odb $(OPENROAD) tests/cases/bad_floorplan.tcl > $(LOGS)/bad_floorplan.log 2>&1
	@if ODB=$(BUILD_DIR)/bad_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  grep "^FAIL" $(LOGS)/check_floorplan_bad.log; echo "check_floorplan failed the bad floorplan, as it must"; \
	fi

clean:
	rm -rf $(STAMPS) $(LOGS) $(REPORTS) $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.def $(BUILD_DIR)/ci.ok $(BUILD_DIR)/bad_ci
	rm -rf $(BUILD_DIR)/6_final.* $(BUILD_DIR)/*.spef $(VIEWS)

# clock tree, routing and the final layout
INPUTS_cts := $(BUILD_DIR)/4_place.odb $(SDC) $(SETTINGS) $(SCRIPTS)/cts.tcl $(SCRIPTS)/back_end.tcl
INPUTS_cts_repair := $(BUILD_DIR)/4_1_cts.odb $(SDC) $(SETTINGS) $(SCRIPTS)/cts_repair.tcl $(SCRIPTS)/back_end.tcl
INPUTS_grt := $(BUILD_DIR)/4_cts.odb $(SDC) $(SETTINGS) $(SCRIPTS)/grt.tcl $(SCRIPTS)/back_end.tcl
INPUTS_drt := $(BUILD_DIR)/5_1_grt.odb $(SDC) $(SETTINGS) $(SCRIPTS)/drt.tcl $(SCRIPTS)/back_end.tcl
INPUTS_route_repair := $(BUILD_DIR)/5_2_route.odb $(SDC) $(SETTINGS) $(SCRIPTS)/extract.tcl \
  $(SCRIPTS)/route_repair.tcl $(SCRIPTS)/back_end.tcl $(SCRIPTS)/drv_misses.tcl
INPUTS_eco := $(BUILD_DIR)/5_3_repair.odb $(SDC) $(SETTINGS) $(SCRIPTS)/extract.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/back_end.tcl \
  $(SCRIPTS)/drv_misses.tcl
INPUTS_final := $(BUILD_DIR)/5_4_eco.odb $(MODE_SDCS) $(SETTINGS) $(SCRIPTS)/final.tcl $(SCRIPTS)/extract.tcl \
  $(SCRIPTS)/timing.tcl $(SCRIPTS)/back_end.tcl $(SCRIPTS)/stream.py $(SCRIPTS)/layout_image.py
SPEF_CORNERS := slow typ fast
INPUTS_views := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds \
  $(foreach corner,$(SPEF_CORNERS),$(BUILD_DIR)/6_final_$(corner).spef) $(MODE_SDCS) $(SETTINGS) \
  $(SCRIPTS)/views.tcl $(SCRIPTS)/sdc_views.tcl $(SCRIPTS)/timing_views.tcl

VIEWS := $(BUILD_DIR)/views
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach size,256x48 1024x64 1024x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_$(size)_c2_bm_bist.gds)

.PHONY: cts grt route eco final gds views

cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_3_repair.odb
eco: $(BUILD_DIR)/5_4_eco.odb
final gds: $(BUILD_DIR)/6_final.gds
views: $(VIEWS)/$(DESIGN).lef

$(STAMPS)/cts.sum: $(BUILD_DIR)/4_place.odb
$(STAMPS)/cts_repair.sum: $(BUILD_DIR)/4_1_cts.odb
$(STAMPS)/grt.sum: $(BUILD_DIR)/4_cts.odb
$(STAMPS)/drt.sum: $(BUILD_DIR)/5_1_grt.odb
$(STAMPS)/route_repair.sum: $(BUILD_DIR)/5_2_route.odb
$(STAMPS)/eco.sum: $(BUILD_DIR)/5_3_repair.odb
$(STAMPS)/final.sum: $(BUILD_DIR)/5_4_eco.odb
$(STAMPS)/views.sum: $(BUILD_DIR)/6_final.gds

define back_stage
$(BUILD_DIR)/$(1): $(STAMPS)/$(2).sum
	@mkdir -p $(LOGS)
	$(OPENROAD) $(SCRIPTS)/$(2).tcl > $(LOGS)/$(basename $(1)).log 2>&1 || { tail -20 $(LOGS)/$(basename $(1)).log; exit 1; }
	@cat $(addprefix $(REPORTS)/,$(3))
endef

$(eval $(call back_stage,4_1_cts.odb,cts,4_cts_macro_clock.rpt 4_cts_tree.rpt))
$(eval $(call back_stage,4_cts.odb,cts_repair,4_cts_timing.rpt 4_cts_cells.rpt))
$(eval $(call back_stage,5_1_grt.odb,grt,5_grt_timing.rpt 5_grt_cells.rpt))
$(eval $(call back_stage,5_2_route.odb,drt,5_route_summary.rpt))

# repair on the parasitics extracted from the routed layout
$(BUILD_DIR)/5_3_repair.odb: $(STAMPS)/route_repair.sum
	@mkdir -p $(LOGS)
	EXTRACT_STAGE=5_2_route $(OPENROAD) $(SCRIPTS)/extract.tcl > $(LOGS)/5_2_extract.log 2>&1 || { tail -20 $(LOGS)/5_2_extract.log; exit 1; }
	$(OPENROAD) $(SCRIPTS)/route_repair.tcl > $(LOGS)/5_3_repair.log 2>&1 || { tail -20 $(LOGS)/5_3_repair.log; exit 1; }
	@cat $(REPORTS)/5_repair_unrepaired.rpt $(REPORTS)/5_repair_summary.rpt

# ECO: the last slew and capacitance misses, in rounds, each on the
# extracted parasitics of the layout before it, until none is left
ECO_ROUNDS := 1 2 3 4

$(BUILD_DIR)/5_4_eco.odb: $(STAMPS)/eco.sum
	@mkdir -p $(LOGS)
	EXTRACT_STAGE=5_3_repair $(OPENROAD) $(SCRIPTS)/extract.tcl > $(LOGS)/5_3_extract.log 2>&1 || { tail -20 $(LOGS)/5_3_extract.log; exit 1; }
	@rm -f $(REPORTS)/5_eco_summary.rpt; input=5_3_repair; \
	for round in $(ECO_ROUNDS); do \
	  log=$(LOGS)/5_4_eco_$$round.log; \
	  ECO_INPUT=$$input ECO_ROUND=$$round $(OPENROAD) $(SCRIPTS)/eco.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep "^eco:" $$log; \
	  if grep -q "^eco: done" $$log; then break; fi; \
	  EXTRACT_STAGE=5_4_eco $(OPENROAD) $(SCRIPTS)/extract.tcl > $(LOGS)/5_4_extract_$$round.log 2>&1 \
	    || { tail -20 $(LOGS)/5_4_extract_$$round.log; exit 1; }; \
	  input=5_4_eco; \
	done
	@cat $(REPORTS)/5_eco_summary.rpt

# The GDS is streamed from the DEF with the kit's cell and macro layouts.
# The final steps take the build folder as $(1), since the ECO ends with
# them too.
define final_layout
	@mkdir -p $(1)/logs
	BUILD_DIR=$(1) $(OPENROAD) $(SCRIPTS)/final.tcl > $(1)/logs/6_final.log 2>&1 || { tail -20 $(1)/logs/6_final.log; exit 1; }
	BUILD_DIR=$(1) EXTRACT_STAGE=6_final $(OPENROAD) $(SCRIPTS)/extract.tcl > $(1)/logs/6_extract.log 2>&1 \
	  || { tail -20 $(1)/logs/6_extract.log; exit 1; }
	@for sdc in $(MODE_SDCS); do \
	  log=$(1)/logs/6_timing_$$(basename $$sdc .sdc).log; \
	  BUILD_DIR=$(1) SDC=$$sdc $(OPENROAD) $(SCRIPTS)/timing.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	klayout -zz -r $(SCRIPTS)/stream.py -rd design=$(DESIGN) -rd def_file=$(1)/6_final.def \
	  -rd tech_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt -rd map_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -rd lefs="$(LAYOUT_LEFS)" -rd gds_files="$(KIT_GDS)" -rd gds_file=$(1)/6_final.gds > $(1)/logs/6_stream.log 2>&1 \
	  || { tail -20 $(1)/logs/6_stream.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(SCRIPTS)/layout_image.py \
	  -rd def_file=$(1)/6_final.def -rd lefs="$(LAYOUT_LEFS)" -rd image=$(1)/reports/6_final.png
	@cat $(1)/reports/6_final_cells.rpt $(1)/reports/6_final_func_timing.rpt $(1)/reports/6_final_shift_timing.rpt
endef

$(BUILD_DIR)/6_final.gds: $(STAMPS)/final.sum
	$(call final_layout,$(BUILD_DIR))

# The hand-off views: abstract and netlist, the SDC of each mode and a
# timing model at each corner, each in a session of its own (with both
# corners loaded the fast model takes the slow delays). The LEF and the
# models are committed in views/ as copies, so each says where it comes from.
# The models' port timing is tabled in the reports, and an interface without
# arcs fails the views.
define hand_off_views
	@rm -rf $(1)/views; mkdir -p $(1)/logs $(1)/views
	BUILD_DIR=$(1) $(OPENROAD) $(SCRIPTS)/views.tcl > $(1)/logs/7_views.log 2>&1 || { tail -20 $(1)/logs/7_views.log; exit 1; }
	sed -i '1i # generated by make views (flow/scripts/views.tcl); do not edit' $(1)/views/$(DESIGN).lef
	@for sdc in $(MODE_SDCS); do \
	  log=$(1)/logs/7_views_$$(basename $$sdc .sdc).log; \
	  BUILD_DIR=$(1) SDC=$$sdc $(OPENROAD) $(SCRIPTS)/sdc_views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	@for corner in slow fast; do \
	  log=$(1)/logs/7_views_$$corner.log; \
	  BUILD_DIR=$(1) VIEW_CORNER=$$corner $(OPENROAD) $(SCRIPTS)/timing_views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  sed -i '1i /* generated by make views (flow/scripts/timing_views.tcl); do not edit */' $(1)/views/$(DESIGN)_$$corner.lib; \
	done
	@for corner in $(SPEF_CORNERS); do cp $(1)/6_final_$$corner.spef $(1)/views/$(DESIGN)_$$corner.spef; done
	cp $(1)/6_final.gds $(1)/views/$(DESIGN).gds
	@mkdir -p $(1)/reports
	python3 scripts/liberty_summary.py $(1)/views/$(DESIGN)_slow.lib $(1)/views/$(DESIGN)_fast.lib > $(1)/reports/7_views_liberty.rst
	@ls $(1)/views
endef

$(VIEWS)/$(DESIGN).lef: $(STAMPS)/views.sum
	$(call hand_off_views,$(BUILD_DIR))

# after a run that changes the layout: the committed views become copies of
# the built ones, which the sign-off's rebuilt check compares
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib

# Nothing is built here, since a build at another thread count
# would rerun the whole flow.
.PHONY: update-views
update-views:
	@for view in $(COMMITTED_VIEWS); do \
	  test -f $(VIEWS)/$$view || { echo "no $(VIEWS)/$$view: run make views first"; exit 1; }; \
	done
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/

# signoff-own: the project's checks of the targets that signoff does not
# measure, on the final layout unless FINAL_ODB names another database
OWN_DIR := $(BUILD_DIR)/own
FINAL_ODB ?= $(BUILD_DIR)/6_final.odb
FINAL_GDS ?= $(BUILD_DIR)/6_final.gds
OWN_CHECKS := check-scan check-reset-x check-clock-tree check-clock-gating check-outline check-top-metal check-power
OWN_RESULTS := "^PASS\|^FAIL\|^INFO\|^[a-z_]*:"

.PHONY: signoff-own signoff-own-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS))

signoff-own:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "signoff-own: $$(echo $$failed | wc -w) of $(words $(OWN_CHECKS)) checks failed:$$failed"; exit 1; \
	fi; \
	echo "signoff-own: all $(words $(OWN_CHECKS)) checks passed on $(FINAL_ODB)"

signoff-own-bad:
	@for check in $(OWN_CHECKS); do \
	  echo "== $$check-bad"; \
	  $(MAKE) --no-print-directory $$check-bad || exit 1; \
	done

check-scan:
	@ODB=$(FINAL_ODB) scripts/check_scan.sh

check-reset-x:
	@scripts/check_reset_x.sh

check-clock-tree:
	@mkdir -p $(LOGS)
	@ODB=$(FINAL_ODB) $(OPENROAD) scripts/check_clock_tree.tcl > $(LOGS)/check_clock_tree.log 2>&1; status=$$?; \
	  grep $(OWN_RESULTS) $(LOGS)/check_clock_tree.log; exit $$status

check-clock-gating:
	@mkdir -p $(LOGS)
	@ODB=$(FINAL_ODB) $(OPENROAD) scripts/check_clock_gating.tcl > $(LOGS)/check_clock_gating.log 2>&1; status=$$?; \
	  grep $(OWN_RESULTS) $(LOGS)/check_clock_gating.log; exit $$status

check-outline:
	@mkdir -p $(LOGS)
	@ODB=$(FINAL_ODB) $(OPENROAD) scripts/check_outline.tcl > $(LOGS)/check_outline.log 2>&1; status=$$?; \
	  grep $(OWN_RESULTS) $(LOGS)/check_outline.log; exit $$status

check-top-metal:
	@mkdir -p $(LOGS)
	@ODB=$(FINAL_ODB) $(OPENROAD) scripts/check_top_metal.tcl > $(LOGS)/check_top_metal.log 2>&1; status=$$?; \
	  grep $(OWN_RESULTS) $(LOGS)/check_top_metal.log; \
	  $(PYTHON_EXE) scripts/check_top_metal.py $(FINAL_GDS) || status=1; exit $$status

check-power:
	@ODB=$(FINAL_ODB) scripts/check_power.sh

# Each check must fail on its bad input: chains 0 and 1 crossed, a reset
# removed from afe_row_park, two delay cells before one clock pin, 800 flops
# taken off their gates, a core cut to 2:1 with the die a site wider, a
# TopMetal2 obstruction and box, and power figures over both ratios.
define expect_failure
	@if grep -q $(2) $(1); then \
	  echo "$(3) failed the bad input, as it must"; \
	else \
	  cat $(1); echo "$(3) did not fail the bad input"; exit 1; \
	fi
endef

check-scan-bad:
	@mkdir -p $(OWN_DIR)/bad $(LOGS)
	ODB=$(FINAL_ODB) NETLIST=$(OWN_DIR)/bad/scan_netlist.v $(OPENROAD) tests/cases/bad_scan.tcl > $(LOGS)/bad_scan.log 2>&1
	@NETLIST=$(OWN_DIR)/bad/scan_netlist.v WORK_DIR=$(OWN_DIR)/bad/scan scripts/check_scan.sh > $(LOGS)/check_scan_bad.log 2>&1 || true
	$(call expect_failure,$(LOGS)/check_scan_bad.log,"^FAIL scan chain [01] ",check_scan)
	@grep "^FAIL" $(LOGS)/check_scan_bad.log

check-reset-x-bad:
	@rm -rf $(OWN_DIR)/bad/rtl; mkdir -p $(OWN_DIR)/bad/rtl $(LOGS)
	cp rtl/*.sv $(OWN_DIR)/bad/rtl/
	sed -i -f tests/cases/bad_reset_x.sed $(OWN_DIR)/bad/rtl/fpr_row_seq.sv
	@! cmp -s rtl/fpr_row_seq.sv $(OWN_DIR)/bad/rtl/fpr_row_seq.sv || { echo "the sed changed nothing"; exit 1; }
	@RTL_DIR=$(OWN_DIR)/bad/rtl WORK_DIR=$(OWN_DIR)/bad/reset_x scripts/check_reset_x.sh > $(LOGS)/check_reset_x_bad.log 2>&1 || true
	$(call expect_failure,$(LOGS)/check_reset_x_bad.log,"^FAIL afe_row_park",check_reset_x)
	@grep "^FAIL" $(LOGS)/check_reset_x_bad.log

check-clock-tree-bad:
	@mkdir -p $(OWN_DIR)/bad $(LOGS)
	ODB=$(FINAL_ODB) BAD_ODB=$(OWN_DIR)/bad/clock_tree.odb $(OPENROAD) tests/cases/bad_clock_tree.tcl > $(LOGS)/bad_clock_tree.log 2>&1
	@ODB=$(OWN_DIR)/bad/clock_tree.odb $(OPENROAD) scripts/check_clock_tree.tcl > $(LOGS)/check_clock_tree_bad.log 2>&1 || true
	$(call expect_failure,$(LOGS)/check_clock_tree_bad.log,"^FAIL insertion_delay core_clk slow",check_clock_tree)
	@grep "^FAIL" $(LOGS)/check_clock_tree_bad.log

check-clock-gating-bad:
	@mkdir -p $(OWN_DIR)/bad $(LOGS)
	ODB=$(FINAL_ODB) BAD_ODB=$(OWN_DIR)/bad/clock_gating.odb $(OPENROAD) tests/cases/bad_clock_gating.tcl > $(LOGS)/bad_clock_gating.log 2>&1
	@ODB=$(OWN_DIR)/bad/clock_gating.odb $(OPENROAD) scripts/check_clock_gating.tcl > $(LOGS)/check_clock_gating_bad.log 2>&1 || true
	$(call expect_failure,$(LOGS)/check_clock_gating_bad.log,"^FAIL clock_gating",check_clock_gating)
	@grep "^FAIL" $(LOGS)/check_clock_gating_bad.log

check-outline-bad:
	@mkdir -p $(OWN_DIR)/bad $(LOGS)
	ODB=$(FINAL_ODB) BAD_ODB=$(OWN_DIR)/bad/outline.odb $(OPENROAD) tests/cases/bad_outline.tcl > $(LOGS)/bad_outline.log 2>&1
	@ODB=$(OWN_DIR)/bad/outline.odb $(OPENROAD) scripts/check_outline.tcl > $(LOGS)/check_outline_bad.log 2>&1 || true
	$(call expect_failure,$(LOGS)/check_outline_bad.log,"^FAIL outline:",check_outline)
	$(call expect_failure,$(LOGS)/check_outline_bad.log,"^FAIL outline_die",check_outline)
	$(call expect_failure,$(LOGS)/check_outline_bad.log,"^FAIL outline_core",check_outline)
	@grep "^FAIL" $(LOGS)/check_outline_bad.log

check-top-metal-bad:
	@mkdir -p $(OWN_DIR)/bad $(LOGS)
	ODB=$(FINAL_ODB) BAD_ODB=$(OWN_DIR)/bad/top_metal.odb $(OPENROAD) tests/cases/bad_top_metal.tcl > $(LOGS)/bad_top_metal.log 2>&1
	$(PYTHON_EXE) tests/cases/bad_top_metal.py $(FINAL_GDS) $(OWN_DIR)/bad/top_metal.gds
	@ODB=$(OWN_DIR)/bad/top_metal.odb $(OPENROAD) scripts/check_top_metal.tcl > $(LOGS)/check_top_metal_bad.log 2>&1 || true
	@$(PYTHON_EXE) scripts/check_top_metal.py $(OWN_DIR)/bad/top_metal.gds >> $(LOGS)/check_top_metal_bad.log 2>&1 || true
	$(call expect_failure,$(LOGS)/check_top_metal_bad.log,"^FAIL top_metal_obstructions",check_top_metal)
	$(call expect_failure,$(LOGS)/check_top_metal_bad.log,"^FAIL top_metal_gds",check_top_metal)
	@grep "^FAIL" $(LOGS)/check_top_metal_bad.log

check-power-bad:
	@mkdir -p $(LOGS)
	@tclsh scripts/power_ratios.tcl tests/cases/bad_power_figures.txt > $(LOGS)/check_power_bad.log 2>&1 || true
	$(call expect_failure,$(LOGS)/check_power_bad.log,"^FAIL power_idle",check_power)
	$(call expect_failure,$(LOGS)/check_power_bad.log,"^FAIL power_partial",check_power)
	@grep "^FAIL" $(LOGS)/check_power_bad.log

# Release 1.1: the hop hold-off as a functional ECO on the final layout of
# release 1.0, which the stages above build unchanged. The patched RTL and
# bench are copies under the ECO's build folder, with a design file of their
# own, and the ECO's stages keep their stamps there.
ECO_DIR := build/$(DESIGN)_holdoff
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_LOGS := $(ECO_DIR)/logs
ECO_SCRIPTS := flow/eco
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_RUNS := +test=holdoff
ECO_ROUNDS := 1 2 3 4
CELL_LIB_TYP := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

INPUTS_eco_sources := design.json $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO_SCRIPTS)/sources.py
INPUTS_eco_synth := $(ECO_DIR)/design.json eco/rtl.patch $(sort $(wildcard rtl/*.sv)) $(SYNTH_SCRIPT)
INPUTS_eco_base := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(BUILD_DIR)/1_synth.v \
  eco/release_1_0.sha256 $(ECO_SCRIPTS)/check_base.sh
INPUTS_eco_rtl := $(ECO_DIR)/design.json eco/rtl.patch $(sort $(wildcard rtl/*.sv)) $(ECO_SCRIPTS)/registers.tcl
INPUTS_eco_cones := $(BUILD_DIR)/1_synth.v $(ECO_DIR)/1_synth.v $(ECO_DIR)/rtl_old.json $(ECO_DIR)/rtl_new.json \
  $(ECO_SCRIPTS)/cones.py
INPUTS_eco_patch := $(ECO_DIR)/8_0_base.odb $(ECO_DIR)/8_0_patch.tcl $(BUILD_DIR)/reports/scan_chains.txt $(SDC) \
  $(SETTINGS) $(SCRIPTS)/back_end.tcl $(ECO_SCRIPTS)/legalize.tcl $(ECO_SCRIPTS)/patch.tcl
INPUTS_eco_repair := $(ECO_DIR)/8_1_patch.odb $(SDC) $(SETTINGS) $(SCRIPTS)/back_end.tcl $(SCRIPTS)/extract.tcl \
  $(SCRIPTS)/drv_misses.tcl $(ECO_SCRIPTS)/legalize.tcl $(ECO_SCRIPTS)/repair.tcl
INPUTS_eco_final := $(ECO_DIR)/5_4_eco.odb $(MODE_SDCS) $(SETTINGS) $(SCRIPTS)/final.tcl $(SCRIPTS)/extract.tcl \
  $(SCRIPTS)/timing.tcl $(SCRIPTS)/back_end.tcl $(SCRIPTS)/stream.py $(SCRIPTS)/layout_image.py $(ECO_SCRIPTS)/eco_image.py
INPUTS_eco_views := $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds \
  $(foreach corner,$(SPEF_CORNERS),$(ECO_DIR)/6_final_$(corner).spef) $(MODE_SDCS) $(SETTINGS) \
  $(SCRIPTS)/views.tcl $(SCRIPTS)/sdc_views.tcl $(SCRIPTS)/timing_views.tcl

.PHONY: eco-sources eco-synth eco-patch eco-route eco-gds eco-views eco-signoff check-base check-base-bad

eco-sources: $(ECO_DIR)/design.json
eco-synth: $(ECO_DIR)/1_synth.v
eco-patch: $(ECO_DIR)/8_1_patch.odb
eco-route: $(ECO_DIR)/5_4_eco.odb
eco-gds: $(ECO_DIR)/6_final.gds
eco-views: $(ECO_DIR)/views/$(DESIGN).lef

$(ECO_STAMPS)/%.sum: FORCE
	@mkdir -p $(ECO_STAMPS)
	@{ sha256sum $(INPUTS_eco_$*); echo "threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_STAMPS)/synth.sum: $(ECO_DIR)/design.json
$(ECO_STAMPS)/base.sum: $(BUILD_DIR)/6_final.gds
$(ECO_STAMPS)/rtl.sum: $(ECO_DIR)/design.json
$(ECO_STAMPS)/cones.sum: $(BUILD_DIR)/1_synth.v $(ECO_DIR)/1_synth.v $(ECO_DIR)/rtl_new.json
$(ECO_STAMPS)/patch.sum: $(ECO_DIR)/8_0_base.odb $(ECO_DIR)/8_0_patch.tcl
$(ECO_STAMPS)/repair.sum: $(ECO_DIR)/8_1_patch.odb
$(ECO_STAMPS)/final.sum: $(ECO_DIR)/5_4_eco.odb
$(ECO_STAMPS)/views.sum: $(ECO_DIR)/6_final.gds

$(ECO_DIR)/design.json: $(ECO_STAMPS)/sources.sum
	python3 $(ECO_SCRIPTS)/sources.py --out $(ECO_DIR)/src --design $@ $(addprefix --plusarg ,$(ECO_RUNS)) $(ECO_PATCHES)

# the unchanged synthesis script, run in the folder of the patched copies
$(ECO_DIR)/1_synth.v: $(ECO_STAMPS)/synth.sum
	@mkdir -p $(ECO_LOGS)
	cd $(ECO_DIR)/src && SYNTH_DIR=$(abspath $(ECO_DIR)) yosys -q -l $(abspath $(ECO_LOGS))/1_synth.log \
	  -c $(abspath $(SYNTH_SCRIPT))

# the start is release 1.0's final layout, compared with the release run
$(ECO_DIR)/8_0_base.odb: $(ECO_STAMPS)/base.sum
	@mkdir -p $(ECO_LOGS)
	@BASE_DIR=$(BUILD_DIR) $(ECO_SCRIPTS)/check_base.sh > $(ECO_LOGS)/8_0_base.log 2>&1; status=$$?; \
	  cat $(ECO_LOGS)/8_0_base.log; exit $$status
	cp $(BUILD_DIR)/6_final.odb $@

check-base:
	@BASE_DIR=$(BUILD_DIR) $(ECO_SCRIPTS)/check_base.sh

# the check must fail on a DEF with one cell moved by 10 nm
check-base-bad: $(BUILD_DIR)/6_final.gds
	@rm -rf $(ECO_DIR)/bad_base; mkdir -p $(ECO_DIR)/bad_base/reports $(ECO_LOGS)
	cp $(BUILD_DIR)/1_synth.v $(ECO_DIR)/bad_base/
	cp $(BUILD_DIR)/reports/6_final_cells.rpt $(BUILD_DIR)/reports/6_final_func_timing.rpt $(ECO_DIR)/bad_base/reports/
	sed -f tests/cases/bad_base.sed $(BUILD_DIR)/6_final.def > $(ECO_DIR)/bad_base/6_final.def
	@! cmp -s $(BUILD_DIR)/6_final.def $(ECO_DIR)/bad_base/6_final.def || { echo "the sed changed nothing"; exit 1; }
	@BASE_DIR=$(ECO_DIR)/bad_base $(ECO_SCRIPTS)/check_base.sh > $(ECO_LOGS)/check_base_bad.log 2>&1 || true
	$(call expect_failure,$(ECO_LOGS)/check_base_bad.log,"^FAIL base: 6_final.def",check_base)

# Both RTL versions elaborated as synthesis elaborates them, to find the
# registers whose next state changed; the solver settles each input that
# changed only in structure.
$(ECO_DIR)/rtl_new.json: $(ECO_STAMPS)/rtl.sum
	@mkdir -p $(ECO_LOGS)
	RTL_DIR=rtl JSON=$(ECO_DIR)/rtl_old.json yosys -q -l $(ECO_LOGS)/8_0_rtl_old.log -c $(ECO_SCRIPTS)/registers.tcl
	RTL_DIR=$(ECO_DIR)/src/rtl JSON=$@ yosys -q -l $(ECO_LOGS)/8_0_rtl_new.log -c $(ECO_SCRIPTS)/registers.tcl

$(ECO_DIR)/8_0_patch.tcl: $(ECO_STAMPS)/cones.sum
	@mkdir -p $(ECO_DIR)/reports
	python3 $(ECO_SCRIPTS)/cones.py $(BUILD_DIR)/1_synth.v $(ECO_DIR)/1_synth.v $@ --liberty $(CELL_LIB_TYP) \
	  --rtl-old $(ECO_DIR)/rtl_old.json --rtl-new $(ECO_DIR)/rtl_new.json --report $(ECO_DIR)/reports/8_0_cones.rpt
	@head -7 $(ECO_DIR)/reports/8_0_cones.rpt

$(ECO_DIR)/8_1_patch.odb: $(ECO_STAMPS)/patch.sum
	@mkdir -p $(ECO_LOGS)
	BUILD_DIR=$(ECO_DIR) BASE_DIR=$(BUILD_DIR) $(OPENROAD) $(ECO_SCRIPTS)/patch.tcl > $(ECO_LOGS)/8_1_patch.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/8_1_patch.log; exit 1; }
	@grep "^eco:" $(ECO_LOGS)/8_1_patch.log
	@cat $(ECO_DIR)/reports/8_patch_summary.rpt
	python3 $(ECO_SCRIPTS)/frozen_except.py $(ECO_DIR)/reports/8_patch_cells.rpt $(ECO_DIR)/reports/frozen.toml \
	  --start $(BUILD_DIR)/6_final.odb

# after a patch that changes what it adds or removes: the committed [frozen]
# table becomes a copy of the built one, which the rebuilt check compares
.PHONY: update-frozen
update-frozen:
	@test -f $(ECO_DIR)/reports/frozen.toml || { echo "no $(ECO_DIR)/reports/frozen.toml: run make eco-patch first"; exit 1; }
	cp $(ECO_DIR)/reports/frozen.toml signoff/fpr_engine_holdoff.frozen.toml

# Repair rounds on the extracted parasitics, each in a session of its own,
# until no slew, capacitance or hold miss is left. They write the database
# under the name that the final stage reads.
$(ECO_DIR)/5_4_eco.odb: $(ECO_STAMPS)/repair.sum
	@mkdir -p $(ECO_LOGS)
	BUILD_DIR=$(ECO_DIR) EXTRACT_STAGE=8_1_patch $(OPENROAD) $(SCRIPTS)/extract.tcl > $(ECO_LOGS)/8_1_extract.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/8_1_extract.log; exit 1; }
	@rm -f $@; input=8_1_patch; \
	for round in $(ECO_ROUNDS); do \
	  log=$(ECO_LOGS)/8_2_repair_$$round.log; \
	  BUILD_DIR=$(ECO_DIR) ECO_INPUT=$$input ECO_ROUND=$$round $(OPENROAD) $(ECO_SCRIPTS)/repair.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  grep "^eco:" $$log; \
	  if grep -q "^eco: done" $$log; then break; fi; \
	  BUILD_DIR=$(ECO_DIR) EXTRACT_STAGE=5_4_eco $(OPENROAD) $(SCRIPTS)/extract.tcl > $(ECO_LOGS)/8_2_extract_$$round.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/8_2_extract_$$round.log; exit 1; }; \
	  input=5_4_eco; \
	done
	@test -f $@

$(ECO_DIR)/6_final.gds: $(ECO_STAMPS)/final.sum
	$(call final_layout,$(ECO_DIR))
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(ECO_SCRIPTS)/eco_image.py -rd def_file=$(ECO_DIR)/6_final.def \
	  -rd base_def=$(BUILD_DIR)/6_final.def -rd lefs="$(LAYOUT_LEFS)" -rd image=$(ECO_DIR)/reports/6_final_eco.png

# the own checks run with the ECO's folder as BUILD_DIR, where this rule is
# the one above
ifneq ($(BUILD_DIR),$(ECO_DIR))
$(ECO_DIR)/views/$(DESIGN).lef: $(ECO_STAMPS)/views.sum
	$(call hand_off_views,$(ECO_DIR))
endif

# the ECO's sign-off and the project's own checks on its layout
ECO_OWN := BUILD_DIR=$(ECO_DIR) RTL_DIR=$(ECO_DIR)/src/rtl DESIGN_JSON=$(ECO_DIR)/design.json

eco-signoff: eco-gds eco-views
	@status=0; \
	signoff run signoff/fpr_engine_holdoff.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/fpr_engine_holdoff \
	  || status=1; \
	$(MAKE) --no-print-directory signoff-own $(ECO_OWN) || status=1; \
	exit $$status

# Release 1.2: spare cells in the base of the release 1.1 layout, which the
# ECO stages above build unchanged. The function is release 1.1's, so its
# design file, RTL copies and chain listing serve here too.
SPARES_DIR ?= build/$(DESIGN)_spares
# the layout that takes the spares, its check and the nets that they keep off
SPARES_BASE ?= $(ECO_DIR)
SPARES_BASE_CHECK ?= BASE_DIR=$(ECO_DIR) $(SPARES_SCRIPTS)/check_base.sh
SPARES_KEEP_OFF ?= $(SPARES_SCRIPTS)/keep_off.txt
SPARES_STAMPS := $(SPARES_DIR)/stamps
SPARES_LOGS := $(SPARES_DIR)/logs
SPARES_SCRIPTS := flow/spares
SPEC := doc/specification.rst
CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPARE_BOUND = $(shell sed -n 's/^Coverage bound  *\([0-9.]*\) um *$$/\1/p' $(SPEC))

INPUTS_spares_base := $(SPARES_BASE)/6_final.odb $(SPARES_BASE)/6_final.def $(SPARES_BASE)/1_synth.v \
  eco/release_1_1.sha256 $(SPARES_SCRIPTS)/check_base.sh
INPUTS_spares_plan := $(SPARES_DIR)/9_0_base.odb $(SPARES_BASE)/6_final.def $(SPEC) $(SPARES_SCRIPTS)/plan.py \
  $(SPARES_KEEP_OFF)
INPUTS_spares_route := $(SPARES_DIR)/9_0_base.odb $(SPARES_DIR)/9_0_spares.tcl $(SDC) $(SETTINGS) \
  $(SCRIPTS)/back_end.tcl $(SPARES_SCRIPTS)/spares.tcl
INPUTS_spares_check := $(SPARES_DIR)/9_1_spares.odb $(SDC) $(SETTINGS) $(SCRIPTS)/back_end.tcl $(SCRIPTS)/extract.tcl \
  $(SCRIPTS)/drv_misses.tcl $(SPARES_SCRIPTS)/check.tcl
INPUTS_spares_final := $(SPARES_DIR)/5_4_eco.odb $(MODE_SDCS) $(SETTINGS) $(SCRIPTS)/final.tcl $(SCRIPTS)/extract.tcl \
  $(SCRIPTS)/timing.tcl $(SCRIPTS)/back_end.tcl $(SCRIPTS)/stream.py $(SCRIPTS)/layout_image.py $(ECO_SCRIPTS)/eco_image.py
INPUTS_spares_views := $(SPARES_DIR)/6_final.odb $(SPARES_DIR)/6_final.gds \
  $(foreach corner,$(SPEF_CORNERS),$(SPARES_DIR)/6_final_$(corner).spef) $(MODE_SDCS) $(SETTINGS) \
  $(SCRIPTS)/views.tcl $(SCRIPTS)/sdc_views.tcl $(SCRIPTS)/timing_views.tcl
INPUTS_spares_tables := $(SPARES_DIR)/6_final.odb $(SPARES_DIR)/6_final_slow.spef $(SDC) $(SETTINGS) \
  $(SCRIPTS)/back_end.tcl $(SPARES_SCRIPTS)/tables.tcl

.PHONY: spares-base spares-plan spares-route spares-check spares-gds spares-views spares-tables spares-signoff \
  update-spares check-spares check-spares-bad check-spares-base check-spares-base-bad

spares-base: $(SPARES_DIR)/9_0_base.odb
spares-plan: $(SPARES_DIR)/9_0_spares.tcl
spares-route: $(SPARES_DIR)/9_1_spares.odb
spares-check: $(SPARES_DIR)/5_4_eco.odb
spares-gds: $(SPARES_DIR)/6_final.gds
spares-views: $(SPARES_DIR)/views/$(DESIGN).lef
spares-tables: $(SPARES_DIR)/reports/spare_clocks.txt

$(SPARES_STAMPS)/%.sum: FORCE
	@mkdir -p $(SPARES_STAMPS)
	@{ sha256sum $(INPUTS_spares_$*); echo "threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPARES_STAMPS)/base.sum: $(SPARES_BASE)/6_final.gds
$(SPARES_STAMPS)/plan.sum: $(SPARES_DIR)/9_0_base.odb
$(SPARES_STAMPS)/route.sum: $(SPARES_DIR)/9_0_spares.tcl
$(SPARES_STAMPS)/check.sum: $(SPARES_DIR)/9_1_spares.odb
$(SPARES_STAMPS)/final.sum: $(SPARES_DIR)/5_4_eco.odb
$(SPARES_STAMPS)/views.sum: $(SPARES_DIR)/6_final.gds
$(SPARES_STAMPS)/tables.sum: $(SPARES_DIR)/6_final.gds

# the start is release 1.1's final layout, compared with its release run
$(SPARES_DIR)/9_0_base.odb: $(SPARES_STAMPS)/base.sum
	@mkdir -p $(SPARES_LOGS)
	@$(SPARES_BASE_CHECK) > $(SPARES_LOGS)/9_0_base.log 2>&1; status=$$?; \
	  cat $(SPARES_LOGS)/9_0_base.log; exit $$status
	cp $(SPARES_BASE)/6_final.odb $@

check-spares-base:
	@BASE_DIR=$(ECO_DIR) $(SPARES_SCRIPTS)/check_base.sh

# the check must fail on a DEF with one cell moved by 10 nm
check-spares-base-bad: $(ECO_DIR)/6_final.gds
	@rm -rf $(SPARES_DIR)/bad_base; mkdir -p $(SPARES_DIR)/bad_base/reports $(SPARES_LOGS)
	cp $(ECO_DIR)/1_synth.v $(SPARES_DIR)/bad_base/
	cp $(ECO_DIR)/reports/6_final_cells.rpt $(ECO_DIR)/reports/6_final_func_timing.rpt $(SPARES_DIR)/bad_base/reports/
	sed -f tests/cases/bad_base.sed $(ECO_DIR)/6_final.def > $(SPARES_DIR)/bad_base/6_final.def
	@! cmp -s $(ECO_DIR)/6_final.def $(SPARES_DIR)/bad_base/6_final.def || { echo "the sed changed nothing"; exit 1; }
	@BASE_DIR=$(SPARES_DIR)/bad_base $(SPARES_SCRIPTS)/check_base.sh > $(SPARES_LOGS)/check_base_bad.log 2>&1 || true
	$(call expect_failure,$(SPARES_LOGS)/check_base_bad.log,"^FAIL base: 6_final.def",check_base)

# clusters on the grid and along the channels, at free sites off clock wiring
$(SPARES_DIR)/9_0_spares.tcl: $(SPARES_STAMPS)/plan.sum
	@mkdir -p $(SPARES_DIR)/reports
	python3 $(SPARES_SCRIPTS)/plan.py $(SPARES_BASE)/6_final.def $@ $(addprefix --lef ,$(CELL_LEF) $(SRAM_LEFS)) \
	  --bound $(SPARE_BOUND) --keep-off $(SPARES_KEEP_OFF) --report $(SPARES_DIR)/reports/9_0_plan.rpt
	@head -7 $(SPARES_DIR)/reports/9_0_plan.rpt

$(SPARES_DIR)/9_1_spares.odb: $(SPARES_STAMPS)/route.sum
	@mkdir -p $(SPARES_LOGS)
	BUILD_DIR=$(SPARES_DIR) $(OPENROAD) $(SPARES_SCRIPTS)/spares.tcl > $(SPARES_LOGS)/9_1_spares.log 2>&1 \
	  || { tail -20 $(SPARES_LOGS)/9_1_spares.log; exit 1; }
	@grep "^spares:" $(SPARES_LOGS)/9_1_spares.log
	@cat $(SPARES_DIR)/reports/9_spares_summary.rpt

# A check round on the extracted parasitics, each corner set in a session
# of its own. It adds nothing: a miss stops the build.
$(SPARES_DIR)/5_4_eco.odb: $(SPARES_STAMPS)/check.sum
	@mkdir -p $(SPARES_LOGS)
	BUILD_DIR=$(SPARES_DIR) EXTRACT_STAGE=9_1_spares $(OPENROAD) $(SCRIPTS)/extract.tcl > $(SPARES_LOGS)/9_1_extract.log 2>&1 \
	  || { tail -20 $(SPARES_LOGS)/9_1_extract.log; exit 1; }
	@status=0; for corner in timing typ; do \
	  log=$(SPARES_LOGS)/9_2_check_$$corner.log; \
	  BUILD_DIR=$(SPARES_DIR) CHECK_STAGE=9_1_spares CHECK_CORNER=$$corner $(OPENROAD) $(SPARES_SCRIPTS)/check.tcl > $$log 2>&1 \
	    || status=1; \
	  grep "^PASS\|^FAIL\|^check:" $$log || { tail -20 $$log; status=1; }; \
	done; exit $$status
	cp $(SPARES_DIR)/9_1_spares.odb $@

$(SPARES_DIR)/6_final.gds: $(SPARES_STAMPS)/final.sum
	$(call final_layout,$(SPARES_DIR))
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(ECO_SCRIPTS)/eco_image.py -rd def_file=$(SPARES_DIR)/6_final.def \
	  -rd base_def=$(SPARES_BASE)/6_final.def -rd lefs="$(LAYOUT_LEFS)" -rd image=$(SPARES_DIR)/reports/6_final_spares.png

ifneq ($(BUILD_DIR),$(SPARES_DIR))
$(SPARES_DIR)/views/$(DESIGN).lef: $(SPARES_STAMPS)/views.sum
	$(call hand_off_views,$(SPARES_DIR))
endif

# the spare listing and each cluster's candidate clock nets, from the
# layout's own slow-corner parasitics
$(SPARES_DIR)/reports/spare_clocks.txt: $(SPARES_STAMPS)/tables.sum
	@mkdir -p $(SPARES_LOGS)
	BUILD_DIR=$(SPARES_DIR) $(OPENROAD) $(SPARES_SCRIPTS)/tables.tcl > $(SPARES_LOGS)/9_3_tables.log 2>&1 \
	  || { tail -20 $(SPARES_LOGS)/9_3_tables.log; exit 1; }
	@grep "^tables:" $(SPARES_LOGS)/9_3_tables.log

# after a run that changes the spares: the committed views and tables
# become copies of the built ones, which the rebuilt check compares
SPARES_VIEWS := $(SPARES_DIR)/views/$(DESIGN)_slow.lib $(SPARES_DIR)/views/$(DESIGN)_fast.lib \
  $(SPARES_DIR)/reports/spare_cells.txt $(SPARES_DIR)/reports/spare_clocks.txt

update-spares:
	@for view in $(SPARES_VIEWS); do \
	  test -f $$view || { echo "no $$view: run make spares-views spares-tables first"; exit 1; }; \
	done
	@mkdir -p views/spares
	cp $(SPARES_VIEWS) views/spares/

# Every point of the standard-cell rows within the specification's bound of
# a spare of each kind. The check must fail on a DEF without one cluster.
check-spares:
	@python3 scripts/check_spares.py $(SPARES_DIR)/6_final.def --spec $(SPEC) --lef $(CELL_LEF)

check-spares-bad: $(SPARES_DIR)/6_final.gds
	@mkdir -p $(SPARES_DIR)/own/bad $(SPARES_LOGS)
	sed -f tests/cases/bad_spares.sed $(SPARES_DIR)/6_final.def > $(SPARES_DIR)/own/bad/6_final.def
	@! cmp -s $(SPARES_DIR)/6_final.def $(SPARES_DIR)/own/bad/6_final.def || { echo "the sed changed nothing"; exit 1; }
	@python3 scripts/check_spares.py $(SPARES_DIR)/own/bad/6_final.def --spec $(SPEC) --lef $(CELL_LEF) \
	  > $(SPARES_LOGS)/check_spares_bad.log 2>&1 || true
	$(call expect_failure,$(SPARES_LOGS)/check_spares_bad.log,"^FAIL spare_coverage",check_spares)
	@grep "^FAIL" $(SPARES_LOGS)/check_spares_bad.log

# release 1.2's sign-off and the project's own checks on its layout
SPARES_OWN := BUILD_DIR=$(SPARES_DIR) RTL_DIR=$(ECO_DIR)/src/rtl DESIGN_JSON=$(ECO_DIR)/design.json \
  CHAINS=$(ECO_DIR)/reports/scan_chains.txt

spares-signoff: spares-gds spares-views spares-tables
	@status=0; \
	signoff run signoff/fpr_engine_spares.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/fpr_engine_spares \
	  || status=1; \
	$(MAKE) --no-print-directory signoff-own $(SPARES_OWN) || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	$(MAKE) --no-print-directory check-spares-bad || status=1; \
	$(MAKE) --no-print-directory check-spares-base-bad || status=1; \
	exit $$status

# Release 1.3: parked rows and the CLIPPED flag, as a metal-only change of
# the release 1.2 layout, which the stages above build unchanged. The patches
# go on release 1.1's patched copies, since release 1.2 has its function.
PC_DIR := build/$(DESIGN)_park_clip
PC_STAMPS := $(PC_DIR)/stamps
PC_LOGS := $(PC_DIR)/logs
PC_SCRIPTS := flow/park_clip
PC_PATCHES := $(ECO_PATCHES) eco/park_clip_rtl.patch eco/park_clip_bench.patch
PC_RUNS := $(ECO_RUNS) +test=park_clip

INPUTS_pc_sources := design.json $(PC_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO_SCRIPTS)/sources.py
INPUTS_pc_synth := $(PC_DIR)/design.json $(PC_PATCHES) $(sort $(wildcard rtl/*.sv)) $(SYNTH_SCRIPT)
INPUTS_pc_base := $(SPARES_DIR)/6_final.odb $(SPARES_DIR)/6_final.def $(SPARES_DIR)/6_final.v \
  eco/release_1_2.sha256 $(PC_SCRIPTS)/check_base.sh
INPUTS_pc_rtl := $(PC_DIR)/design.json $(PC_PATCHES) $(sort $(wildcard rtl/*.sv)) $(ECO_SCRIPTS)/registers.tcl
INPUTS_pc_cones := $(PC_DIR)/10_0_base.odb $(SPARES_DIR)/6_final.v $(PC_DIR)/1_synth.v $(ECO_DIR)/rtl_new.json \
  $(PC_DIR)/rtl_new.json $(PC_SCRIPTS)/netlist.tcl $(PC_SCRIPTS)/cones.py $(ECO_SCRIPTS)/cones.py $(PC_SCRIPTS)/map.py \
  $(PC_SCRIPTS)/avoid.txt
INPUTS_pc_access := $(PC_DIR)/10_0_base.odb $(SPARES_DIR)/6_final.def $(SETTINGS) $(PC_SCRIPTS)/access.tcl \
  $(PC_SCRIPTS)/hold.tcl
INPUTS_pc_route := $(PC_DIR)/10_0_base.odb $(PC_DIR)/10_0_mapped.json $(PC_DIR)/reports/10_0_access.txt \
  $(SPARES_DIR)/6_final.def views/spares/spare_cells.txt views/spares/spare_clocks.txt \
  $(ECO_DIR)/reports/scan_chains.txt $(PC_SCRIPTS)/bind.py $(PC_SCRIPTS)/avoid.py $(PC_SCRIPTS)/avoid.txt $(SETTINGS) \
  $(SCRIPTS)/back_end.tcl $(PC_SCRIPTS)/route.tcl $(PC_SCRIPTS)/route_held.tcl $(PC_SCRIPTS)/hold.tcl
INPUTS_pc_check := $(PC_DIR)/10_1_route.odb $(SDC) $(SETTINGS) $(SCRIPTS)/back_end.tcl $(SCRIPTS)/extract.tcl \
  $(SCRIPTS)/drv_misses.tcl $(SPARES_SCRIPTS)/check.tcl $(PC_SCRIPTS)/fanout.tcl
INPUTS_pc_final := $(PC_DIR)/5_4_eco.odb $(PC_DIR)/reports/binding.txt $(MODE_SDCS) $(SETTINGS) $(SCRIPTS)/final.tcl \
  $(SCRIPTS)/extract.tcl $(SCRIPTS)/timing.tcl $(SCRIPTS)/back_end.tcl $(SCRIPTS)/stream.py $(SCRIPTS)/layout_image.py \
  $(PC_SCRIPTS)/image.py
INPUTS_pc_views := $(PC_DIR)/6_final.odb $(PC_DIR)/6_final.gds \
  $(foreach corner,$(SPEF_CORNERS),$(PC_DIR)/6_final_$(corner).spef) $(MODE_SDCS) $(SETTINGS) \
  $(SCRIPTS)/views.tcl $(SCRIPTS)/sdc_views.tcl $(SCRIPTS)/timing_views.tcl

.PHONY: park-clip-sources park-clip-synth park-clip-base park-clip-cones park-clip-route \
  park-clip-check park-clip-gds park-clip-views park-clip-signoff update-park-clip check-park-clip-base \
  check-park-clip-base-bad check-park-clip-gds check-park-clip-gds-bad park-clip-coverage check-park-clip-fanout-bad

park-clip-sources: $(PC_DIR)/design.json
park-clip-synth: $(PC_DIR)/1_synth.v
park-clip-base: $(PC_DIR)/10_0_base.odb
park-clip-cones: $(PC_DIR)/10_0_mapped.json
park-clip-route: $(PC_DIR)/10_1_route.odb
park-clip-check: $(PC_DIR)/5_4_eco.odb
park-clip-gds: $(PC_DIR)/6_final.gds
park-clip-views: $(PC_DIR)/views/$(DESIGN).lef

$(PC_STAMPS)/%.sum: FORCE
	@mkdir -p $(PC_STAMPS)
	@{ sha256sum $(INPUTS_pc_$*); echo "threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PC_STAMPS)/synth.sum $(PC_STAMPS)/rtl.sum: $(PC_DIR)/design.json
$(PC_STAMPS)/base.sum: $(SPARES_DIR)/6_final.gds
$(PC_STAMPS)/cones.sum: $(PC_DIR)/10_0_base.odb $(PC_DIR)/1_synth.v $(PC_DIR)/rtl_new.json $(ECO_DIR)/rtl_new.json
$(PC_STAMPS)/access.sum: $(PC_DIR)/10_0_base.odb
$(PC_STAMPS)/route.sum: $(PC_DIR)/10_0_mapped.json $(PC_DIR)/reports/10_0_access.txt
$(PC_STAMPS)/check.sum: $(PC_DIR)/10_1_route.odb
$(PC_STAMPS)/final.sum: $(PC_DIR)/5_4_eco.odb
$(PC_STAMPS)/views.sum: $(PC_DIR)/6_final.gds

$(PC_DIR)/design.json: $(PC_STAMPS)/sources.sum
	python3 $(ECO_SCRIPTS)/sources.py --out $(PC_DIR)/src --design $@ $(addprefix --plusarg ,$(PC_RUNS)) $(PC_PATCHES)

$(PC_DIR)/1_synth.v: $(PC_STAMPS)/synth.sum
	@mkdir -p $(PC_LOGS)
	cd $(PC_DIR)/src && SYNTH_DIR=$(abspath $(PC_DIR)) yosys -q -l $(abspath $(PC_LOGS))/1_synth.log \
	  -c $(abspath $(SYNTH_SCRIPT))

# the start is release 1.2's final layout, compared with its release run
$(PC_DIR)/10_0_base.odb: $(PC_STAMPS)/base.sum
	@mkdir -p $(PC_LOGS)
	@BASE_DIR=$(SPARES_DIR) $(PC_SCRIPTS)/check_base.sh > $(PC_LOGS)/10_0_base.log 2>&1; status=$$?; \
	  cat $(PC_LOGS)/10_0_base.log; exit $$status
	cp $(SPARES_DIR)/6_final.odb $@

check-park-clip-base:
	@BASE_DIR=$(SPARES_DIR) $(PC_SCRIPTS)/check_base.sh

# the check must fail on a DEF with one cell moved by 10 nm
check-park-clip-base-bad: $(SPARES_DIR)/6_final.gds
	@rm -rf $(PC_DIR)/bad_base; mkdir -p $(PC_DIR)/bad_base/reports $(PC_LOGS)
	cp $(SPARES_DIR)/6_final.v $(PC_DIR)/bad_base/
	cp $(SPARES_DIR)/reports/6_final_cells.rpt $(SPARES_DIR)/reports/6_final_func_timing.rpt $(PC_DIR)/bad_base/reports/
	sed -f tests/cases/bad_base.sed $(SPARES_DIR)/6_final.def > $(PC_DIR)/bad_base/6_final.def
	@! cmp -s $(SPARES_DIR)/6_final.def $(PC_DIR)/bad_base/6_final.def || { echo "the sed changed nothing"; exit 1; }
	@BASE_DIR=$(PC_DIR)/bad_base $(PC_SCRIPTS)/check_base.sh > $(PC_LOGS)/check_base_bad.log 2>&1 || true
	$(call expect_failure,$(PC_LOGS)/check_base_bad.log,"^FAIL base: 6_final.def",check_base)

$(PC_DIR)/rtl_new.json: $(PC_STAMPS)/rtl.sum
	@mkdir -p $(PC_LOGS)
	RTL_DIR=$(PC_DIR)/src/rtl JSON=$@ yosys -q -l $(PC_LOGS)/10_0_rtl_new.log -c $(ECO_SCRIPTS)/registers.tcl

# The changed registers' logic, taken from the release 1.2 netlist where the
# solver proves a net equal, and mapped onto the spare kinds alone.
$(PC_DIR)/10_0_mapped.json: $(PC_STAMPS)/cones.sum
	@mkdir -p $(PC_DIR)/reports $(PC_LOGS)
	LAYOUT_NETLIST=$(SPARES_DIR)/6_final.v NETLIST_OUT=$(PC_DIR)/10_0_base.v \
	  yosys -q -l $(PC_LOGS)/10_0_netlist.log -c $(PC_SCRIPTS)/netlist.tcl
	python3 $(PC_SCRIPTS)/cones.py $(PC_DIR)/10_0_base.v $(PC_DIR)/1_synth.v $(PC_DIR)/10_0_cones.tcl \
	  --liberty $(CELL_LIB_TYP) --rtl-old $(ECO_DIR)/rtl_new.json --rtl-new $(PC_DIR)/rtl_new.json \
	  --report $(PC_DIR)/reports/10_0_cones.rpt
	python3 $(PC_SCRIPTS)/map.py $(PC_DIR)/10_0_base.v $(PC_DIR)/1_synth.v $(PC_DIR)/10_0_cones.tcl \
	  --liberty $(CELL_LIB_TYP) --work $(PC_DIR)/map --avoid $(PC_SCRIPTS)/avoid.txt --out $@ \
	  --report $(PC_DIR)/reports/10_0_map.rpt
	@cat $(PC_DIR)/reports/10_0_map.rpt

# every spare pin's access with the other nets' wiring held
$(PC_DIR)/reports/10_0_access.txt: $(PC_STAMPS)/access.sum
	@mkdir -p $(PC_DIR)/reports $(PC_LOGS)
	BUILD_DIR=$(PC_DIR) BASE_DEF=$(SPARES_DIR)/6_final.def $(OPENROAD) $(PC_SCRIPTS)/access.tcl \
	  > $(PC_LOGS)/10_0_access.log 2>&1 || { tail -20 $(PC_LOGS)/10_0_access.log; exit 1; }
	@grep "^access:" $(PC_LOGS)/10_0_access.log

# Binding and route in rounds: a spare at a violation that the router cannot
# mend with every other net held is set aside, and the logic bound again.
PC_ROUNDS := 1 2 3 4 5 6
PC_BIND = python3 $(PC_SCRIPTS)/bind.py $(PC_DIR)/10_0_mapped.json $(SPARES_DIR)/6_final.def \
  $(addprefix --lef ,$(CELL_LEF) $(SRAM_LEFS)) --spares views/spares/spare_cells.txt \
  --clocks views/spares/spare_clocks.txt --chains $(ECO_DIR)/reports/scan_chains.txt \
  --access $(PC_DIR)/reports/10_0_access.txt --avoid $(PC_SCRIPTS)/avoid.txt --avoid $(PC_DIR)/reports/10_1_avoid.txt \
  --edits $(PC_DIR)/10_0_binding.tcl --listing $(PC_DIR)/reports/binding.txt \
  --chains-out $(PC_DIR)/reports/scan_chains.txt --frozen $(PC_DIR)/reports/frozen.toml \
  --start $(SPARES_DIR)/6_final.odb --report $(PC_DIR)/reports/10_0_binding.rpt

$(PC_DIR)/10_1_route.odb: $(PC_STAMPS)/route.sum
	@mkdir -p $(PC_LOGS) $(PC_DIR)/reports
	@rm -f $@; : > $(PC_DIR)/reports/10_1_avoid.txt; \
	for round in $(PC_ROUNDS); do \
	  $(PC_BIND) > $(PC_LOGS)/10_0_bind_$$round.log 2>&1 || { cat $(PC_LOGS)/10_0_bind_$$round.log; exit 1; }; \
	  echo "round $$round: $$(head -2 $(PC_DIR)/reports/10_0_binding.rpt | tr '\n' ' ')"; \
	  log=$(PC_LOGS)/10_1_route_$$round.log; \
	  if BUILD_DIR=$(PC_DIR) $(OPENROAD) $(PC_SCRIPTS)/route.tcl > $$log 2>&1; then break; fi; \
	  grep "^route:" $$log; \
	  test -s $(PC_DIR)/reports/10_1_route_drc.rpt || { tail -20 $$log; exit 1; }; \
	  python3 $(PC_SCRIPTS)/avoid.py $(PC_DIR)/reports/10_1_route_drc.rpt $(PC_DIR)/reports/binding.txt \
	    views/spares/spare_cells.txt $(SPARES_DIR)/6_final.def --out $(PC_DIR)/reports/10_1_avoid.txt || exit 1; \
	done; \
	test -f $@ || { echo "no clean route in $(words $(PC_ROUNDS)) rounds"; exit 1; }
	@cat $(PC_DIR)/reports/10_0_binding.rpt $(PC_DIR)/reports/10_1_route.rpt

# a check round on the extracted parasitics, fanout included; it adds nothing
$(PC_DIR)/5_4_eco.odb: $(PC_STAMPS)/check.sum
	@mkdir -p $(PC_LOGS)
	BUILD_DIR=$(PC_DIR) EXTRACT_STAGE=10_1_route $(OPENROAD) $(SCRIPTS)/extract.tcl > $(PC_LOGS)/10_1_extract.log 2>&1 \
	  || { tail -20 $(PC_LOGS)/10_1_extract.log; exit 1; }
	@status=0; for corner in timing typ; do \
	  log=$(PC_LOGS)/10_2_check_$$corner.log; \
	  BUILD_DIR=$(PC_DIR) CHECK_STAGE=10_1_route CHECK_CORNER=$$corner $(OPENROAD) $(SPARES_SCRIPTS)/check.tcl > $$log 2>&1 \
	    || status=1; \
	  grep "^PASS\|^FAIL\|^check:" $$log || { tail -20 $$log; status=1; }; \
	done; \
	BUILD_DIR=$(PC_DIR) CHECK_STAGE=10_1_route $(OPENROAD) $(PC_SCRIPTS)/fanout.tcl > $(PC_LOGS)/10_2_fanout.log 2>&1 \
	  || status=1; \
	grep "^PASS\|^FAIL" $(PC_LOGS)/10_2_fanout.log || { tail -20 $(PC_LOGS)/10_2_fanout.log; status=1; }; \
	exit $$status
	cp $(PC_DIR)/10_1_route.odb $@

$(PC_DIR)/6_final.gds: $(PC_STAMPS)/final.sum
	$(call final_layout,$(PC_DIR))
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(PC_SCRIPTS)/image.py -rd def_file=$(PC_DIR)/6_final.def \
	  -rd binding_file=$(PC_DIR)/reports/binding.txt -rd lefs="$(LAYOUT_LEFS)" -rd image=$(PC_DIR)/reports/6_final_park_clip.png

ifneq ($(BUILD_DIR),$(PC_DIR))
$(PC_DIR)/views/$(DESIGN).lef: $(PC_STAMPS)/views.sum
	$(call hand_off_views,$(PC_DIR))
	cp $(PC_DIR)/reports/binding.txt $(PC_DIR)/reports/scan_chains.txt $(PC_DIR)/views/
endif

# after a run that changes the binding: the committed views, listings and
# [frozen] table become copies of the built ones, which the rebuilt check compares
PC_VIEWS := $(PC_DIR)/views/$(DESIGN)_slow.lib $(PC_DIR)/views/$(DESIGN)_fast.lib \
  $(PC_DIR)/views/binding.txt $(PC_DIR)/views/scan_chains.txt

update-park-clip:
	@for view in $(PC_VIEWS) $(PC_DIR)/reports/frozen.toml; do \
	  test -f $$view || { echo "no $$view: run make park-clip-views first"; exit 1; }; \
	done
	@mkdir -p views/park_clip
	cp $(PC_VIEWS) views/park_clip/
	cp $(PC_DIR)/reports/frozen.toml signoff/fpr_engine_park_clip.frozen.toml

# Only Metal1 to Metal5 and Via1 to Via4 may differ from release 1.2. The
# check must fail on a copy with shapes added on Activ and TopMetal1.
GDS_METAL_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

check-park-clip-gds:
	@mkdir -p $(PC_DIR)/reports
	@$(PYTHON_EXE) scripts/compare_gds.py $(SPARES_DIR)/6_final.gds $(PC_DIR)/6_final.gds $(DESIGN) \
	  --allowed $(GDS_METAL_LAYERS) > $(PC_DIR)/reports/gds_layers.txt 2>&1; status=$$?; \
	  cat $(PC_DIR)/reports/gds_layers.txt; exit $$status

check-park-clip-gds-bad: $(SPARES_DIR)/6_final.gds
	@mkdir -p $(PC_DIR)/own/bad $(PC_LOGS)
	$(PYTHON_EXE) tests/cases/bad_gds.py $(SPARES_DIR)/6_final.gds $(PC_DIR)/own/bad/6_final.gds
	@$(PYTHON_EXE) scripts/compare_gds.py $(SPARES_DIR)/6_final.gds $(PC_DIR)/own/bad/6_final.gds $(DESIGN) \
	  --allowed $(GDS_METAL_LAYERS) > $(PC_LOGS)/check_gds_bad.log 2>&1 || true
	$(call expect_failure,$(PC_LOGS)/check_gds_bad.log,"^FAIL gds_layers",compare_gds)
	@grep "^DIFF\|^FAIL" $(PC_LOGS)/check_gds_bad.log

# The coverage that the spares left unused still give, for the record: the
# release 1.3 DEF without the spares put into use. It reports and does not
# judge, since the bound holds for the full set of release 1.2.
park-clip-coverage: $(PC_DIR)/6_final.gds
	@mkdir -p $(PC_DIR)/own
	@awk 'NR > 2 && $$1 ~ /^spare_/ {print $$1}' $(PC_DIR)/reports/binding.txt > $(PC_DIR)/own/used_spares.txt
	@awk 'NR == FNR {used[$$1] = 1; next} !($$1 == "-" && used[$$2])' $(PC_DIR)/own/used_spares.txt \
	  $(PC_DIR)/6_final.def > $(PC_DIR)/own/unused_spares.def
	@python3 scripts/check_spares.py $(PC_DIR)/own/unused_spares.def --spec $(SPEC) --lef $(CELL_LEF) \
	  | tee $(PC_DIR)/reports/unused_spare_coverage.txt || true

# the fanout check of the check round must fail on a ninth load
check-park-clip-fanout-bad: $(PC_DIR)/5_4_eco.odb
	@mkdir -p $(PC_DIR)/own/bad $(PC_LOGS)
	ODB=$(PC_DIR)/10_1_route.odb BAD_ODB=$(PC_DIR)/own/bad/10_1_fanout.odb $(OPENROAD) tests/cases/bad_fanout.tcl \
	  > $(PC_LOGS)/bad_fanout.log 2>&1
	@BUILD_DIR=$(PC_DIR)/own/bad CHECK_STAGE=10_1_fanout $(OPENROAD) $(PC_SCRIPTS)/fanout.tcl \
	  > $(PC_LOGS)/check_fanout_bad.log 2>&1 || true
	$(call expect_failure,$(PC_LOGS)/check_fanout_bad.log,"^FAIL fanout",fanout)
	@grep "^FAIL" $(PC_LOGS)/check_fanout_bad.log

# release 1.3's sign-off and the project's own checks on its layout
PC_OWN := BUILD_DIR=$(PC_DIR) RTL_DIR=$(PC_DIR)/src/rtl DESIGN_JSON=$(PC_DIR)/design.json \
  CHAINS=$(PC_DIR)/reports/scan_chains.txt

park-clip-signoff: park-clip-gds park-clip-views
	@status=0; \
	signoff run signoff/fpr_engine_park_clip.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  --out build/signoff/fpr_engine_park_clip || status=1; \
	$(MAKE) --no-print-directory signoff-own $(PC_OWN) || status=1; \
	$(MAKE) --no-print-directory check-park-clip-gds || status=1; \
	$(MAKE) --no-print-directory check-park-clip-gds-bad || status=1; \
	$(MAKE) --no-print-directory check-park-clip-base-bad || status=1; \
	$(MAKE) --no-print-directory check-park-clip-fanout-bad || status=1; \
	$(MAKE) --no-print-directory park-clip-coverage || status=1; \
	exit $$status

# Release 2.0: release 1.3's function as a new layout in an outline 15%
# smaller. The stages above run again in a folder of their own, with the
# release's settings read over the shared ones, on a fresh synthesis of
# release 1.3's patched copies. Release 1.2's spare stages then add the
# spares in a second folder, which holds the release's layout.
CP_BASE_DIR := build/$(DESIGN)_compact_base
CP_DIR := build/$(DESIGN)_compact
CP_SETTINGS := flow/compact/settings.tcl
CP_THREADS := 7
CP_FLOW = $(MAKE) --no-print-directory BUILD_DIR=$(CP_BASE_DIR) RELEASE_SETTINGS=$(CP_SETTINGS) \
  THREADS=$(CP_THREADS) SYNTH_SRC=$(PC_DIR)/src/ SPARES_DIR=$(CP_DIR) SPARES_BASE=$(CP_BASE_DIR) \
  SPARES_KEEP_OFF=flow/compact/keep_off.txt SPARES_BASE_CHECK="$(CP_BASE_CHECK)" ECO_ROUNDS="$(CP_ECO_ROUNDS)"

# the ECO rounds of flow/compact/settings.tcl (eco_rounds) and one that judges
CP_ECO_ROUNDS := 1 2 3 4 5 6 7

# the base is built in the same run, so there is no release run to compare
CP_BASE_CHECK := echo base: the layout of $(CP_BASE_DIR), built in this run

# release 1.3's patched copies; make signoff makes them before it starts
CP_SOURCES ?= $(PC_DIR)/design.json

.PHONY: compact-synth compact-place compact-grt compact-route compact-base-gds compact-gds compact-views \
  compact-ci-flow compact-congestion compact-check-floorplan compact-signoff compact-own compact-own-bad update-compact

compact-synth: $(CP_SOURCES)
	$(CP_FLOW) synth

compact-place: $(CP_SOURCES)
	$(CP_FLOW) report

compact-grt: $(CP_SOURCES)
	$(CP_FLOW) grt

compact-route: $(CP_SOURCES)
	$(CP_FLOW) eco

compact-base-gds: $(CP_SOURCES)
	$(CP_FLOW) gds

compact-gds: $(CP_SOURCES)
	$(CP_FLOW) gds spares-gds

compact-views: $(CP_SOURCES)
	$(CP_FLOW) gds spares-gds spares-views spares-tables

# the router's congestion map of the first global route, for its record
compact-congestion: $(CP_SOURCES)
	$(CP_FLOW) grt
	BUILD_DIR=$(CP_BASE_DIR) RELEASE_SETTINGS=$(CP_SETTINGS) THREADS=1 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit flow/compact/congestion.tcl > $(CP_BASE_DIR)/logs/5_grt_congestion.log 2>&1

# CI: the flow through placement and the floorplan and scan targets of 2.0
compact-ci-flow: $(CP_SOURCES)
	$(CP_FLOW) THREADS=4 ci-flow

compact-check-floorplan: $(CP_SOURCES)
	$(CP_FLOW) THREADS=4 check-floorplan

# the own checks on the 2.0 layout, with its settings
CP_OWN := BUILD_DIR=$(CP_DIR) RELEASE_SETTINGS=$(CP_SETTINGS) RTL_DIR=$(PC_DIR)/src/rtl \
  DESIGN_JSON=$(PC_DIR)/design.json CHAINS=$(CP_BASE_DIR)/reports/scan_chains.txt

compact-own:
	@status=0; \
	$(MAKE) --no-print-directory signoff-own $(CP_OWN) || status=1; \
	$(CP_FLOW) check-spares check-floorplan || status=1; \
	exit $$status

# each of them must fail on its bad input
compact-own-bad:
	@status=0; \
	$(MAKE) --no-print-directory signoff-own-bad $(CP_OWN) || status=1; \
	$(CP_FLOW) check-spares-bad check-floorplan-bad || status=1; \
	exit $$status

compact-signoff: compact-views
	@status=0; \
	signoff run signoff/fpr_engine_compact.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  --out build/signoff/fpr_engine_compact || status=1; \
	$(MAKE) --no-print-directory compact-own || status=1; \
	$(MAKE) --no-print-directory compact-own-bad || status=1; \
	exit $$status

# after a run that changes the layout: the committed views become copies of
# the built ones, which the rebuilt check compares
CP_VIEWS := $(CP_DIR)/views/$(DESIGN).lef $(CP_DIR)/views/$(DESIGN)_slow.lib $(CP_DIR)/views/$(DESIGN)_fast.lib \
  $(CP_DIR)/reports/spare_cells.txt $(CP_DIR)/reports/spare_clocks.txt $(CP_BASE_DIR)/reports/scan_chains.txt

update-compact:
	@for view in $(CP_VIEWS); do \
	  test -f $$view || { echo "no $$view: run make compact-views first"; exit 1; }; \
	done
	@mkdir -p views/compact
	cp $(CP_VIEWS) views/compact/

# the whole sign-off of releases 1.0 to 1.3: every stage from a clean
# checkout to the GDS and the views, the signoff command in full, then the
# project's own checks, for release 1.0, the ECO of release 1.1, the spares of
# release 1.2 and the metal-only change of release 1.3
.PHONY: signoff signoff-releases
RELEASE_THREADS := 8

signoff-releases: gds views
	@status=0; \
	signoff run signoff/fpr_engine.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/fpr_engine || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory spares-signoff || status=1; \
	$(MAKE) --no-print-directory park-clip-signoff || status=1; \
	exit $$status

# Releases 1.0 to 1.3 and release 2.0 side by side, each at its own thread
# count. Release 1.3's patched copies, which both read, are made first.
SIGNOFF_LOGS := build/logs

signoff: $(PC_DIR)/design.json
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "releases 1.0 to 1.3 in $(SIGNOFF_LOGS)/signoff_releases.log, release 2.0 in $(SIGNOFF_LOGS)/signoff_compact.log"
	@status=0; \
	$(MAKE) --no-print-directory signoff-releases THREADS=$(RELEASE_THREADS) > $(SIGNOFF_LOGS)/signoff_releases.log 2>&1 & \
	releases=$$!; \
	$(MAKE) --no-print-directory compact-signoff CP_SOURCES= > $(SIGNOFF_LOGS)/signoff_compact.log 2>&1 & \
	compact=$$!; \
	wait $$releases || status=1; \
	wait $$compact || status=1; \
	grep -h "^SIGNOFF\|^signoff-own\|failed the bad input\|did not fail\|Error" \
	  $(SIGNOFF_LOGS)/signoff_releases.log $(SIGNOFF_LOGS)/signoff_compact.log; \
	exit $$status

SIGNOFF_CORES ?= 8

# --record writes the run's figures to runs/signoff.csv, after a change that
# moves them
SIGNOFF_FLAGS ?=
