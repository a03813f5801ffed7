# ==========================================================================
# Makefile -- Mealhada-RSE synthesis, flow and sign-off
# ==========================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := place

THREADS       ?= 4
LEVELS        := rs_slice rs_engine

# ABC hangs with a long TMPDIR when TERM is unset, as in CI.
export TMPDIR := /tmp

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME must name the OpenROAD flow folder)
endif

# --------------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------------

NLDM          := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# SLVT cells have the same area as LVT, so ABC would take them wherever they
# are faster, far above the 25% bar. Synthesis maps to LVT and RVT, and the
# repair after placement swaps to SLVT where it must.
SYNTH_VT      := LVT RVT
SYNTH_GROUPS  := AO INVBUF OA SIMPLE SEQ
KIT_LIBS      := $(foreach vt,$(SYNTH_VT),$(foreach group,$(SYNTH_GROUPS),\
                   $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_[0-9]*.lib*)))
MACRO_LIBS_rs_slice  := $(NLDM)/fakeram7_64x256.lib
MACRO_LIBS_rs_engine := $(NLDM)/fakeram7_64x256.lib $(NLDM)/fakeram7_128x64.lib

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

design_files   = $(shell jq -r '.files[]' designs/$(1).json)
RTL_rs_slice  := $(call design_files,rs_slice)
RTL_rs_engine := $(call design_files,rs_engine)
# The flow times the functional mode.
FLOW_SDC_rs_slice  := constraints/rs_slice_func.sdc
FLOW_SDC_rs_engine := constraints/rs_engine_func.sdc
HARDENED_rs_engine := rs_slice

# A flow script's inputs are itself and every flow script that it names,
# followed through the scripts that those name in turn.
script_inputs  = $(shell todo=$(1); found=$$todo; \
                   while [ -n "$$todo" ]; do \
                     next=$$(cat $$todo 2>/dev/null | grep -oE '(flow|scripts)/[A-Za-z0-9_]+\.tcl' | sort -u || true); todo=; \
                     for file in $$next; do \
                       case " $$found " in (*" $$file "*) ;; (*) [ -f $$file ] && found="$$found $$file" && todo="$$todo $$file";; esac; \
                     done; \
                   done; echo $$found)

# --------------------------------------------------------------------------
# Stage runner
# --------------------------------------------------------------------------

# A stage runs again only when the content of its inputs or settings has
# changed since its last success, whatever the files' dates, so that a
# restored build folder redoes only what changed.
#   $(1) level  $(2) stage  $(3) output  $(4) input files  $(5) settings  $(6) command
define stage
	@mkdir -p build/$(1)/stamps build/$(1)/logs build/$(1)/reports
	@hash=$$( { sha256sum $(4); echo '$(5)'; } | sha256sum | cut -c1-64 ); \
	stamp=build/$(1)/stamps/$(2); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $$stamp 2>/dev/null)" ]; then \
	  echo "$(1) $(2): up to date"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1) $(2): running"; \
	  start=$$(date +%s); \
	  if ! ( $(6) ) > build/$(1)/logs/$(2).log 2>&1; then \
	    tail -n 40 build/$(1)/logs/$(2).log; \
	    echo "$(1) $(2): FAILED, see build/$(1)/logs/$(2).log"; \
	    exit 1; \
	  fi; \
	  echo $$hash > $$stamp; \
	  echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

OPENROAD = LEVEL=$(1) BUILD=build/$(1) THREADS=$(THREADS) \
           openroad -exit -no_splash -threads $(THREADS) $(2)

# --------------------------------------------------------------------------
# Liberty copies
# --------------------------------------------------------------------------

# Yosys reads plain Liberty, so the kit's files are expanded into the build.
lib_copy = build/$(1)/lib/$(notdir $(2:.gz=))

define lib_rules
build/$(1)/lib/%.lib: $(NLDM)/%.lib.gz
	@mkdir -p $$(@D)
	@gunzip -c $$< > $$@.part && mv $$@.part $$@
build/$(1)/lib/%.lib: $(NLDM)/%.lib
	@mkdir -p $$(@D)
	@cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call lib_rules,$(level))))

# --------------------------------------------------------------------------
# Stages of one level
# --------------------------------------------------------------------------

define level_rules
LIBS_$(1) := $(foreach lib,$(KIT_LIBS),$(call lib_copy,$(1),$(lib)))

SYNTH_ENV_$(1) := LEVEL=$(1) BUILD=build/$(1) \
  SYNTH_FILES="$$(RTL_$(1))" \
  SYNTH_LIBS="$$(LIBS_$(1))" \
  SYNTH_DFF_LIB=build/$(1)/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  MACRO_LIBS="$$(MACRO_LIBS_$(1))" \
  SYNTH_HARDENED="$$(HARDENED_$(1))" \
  CLOCK_PERIOD_PS=937

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-check
$(1)-synth: $$(LIBS_$(1))
	$$(call stage,$(1),1_synth,build/$(1)/1_synth.v,\
	  $$(RTL_$(1)) flow/synth.tcl flow/synth_clock_gate.v,\
	  $$(notdir $$(KIT_LIBS) $$(MACRO_LIBS_$(1))),\
	  $$(SYNTH_ENV_$(1)) yosys -c flow/synth.tcl)

