# ==============================================================================
# Makefile        Cloudberry-SRE physical flow from RTL to GDS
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
.PHONY: image feeds ci signoff all synth floorplan macros pins pdn global_place spares scan place \
        cts post_cts global_route route extract eco fill final ci-flow check clean FORCE
all: place

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage reads the checkpoint of the one before. Its inputs are hashed into
# a stamp that is rewritten only when they change, so a stage reruns on a
# change of content and not of time.
STAGES := floorplan macros pins pdn global_place spares scan detail_place \
          cts post_cts global_route detail_route antenna extract eco fill final

# The ECO stage repairs on the extracted parasitics and reroutes only the
# nets that it touched (runs/closure.rst, e03).

previous_floorplan    := synth/sre.v
previous_macros       := floorplan/sre.odb
previous_pins         := macros/sre.odb
previous_pdn          := pins/sre.odb
previous_global_place := pdn/sre.odb
previous_spares       := global_place/sre.odb
previous_scan         := spares/sre.odb
previous_detail_place := scan/sre.odb
previous_cts          := detail_place/sre.odb
previous_post_cts     := cts/sre.odb
previous_global_route := post_cts/sre.odb
previous_detail_route := global_route/sre.odb
previous_antenna      := detail_route/sre.odb
previous_extract      := antenna/sre.odb
previous_eco          := extract/sre.odb
previous_fill         := eco/sre.odb
previous_final        := fill/sre.odb

timed_floorplan       := $(SDC)
timed_global_place    := $(SDC)
timed_detail_place    := $(SDC)
timed_cts             := $(SDC)
timed_post_cts        := $(SDC)
timed_global_route    := $(SDC)
timed_eco             := $(SDC)

sourced_cts           := scripts/clock_report.tcl
sourced_post_cts      := scripts/clock_report.tcl
sourced_global_route  := scripts/clock_report.tcl
sourced_eco           := scripts/clock_report.tcl scripts/rebuffer_chains.tcl
sourced_final         := scripts/def_to_gds.py

# B0's placement takes rebuffer chains out with the shared procedure; C0
# and D0 use the one in their settings
b0_sourced_detail_place := scripts/rebuffer_chains.tcl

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
	$$(call stamp,$(FLOW_BUILD)/$(previous_$(1)) flow/$(1).tcl $(timed_$(1)) $(sourced_$(1)) $(b0_sourced_$(1)))
endef
$(foreach stage,$(STAGES),$(eval $(call stage_stamp,$(stage))))

$(FLOW_BUILD)/%/sre.odb: $(FLOW_BUILD)/%/inputs.sha
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(FLOW_BUILD)/$*/$*.log flow/$*.tcl

# Two ECO rounds, the second on the extraction of the first: on f06 the
# first left the clock spread at 0.608 ns and the second took it to 0.545
$(FLOW_BUILD)/eco/sre.odb: $(FLOW_BUILD)/eco/inputs.sha
	ECO_INPUT=extract ECO_OUTPUT=eco/round1 \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(FLOW_BUILD)/eco/round1.log flow/eco.tcl
	ECO_INPUT=eco/round1 ECO_OUTPUT=eco \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(FLOW_BUILD)/eco/eco.log flow/eco.tcl

synth:        $(FLOW_BUILD)/synth/sre.v
floorplan:    $(FLOW_BUILD)/floorplan/sre.odb
macros:       $(FLOW_BUILD)/macros/sre.odb
pins:         $(FLOW_BUILD)/pins/sre.odb
pdn:          $(FLOW_BUILD)/pdn/sre.odb
global_place: $(FLOW_BUILD)/global_place/sre.odb
spares:       $(FLOW_BUILD)/spares/sre.odb
scan:         $(FLOW_BUILD)/scan/sre.odb
place:        $(FLOW_BUILD)/detail_place/sre.odb
cts:          $(FLOW_BUILD)/cts/sre.odb
post_cts:     $(FLOW_BUILD)/post_cts/sre.odb
global_route: $(FLOW_BUILD)/global_route/sre.odb
route:        $(FLOW_BUILD)/antenna/sre.odb
extract:      $(FLOW_BUILD)/extract/sre.odb
eco:          $(FLOW_BUILD)/eco/sre.odb
fill:         $(FLOW_BUILD)/fill/sre.odb
final:        $(FLOW_BUILD)/final/sre.odb

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Picture of the placed block, committed as doc/images/sre_placed.png
image: place
	$(OPENROAD) -python -exit scripts/layout_image.py $(FLOW_BUILD)/detail_place/sre.odb doc/images/sre_placed.png

