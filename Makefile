# ==============================================================================
# Makefile        Cloudberry-SRE physical flow up to placement
# ==============================================================================

FLOW_BUILD ?= build/flow
THREADS    ?= 6
YOSYS      ?= yosys
OPENROAD   ?= openroad

PACKAGES   := rtl/sre_pkg.sv rtl/sre_resize_pkg.sv
RTL_FILES  ?= $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
SETTINGS   := flow/settings.tcl
SDC        := constraints/sre_func.sdc constraints/sre_shift.sdc

export FLOW_BUILD RTL_FILES THREADS

.SECONDARY:
.PHONY: image ci all synth floorplan macros pins pdn global_place spares scan place ci-flow check clean FORCE
all: place

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage reads the checkpoint of the one before. Its inputs are hashed into
# a stamp that is rewritten only when they change, so a stage reruns on a
# change of content and not of time.
STAGES := floorplan macros pins pdn global_place spares scan detail_place

previous_floorplan    := synth/sre.v
previous_macros       := floorplan/sre.odb
previous_pins         := macros/sre.odb
previous_pdn          := pins/sre.odb
previous_global_place := pdn/sre.odb
previous_spares       := global_place/sre.odb
previous_scan         := spares/sre.odb
previous_detail_place := scan/sre.odb

timed_floorplan       := $(SDC)
timed_global_place    := $(SDC)
timed_detail_place    := $(SDC)

define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) $(SETTINGS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(FLOW_BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl)

$(FLOW_BUILD)/synth/sre.v: $(FLOW_BUILD)/synth/inputs.sha
	$(YOSYS) -q -l $(FLOW_BUILD)/synth/synth.log -c flow/synth.tcl

define stage_stamp
$(FLOW_BUILD)/$(1)/inputs.sha: $(FLOW_BUILD)/$(previous_$(1)) FORCE
	$$(call stamp,$(FLOW_BUILD)/$(previous_$(1)) flow/$(1).tcl $(timed_$(1)))
endef
$(foreach stage,$(STAGES),$(eval $(call stage_stamp,$(stage))))

$(FLOW_BUILD)/%/sre.odb: $(FLOW_BUILD)/%/inputs.sha
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(FLOW_BUILD)/$*/$*.log flow/$*.tcl

synth:        $(FLOW_BUILD)/synth/sre.v
floorplan:    $(FLOW_BUILD)/floorplan/sre.odb
macros:       $(FLOW_BUILD)/macros/sre.odb
pins:         $(FLOW_BUILD)/pins/sre.odb
pdn:          $(FLOW_BUILD)/pdn/sre.odb
global_place: $(FLOW_BUILD)/global_place/sre.odb
spares:       $(FLOW_BUILD)/spares/sre.odb
scan:         $(FLOW_BUILD)/scan/sre.odb
place:        $(FLOW_BUILD)/detail_place/sre.odb

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Picture of the placed block, committed as doc/images/sre_placed.png
image: place
	$(OPENROAD) -python -exit scripts/layout_image.py $(FLOW_BUILD)/detail_place/sre.odb doc/images/sre_placed.png

# Landing checks named in the README
ci:
	scripts/run_ci.sh

ci-flow: global_place
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(FLOW_BUILD)/global_place/sre.odb

# Before repair, so that utilization is still the starting one
check: scan
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(FLOW_BUILD)/scan/sre.odb

clean:
	rm -rf $(FLOW_BUILD)