$(1)-floorplan: $(1)-synth $$(FLOORPLAN_NEEDS_$(1))
	$$(call stage,$(1),2_floorplan,build/$(1)/2_floorplan.odb,\
	  build/$(1)/1_synth.v $$(FLOW_SDC_$(1)) $$(call script_inputs,flow/floorplan.tcl) $$(ABSTRACT_FILES_$(1)),,\
	  $$(call OPENROAD,$(1),flow/floorplan.tcl))

$(1)-pdn: $(1)-floorplan
	$$(call stage,$(1),3_pdn,build/$(1)/3_pdn.odb,\
	  build/$(1)/2_floorplan.odb $$(call script_inputs,flow/pdn.tcl),,\
	  $$(call OPENROAD,$(1),flow/pdn.tcl))

$(1)-place: $(1)-pdn
	$$(call stage,$(1),4_place,build/$(1)/4_place.odb,\
	  build/$(1)/3_pdn.odb $$(FLOW_SDC_$(1)) $$(call script_inputs,flow/place.tcl),,\
	  $$(call OPENROAD,$(1),flow/place.tcl))

$(1)-check: $(1)-place
	$$(call stage,$(1),check_floorplan,build/$(1)/reports/check_floorplan.txt,\
	  build/$(1)/4_place.odb $$(FLOW_SDC_$(1)) $$(call script_inputs,scripts/check_floorplan.tcl),,\
	  $$(call OPENROAD,$(1),scripts/check_floorplan.tcl))

# The tree's clock slew is read again at the typical corner alone.
.PHONY: $(1)-cts $(1)-route
$(1)-cts: $(1)-place
	$$(call stage,$(1),5_cts,build/$(1)/5_cts.odb,\
	  build/$(1)/4_place.odb $$(FLOW_SDC_$(1)) $$(call script_inputs,flow/cts.tcl) $$(call script_inputs,flow/cts_slew.tcl),,\
	  $$(call OPENROAD,$(1),flow/cts.tcl) && CORNERS=tt $$(call OPENROAD,$(1),flow/cts_slew.tcl))

$(1)-route: $(1)-cts
	$$(call stage,$(1),6_route,build/$(1)/6_route.odb,\
	  build/$(1)/5_cts.odb $$(FLOW_SDC_$(1)) $$(call script_inputs,flow/route.tcl),,\
	  $$(call OPENROAD,$(1),flow/route.tcl))
endef

# The top reads the placed slice's abstract.
FLOORPLAN_NEEDS_rs_engine := rs_slice-abstract
ABSTRACT_FILES_rs_engine  := build/rs_slice/abstract/rs_slice.lef \
                             $(foreach corner,ss tt ff,build/rs_slice/abstract/rs_slice_$(corner).lib)

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: rs_slice-abstract
rs_slice-abstract: rs_slice-place
	$(call stage,rs_slice,abstract,build/rs_slice/abstract/rs_slice.lef,\
	  build/rs_slice/4_place.odb $(FLOW_SDC_rs_slice) $(call script_inputs,flow/abstract.tcl),,\
	  $(call OPENROAD,rs_slice,flow/abstract.tcl))

.PHONY: synth place check
synth: $(addsuffix -synth,$(LEVELS))
place: $(addsuffix -place,$(LEVELS))
check: $(addsuffix -check,$(LEVELS))

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

SIGNOFF         := signoff run -j $(THREADS)
EARLY_rs_slice  := build/rs_slice/4_place.odb
EARLY_rs_engine := build/rs_engine/1_synth.v

.PHONY: $(addprefix function-,$(LEVELS)) $(addprefix early-,$(LEVELS)) $(addprefix signoff-,$(LEVELS))
$(addprefix function-,$(LEVELS)): function-%:
	$(SIGNOFF) signoff/$*.toml --only lock,design,bench,mutants --out build/signoff/$*.function

early-rs_slice: rs_slice-check
early-rs_engine: rs_engine-synth
$(addprefix early-,$(LEVELS)): early-%:
	$(SIGNOFF) signoff/$*.toml --early $(EARLY_$*)

# The top's level check reads the slice's own run.
signoff-rs_engine: signoff-rs_slice
$(addprefix signoff-,$(LEVELS)): signoff-%:
	$(SIGNOFF) signoff/$*.toml

.PHONY: function early signoff
function: $(addprefix function-,$(LEVELS))
early:    $(addprefix early-,$(LEVELS))
signoff:  $(addprefix signoff-,$(LEVELS))

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

CI_TARGETS := function-rs_slice function-rs_engine early-rs_slice early-rs_engine

.PHONY: ci ci-checks
ci:
	bash .ci/run

ci-checks: $(CI_TARGETS)

.PHONY: print-ci-targets
print-ci-targets:
	@echo $(CI_TARGETS)

# --------------------------------------------------------------------------
# Layout pictures for the documents
# --------------------------------------------------------------------------

# Committed: doc/figures/*.png are written by scripts/picture.tcl.
.PHONY: figures
figures: rs_slice-place rs_engine-place
	for level in $(LEVELS); do \
	  LEVEL=$$level STAGE=4_place PICTURE=doc/figures/$${level}_place.png WIDTH=1600 \
	    openroad -exit -no_splash scripts/picture.tcl; \
	done

# --------------------------------------------------------------------------
# Housekeeping
# --------------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf $(addprefix build/,$(LEVELS))