# Feed points of the IR-drop check, committed as signoff/sre_feeds.toml
feeds: pdn
	$(OPENROAD) -python -exit scripts/feed_points.py $(FLOW_BUILD)/pdn/sre.odb signoff/sre_feeds.toml

# Landing checks named in the README
ci:
	scripts/run_ci.sh

# Whole flow, the sign-off run and the own checks; hours, outside CI
signoff:
	scripts/run_signoff.sh

ci-flow: global_place
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(FLOW_BUILD)/global_place/sre.odb

# Before repair, so that utilization is still the starting one
check: scan
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(FLOW_BUILD)/scan/sre.odb

clean:
	rm -rf $(FLOW_BUILD)

# ------------------------------------------------------------------------------
# Revision B1
# ------------------------------------------------------------------------------

# B1 is the B0 layout with the eco/ patches built in metal from spare cells.
# The patched RTL goes through the same synthesis, as the reference for
# equivalence, and the ECO stage starts from the B0 final database.
B1_BUILD  ?= build/b1
B0_FINAL  ?= $(FLOW_BUILD)/final/sre.odb
B1_RTL     = $(addprefix $(B1_BUILD)/,$(PACKAGES)) \
             $(filter-out $(addprefix $(B1_BUILD)/,$(PACKAGES)),$(sort $(wildcard $(B1_BUILD)/rtl/*.sv)))

export B1_BUILD B0_FINAL

.PHONY: b1_rtl b1_synth b1

b1_rtl:
	scripts/apply_eco.sh $(B1_BUILD)

b1_synth: b1_rtl
	$(MAKE) --no-print-directory FLOW_BUILD=$(B1_BUILD) RTL_FILES="$(B1_RTL)" $(B1_BUILD)/synth/sre.v

$(B1_BUILD)/eco_inputs.sha: FORCE
	$(call stamp,$(B0_FINAL) flow/b1_eco.tcl $(SDC) scripts/def_to_gds.py)

$(B1_BUILD)/final/sre.odb: $(B1_BUILD)/eco_inputs.sha
	@mkdir -p $(@D)
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(B1_BUILD)/final/b1_eco.log flow/b1_eco.tcl

b1: b1_synth $(B1_BUILD)/final/sre.odb

# ------------------------------------------------------------------------------
# Hand-off views and base-layer XOR
# ------------------------------------------------------------------------------

# Database folders of the two revisions. The rules depend on each GDS, which
# is written last, so that make takes a database as it stands and never
# reruns the flow stages behind it.
B0_DIR       ?= $(FLOW_BUILD)/final
B1_DIR       ?= build/b1/final
VIEWS_BUILD  ?= build/views
XOR_BUILD    ?= build/xor
KLAYOUT      ?= klayout
VIEW_THREADS := 4
VIEW_CORNERS := slow fast
VIEW_MODES   := func shift
STA          ?= sta
VIEW_FILES   := sre.gds sre.lef sre.v sre.pg.v sre_func.sdc sre_shift.sdc \
                $(foreach corner,$(VIEW_CORNERS),sre_$(corner).lib sre_$(corner).spef)

.PHONY: views views-b0 views-b1 views-check views-check-b0 views-check-b1 xor

views: views-b0 views-b1

views-check: views-check-b0 views-check-b1

# Each corner's Liberty and SPEF come from a session of their own
define revision_views
views-$(1): $(addprefix $(VIEWS_BUILD)/$(1)/,$(VIEW_FILES))

$(VIEWS_BUILD)/$(1)/sre.gds: $(2)/sre.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# The SDC stands alone: the clock-arrival procedure's choice on this
# database is written out as plain reference pins
$(VIEWS_BUILD)/$(1)/sre_%.sdc $(VIEWS_BUILD)/$(1)/sre_%_slack.tsv: constraints/sre_%.sdc \
    $(2)/sre.gds flow/views_sdc.tcl scripts/timing_rows.tcl $(SETTINGS) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_BUILD)/$(1)/sre_$(corner).spef)
	VIEW_DB=$(2) VIEW_OUT=$$(@D) VIEW_MODE=$$* THREADS=$(VIEW_THREADS) \
	  $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) -log $$(@D)/sdc_$$*.log flow/views_sdc.tcl

# Each SDC timed in plain OpenSTA from the views alone, one corner at a time
views-check-$(1): $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_BUILD)/$(1)/check/$(mode)_$(corner).log))

$(VIEWS_BUILD)/$(1)/check/%.log: $(addprefix $(VIEWS_BUILD)/$(1)/,$(VIEW_FILES) $(foreach mode,$(VIEW_MODES),sre_$(mode)_slack.tsv)) \
    scripts/check_views_sdc.tcl scripts/timing_rows.tcl
	@mkdir -p $$(@D)
	VIEWS=$(VIEWS_BUILD)/$(1) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  $(STA) -no_init -exit scripts/check_views_sdc.tcl > $$@.new 2>&1; \
	  status=$$$$?; tail -n 20 $$@.new; [ $$$$status -eq 0 ] && mv $$@.new $$@

$(VIEWS_BUILD)/$(1)/sre.lef $(VIEWS_BUILD)/$(1)/sre.v $(VIEWS_BUILD)/$(1)/sre.pg.v &: \
    $(2)/sre.gds flow/views.tcl $(SETTINGS)
	@mkdir -p $$(@D)
	VIEW_DB=$(2) VIEW_OUT=$$(@D) THREADS=$(VIEW_THREADS) \
	  $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) -log $$(@D)/abstract.log flow/views.tcl

$(VIEWS_BUILD)/$(1)/sre_%.lib $(VIEWS_BUILD)/$(1)/sre_%.spef: \
    $(2)/sre.gds flow/views.tcl $(SETTINGS) constraints/sre_func.sdc
	@mkdir -p $$(@D)
	VIEW_DB=$(2) VIEW_OUT=$$(@D) VIEW_CORNER=$$* THREADS=$(VIEW_THREADS) \
	  $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) -log $$(@D)/$$*.log flow/views.tcl
endef

$(eval $(call revision_views,b0,$(B0_DIR)))
$(eval $(call revision_views,b1,$(B1_DIR)))

# Every layer below Metal1 must match, and metal differences are listed
xor: $(B0_DIR)/sre.gds $(B1_DIR)/sre.gds
	@mkdir -p $(XOR_BUILD)
	$(KLAYOUT) -b -r scripts/xor_base_layers.py -rd a=$(B0_DIR)/sre.gds -rd b=$(B1_DIR)/sre.gds \
	  -rd report=$(XOR_BUILD)/xor.rpt -rd threads=$(VIEW_THREADS)

# ------------------------------------------------------------------------------
# Revision C0
# ------------------------------------------------------------------------------

# C0 runs copies of the stage scripts on its own settings, with the c0/flow
# patches applied, into a build folder of its own. Its stamps hash those
# copies, so a change of a shared stage or of a patch redoes the stage.
C0_BUILD    ?= build/c0
C0_FLOW     := $(C0_BUILD)/flow
C0_SOURCES  := $(C0_BUILD)/src
C0_SETTINGS := c0/flow/settings.tcl
C0_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_c0.json"))["files"]))')
C0_STAGES   := floorplan macros pins pdn global_place ties spares scan detail_place \
               cts post_cts global_route detail_route antenna extract eco fill final
C0_RUN       = FLOW_BUILD=$(C0_FLOW) $(OPENROAD) -exit -no_init -threads $(THREADS)

# Tie cells are regrouped by tile once placed, ahead of the spare groups
c0_previous_ties   := global_place/sre.odb
c0_previous_spares := ties/sre.odb

.PHONY: c0 c0-signoff c0-synth $(addprefix c0-,$(C0_STAGES)) c0-ci-flow c0-check c0-feeds views-c0 views-check-c0

$(C0_SOURCES)/inputs.sha: FORCE
	$(call stamp,$(filter-out $(SETTINGS),$(wildcard flow/*.tcl)) $(wildcard c0/flow/*.tcl c0/flow/*.patch) scripts/apply_c0_flow.sh)

$(C0_SOURCES)/flow/applied: $(C0_SOURCES)/inputs.sha
	scripts/apply_c0_flow.sh $(C0_SOURCES)
	@touch $@

$(C0_FLOW)/synth/inputs.sha: $(C0_SOURCES)/flow/applied FORCE
	$(call stamp,$(C0_RTL) $(C0_SOURCES)/flow/synth.tcl $(C0_SETTINGS) scripts/share_ties.py)

$(C0_FLOW)/synth/sre.v: $(C0_FLOW)/synth/inputs.sha
	FLOW_BUILD=$(C0_FLOW) RTL_FILES="$(C0_RTL)" \
	  $(YOSYS) -q -l $(C0_FLOW)/synth/synth.log -c $(C0_SOURCES)/flow/synth.tcl

define c0_stage_stamp
$(C0_FLOW)/$(1)/inputs.sha: $(C0_FLOW)/$(2) $(C0_SOURCES)/flow/applied FORCE
	$$(call stamp,$(C0_FLOW)/$(2) $(C0_SOURCES)/flow/$(1).tcl $(C0_SETTINGS) $(timed_$(1)) $(sourced_$(1)))
endef
$(foreach stage,$(C0_STAGES),$(eval $(call c0_stage_stamp,$(stage),$(or $(c0_previous_$(stage)),$(previous_$(stage))))))

$(C0_FLOW)/%/sre.odb: $(C0_FLOW)/%/inputs.sha
	$(C0_RUN) -log $(C0_FLOW)/$*/$*.log $(C0_SOURCES)/flow/$*.tcl

$(C0_FLOW)/eco/sre.odb: $(C0_FLOW)/eco/inputs.sha
	ECO_INPUT=extract ECO_OUTPUT=eco/round1 \
	  $(C0_RUN) -log $(C0_FLOW)/eco/round1.log $(C0_SOURCES)/flow/eco.tcl
	ECO_INPUT=eco/round1 ECO_OUTPUT=eco \
	  $(C0_RUN) -log $(C0_FLOW)/eco/eco.log $(C0_SOURCES)/flow/eco.tcl

c0-synth: $(C0_FLOW)/synth/sre.v
$(foreach stage,$(C0_STAGES),$(eval c0-$(stage): $(C0_FLOW)/$(stage)/sre.odb))

c0-ci-flow: c0-global_place
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(C0_FLOW)/global_place/sre.odb $(C0_SETTINGS)

c0-check: c0-scan
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(C0_FLOW)/scan/sre.odb $(C0_SETTINGS)

# Feed points of C0's IR-drop check, committed as signoff/sre_c0_feeds.toml
c0-feeds: c0-pdn
	$(OPENROAD) -python -exit scripts/feed_points.py $(C0_FLOW)/pdn/sre.odb signoff/sre_c0_feeds.toml

c0: c0-final

# Landing checks of C0 and its whole flow with sign-off, as for B0
c0-signoff:
	scripts/run_signoff_c0.sh

C0_DIR ?= $(C0_FLOW)/final
$(eval $(call revision_views,c0,$(C0_DIR)))

# ------------------------------------------------------------------------------
# Revision D0
# ------------------------------------------------------------------------------

# D0 runs the C0 stage scripts with the d0/flow patches on top, on its own
# settings and 125 MHz constraints, into a build folder of its own
D0_BUILD    ?= build/d0
D0_FLOW     := $(D0_BUILD)/flow
D0_SOURCES  := $(D0_BUILD)/src
D0_SETTINGS := d0/flow/settings.tcl
D0_SDC      := d0/constraints/sre_func.sdc constraints/sre_shift.sdc
D0_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_d0.json"))["files"]))')
D0_RUN       = FLOW_BUILD=$(D0_FLOW) $(OPENROAD) -exit -no_init -threads $(THREADS)

.PHONY: d0 d0-signoff d0-synth $(addprefix d0-,$(C0_STAGES)) d0-ci-flow d0-check d0-feeds d0-baseline views-d0 views-check-d0

$(D0_SOURCES)/inputs.sha: FORCE
	$(call stamp,$(filter-out $(SETTINGS),$(wildcard flow/*.tcl)) $(wildcard c0/flow/*.tcl c0/flow/*.patch d0/flow/*.tcl d0/flow/*.patch) scripts/apply_d0_flow.sh)

$(D0_SOURCES)/flow/applied: $(D0_SOURCES)/inputs.sha
	scripts/apply_d0_flow.sh $(D0_SOURCES)
	@touch $@

$(D0_FLOW)/synth/inputs.sha: $(D0_SOURCES)/flow/applied FORCE
	$(call stamp,$(D0_RTL) $(D0_SOURCES)/flow/synth.tcl $(C0_SETTINGS) $(D0_SETTINGS) scripts/share_ties.py)

$(D0_FLOW)/synth/sre.v: $(D0_FLOW)/synth/inputs.sha
	FLOW_BUILD=$(D0_FLOW) RTL_FILES="$(D0_RTL)" \
	  $(YOSYS) -q -l $(D0_FLOW)/synth/synth.log -c $(D0_SOURCES)/flow/synth.tcl

# The ECO stage reads the loop's cell set from a file of its own, so that
# the stages before it keep their stamps
d0_sourced_eco := d0/flow/decoder_loop.tcl

define d0_stage_stamp
$(D0_FLOW)/$(1)/inputs.sha: $(D0_FLOW)/$(2) $(D0_SOURCES)/flow/applied FORCE
	$$(call stamp,$(D0_FLOW)/$(2) $(D0_SOURCES)/flow/$(1).tcl $(C0_SETTINGS) $(D0_SETTINGS) $(if $(timed_$(1)),$(D0_SDC)) $(sourced_$(1)) $(d0_sourced_$(1)))
endef
$(foreach stage,$(C0_STAGES),$(eval $(call d0_stage_stamp,$(stage),$(or $(c0_previous_$(stage)),$(previous_$(stage))))))

$(D0_FLOW)/%/sre.odb: $(D0_FLOW)/%/inputs.sha
	$(D0_RUN) -log $(D0_FLOW)/$*/$*.log $(D0_SOURCES)/flow/$*.tcl

$(D0_FLOW)/eco/sre.odb: $(D0_FLOW)/eco/inputs.sha
	ECO_INPUT=extract ECO_OUTPUT=eco/round1 \
	  $(D0_RUN) -log $(D0_FLOW)/eco/round1.log $(D0_SOURCES)/flow/eco.tcl
	ECO_INPUT=eco/round1 ECO_OUTPUT=eco \
	  $(D0_RUN) -log $(D0_FLOW)/eco/eco.log $(D0_SOURCES)/flow/eco.tcl

d0-synth: $(D0_FLOW)/synth/sre.v
$(foreach stage,$(C0_STAGES),$(eval d0-$(stage): $(D0_FLOW)/$(stage)/sre.odb))

d0-ci-flow: d0-global_place
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(D0_FLOW)/global_place/sre.odb $(D0_SETTINGS)

d0-check: d0-scan
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(D0_FLOW)/scan/sre.odb $(D0_SETTINGS)

# Feed points of D0's IR-drop check, committed as signoff/sre_d0_feeds.toml
d0-feeds: d0-pdn
	$(OPENROAD) -python -exit scripts/feed_points.py $(D0_FLOW)/pdn/sre.odb signoff/sre_d0_feeds.toml

d0: d0-final

# Release 1.1's C0 layout timed at the D0 clocks on its sign-off extraction
C0_SIGNOFF_SPEF ?= build/signoff/sre_c0/parasitics/slow_1p08V_125C.spef
d0-baseline:
	DB=$(C0_FLOW)/final/sre.odb SPEF_slow=$(C0_SIGNOFF_SPEF) OUT=$(D0_BUILD)/baseline \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/d0_baseline.tcl

# Landing checks of D0 and its whole flow with sign-off
d0-signoff:
	scripts/run_signoff_d0.sh

# Hand-off views of D0, written and checked as for the other revisions by
# the D0 copies of the view scripts, which read D0's functional constraints
D0_DIR   ?= $(D0_FLOW)/final
D0_VIEWS := $(VIEWS_BUILD)/d0

views-d0: $(addprefix $(D0_VIEWS)/,$(VIEW_FILES))

views-check-d0: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(D0_VIEWS)/check/$(mode)_$(corner).log))

$(D0_VIEWS)/sre.gds: $(D0_DIR)/sre.gds
	@mkdir -p $(@D)
	cp $< $@

$(D0_VIEWS)/sre_%.sdc $(D0_VIEWS)/sre_%_slack.tsv: $(D0_SDC) $(D0_DIR)/sre.gds $(D0_SOURCES)/flow/applied \
    scripts/timing_rows.tcl $(SETTINGS) $(D0_SETTINGS) $(foreach corner,$(VIEW_CORNERS),$(D0_VIEWS)/sre_$(corner).spef)
	VIEW_DB=$(D0_DIR) VIEW_OUT=$(@D) VIEW_MODE=$* THREADS=$(VIEW_THREADS) \
	  $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) -log $(@D)/sdc_$*.log $(D0_SOURCES)/flow/views_sdc.tcl

$(D0_VIEWS)/check/%.log: $(addprefix $(D0_VIEWS)/,$(VIEW_FILES) $(foreach mode,$(VIEW_MODES),sre_$(mode)_slack.tsv)) \
    scripts/check_views_sdc.tcl scripts/timing_rows.tcl
	@mkdir -p $(@D)
	VIEWS=$(D0_VIEWS) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(STA) -no_init -exit scripts/check_views_sdc.tcl > $@.new 2>&1; \
	  status=$$?; tail -n 20 $@.new; [ $$status -eq 0 ] && mv $@.new $@

$(D0_VIEWS)/sre.lef $(D0_VIEWS)/sre.v $(D0_VIEWS)/sre.pg.v &: $(D0_DIR)/sre.gds $(D0_SOURCES)/flow/applied $(SETTINGS) $(D0_SETTINGS)
	@mkdir -p $(@D)
	VIEW_DB=$(D0_DIR) VIEW_OUT=$(@D) THREADS=$(VIEW_THREADS) \
	  $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) -log $(@D)/abstract.log $(D0_SOURCES)/flow/views.tcl

$(D0_VIEWS)/sre_%.lib $(D0_VIEWS)/sre_%.spef: $(D0_DIR)/sre.gds $(D0_SOURCES)/flow/applied $(SETTINGS) $(D0_SETTINGS) $(D0_SDC)
	@mkdir -p $(@D)
	VIEW_DB=$(D0_DIR) VIEW_OUT=$(@D) VIEW_CORNER=$* THREADS=$(VIEW_THREADS) \
	  $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) -log $(@D)/$*.log $(D0_SOURCES)/flow/views.tcl
