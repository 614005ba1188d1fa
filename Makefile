DESIGN := fpr_engine
BUILD_DIR ?= build/$(DESIGN)
THREADS ?= 4
SYNTH_SCRIPT ?= flow/synth/synth.tcl
SDC ?= flow/constraints/fpr_engine_func.sdc
MODE_SDCS := flow/constraints/fpr_engine_func.sdc flow/constraints/fpr_engine_shift.sdc
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

export BUILD_DIR THREADS SDC FLOW_HOME PDK_ROOT
export TMPDIR := /tmp

STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports
SCRIPTS := flow/scripts
SETTINGS := $(SCRIPTS)/settings.tcl
OPENROAD := openroad -no_init -exit

SRAM_LEFS := $(foreach size,256x48 1024x64 1024x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
LAYOUT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

# Inputs of each stage. A stage reruns when the content of its inputs
# changes, never for a date alone.
INPUTS_synth := $(sort $(wildcard rtl/*.sv)) $(SYNTH_SCRIPT)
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

all: report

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

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	SYNTH_DIR=$(BUILD_DIR) yosys -q -l $(LOGS)/1_synth.log -c $(SYNTH_SCRIPT)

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

# the check must fail on a mirrored band buffer, a pin on the wrong edge, a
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
