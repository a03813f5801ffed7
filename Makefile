# ==========================================================================
# Makefile -- Mealhada-RSE synthesis, flow and sign-off
# ==========================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := place

THREADS       ?= 4
# Placement and routing give the same layout again only at the same thread
# count, so the flow stages run at a fixed count, whatever THREADS says.
FLOW_THREADS  := 8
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
# restored build folder redoes only what changed. GNU time writes the
# stage's wall time and the peak resident memory of its largest process,
# nested sessions included, to logs/<stage>.time; the command goes to it
# as a function, so that its quotes and assignments are parsed once.
#   $(1) level  $(2) stage  $(3) output  $(4) input files  $(5) settings  $(6) command
define stage
	@mkdir -p build/$(1)/stamps build/$(1)/logs build/$(1)/reports
	@hash=$$( { sha256sum $(4); echo '$(5)'; } | sha256sum | cut -c1-64 ); \
	stamp=build/$(1)/stamps/$(2); \
	usage=build/$(1)/logs/$(2).time; \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $$stamp 2>/dev/null)" ]; then \
	  echo "$(1) $(2): up to date"; \
	else \
	  rm -f $$stamp $$usage; \
	  echo "$(1) $(2): running"; \
	  if [ ! -x /usr/bin/time ]; then \
	    echo "$(1) $(2): FAILED, /usr/bin/time is missing (package time)"; \
	    exit 1; \
	  fi; \
	  stage_command () { $(6); }; \
	  if ! /usr/bin/time -f '%e %M' -o $$usage bash -o pipefail -c "$$(declare -f stage_command); stage_command" \
	         > build/$(1)/logs/$(2).log 2>&1; then \
	    tail -n 40 build/$(1)/logs/$(2).log; \
	    echo "$(1) $(2): FAILED, see build/$(1)/logs/$(2).log"; \
	    exit 1; \
	  fi; \
	  echo $$hash > $$stamp; \
	  if read seconds peak < <(tail -n 1 $$usage) && [ -n "$$peak" ]; then \
	    echo "$(1) $(2): done in $$(printf %.0f $$seconds) s, peak $$(( peak / 1024 )) MB"; \
	  else \
	    echo "$(1) $(2): done, but $$usage holds no time"; \
	  fi; \
	fi
endef

# The last run of every stage, from the time records above. A failed run
# keeps its record, with GNU time's exit status on the first line.
STAGES := 1_synth 2_floorplan 3_pdn 4_place check_floorplan 5_cts 6_route 7_eco 7_final 7_gds abstract views
.PHONY: stage-times
stage-times:
	@printf '%-10s %-16s %10s %10s  %s\n' level stage "wall (s)" "peak (MB)" "last run"; \
	for level in $(LEVELS); do \
	  for stage in $(STAGES); do \
	    usage=build/$$level/logs/$$stage.time; \
	    if [ -f $$usage ] && read seconds peak < <(tail -n 1 $$usage) && [ -n "$$peak" ]; then \
	      result=$$(grep -m 1 '^Command' $$usage || echo passed); \
	      printf '%-10s %-16s %10.0f %10d  %s\n' $$level $$stage $$seconds $$(( peak / 1024 )) "$$result"; \
	    else \
	      printf '%-10s %-16s %10s %10s  %s\n' $$level $$stage -- -- "no time record"; \
	    fi; \
	  done; \
	done

# A third argument sets a stage's own thread count.
OPENROAD = LEVEL=$(1) BUILD=build/$(1) THREADS=$(or $(3),$(FLOW_THREADS)) \
           openroad -exit -no_splash -threads $(or $(3),$(FLOW_THREADS)) $(2)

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

# The ECO's modes are described in flow/eco.tcl. The slice repairs on
# global-route parasitics and routes again from a fresh global route (1).
# The top repairs on its extracted parasitics and routes only the nets that
# it changes (2), in a new session with the nets taken off where the route
# stops at pins without access (DRT-1231). Its setup margin covers the
# estimate of the changed nets; the final stage's Vt swaps aim at +16 ps.
ECO_REPAIR_rs_slice  := 1
ECO_REPAIR_rs_engine := 2
ECO_SETUP_MARGIN_rs_slice  := 40
ECO_SETUP_MARGIN_rs_engine := 20
ECO_SLEW_MARGIN_rs_slice   := 20
ECO_SLEW_MARGIN_rs_engine  := 20

# The top's route and ECO run at 14 threads: its first route took 8,610 s
# at 8 and peaked at 26.4 GB, and nothing runs beside them (the slice's
# sign-off has ended by then in make signoff).
ROUTE_THREADS_rs_slice  := $(FLOW_THREADS)
ROUTE_THREADS_rs_engine := 14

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
	  build/$(1)/3_pdn.odb $$(FLOW_SDC_$(1)) $$(call script_inputs,flow/place.tcl) $$(ABSTRACT_FILES_$(1)),,\
	  $$(call OPENROAD,$(1),flow/place.tcl))

$(1)-check: $(1)-place
	$$(call stage,$(1),check_floorplan,build/$(1)/reports/check_floorplan.txt,\
	  build/$(1)/4_place.odb $$(FLOW_SDC_$(1)) $$(call script_inputs,scripts/check_floorplan.tcl),,\
	  $$(call OPENROAD,$(1),scripts/check_floorplan.tcl))

# The tree's clock slew is read again at the typical corner alone.
.PHONY: $(1)-cts $(1)-route
$(1)-cts: $(1)-place
	$$(call stage,$(1),5_cts,build/$(1)/5_cts.odb,\
	  build/$(1)/4_place.odb $$(FLOW_SDC_$(1)) $$(call script_inputs,flow/cts.tcl) $$(call script_inputs,flow/cts_slew.tcl) $$(CTS_NEEDS_$(1)) $$(ABSTRACT_FILES_$(1)),,\
	  $$(call OPENROAD,$(1),flow/cts.tcl) && CORNERS=tt $$(call OPENROAD,$(1),flow/cts_slew.tcl))

$(1)-route: $(1)-cts
	$$(call stage,$(1),6_route,build/$(1)/6_route.odb,\
	  build/$(1)/5_cts.odb $$(FLOW_SDC_$(1)) $$(call script_inputs,flow/route.tcl) $$(ABSTRACT_FILES_$(1)),threads=$$(ROUTE_THREADS_$(1)),\
	  $$(call OPENROAD,$(1),flow/route.tcl,$$(ROUTE_THREADS_$(1))))

# Repair on extracted parasitics, as an ECO on the routed database.
.PHONY: $(1)-eco $(1)-final $(1)-gds
$(1)-eco: $(1)-route
	$$(call stage,$(1),7_eco,build/$(1)/7_eco.odb,\
	  build/$(1)/6_route.odb $$(FLOW_SDC_$(1)) $$(call script_inputs,flow/eco.tcl) $$(ABSTRACT_FILES_$(1)),ECO_REPAIR=$$(ECO_REPAIR_$(1)) ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN_$(1)) ECO_SLEW_MARGIN=$$(ECO_SLEW_MARGIN_$(1)) threads=$$(ROUTE_THREADS_$(1)),\
	  ECO_REPAIR=$$(ECO_REPAIR_$(1)) ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN_$(1)) ECO_SLEW_MARGIN=$$(ECO_SLEW_MARGIN_$(1)) $$(call OPENROAD,$(1),flow/eco.tcl,$$(ROUTE_THREADS_$(1))))

$(1)-final: $(1)-eco
	$$(call stage,$(1),7_final,build/$(1)/7_final.odb,\
	  build/$(1)/7_eco.odb $$(FLOW_SDC_$(1)) $$(call script_inputs,flow/final.tcl) $$(ABSTRACT_FILES_$(1)),,\
	  $$(call OPENROAD,$(1),flow/final.tcl))

# Hand-off views: timing views a corner a session, and the LEF.
.PHONY: $(1)-abstract $(1)-views $(1)-views-check
$(1)-abstract: $(1)-final
	$$(call stage,$(1),abstract,build/$(1)/abstract/$(1).lef,\
	  build/$(1)/7_final.odb build/$(1)/7_final.spef $$(FLOW_SDC_$(1)) $$(call script_inputs,flow/abstract.tcl),,\
	  $$(call OPENROAD,$(1),flow/abstract.tcl))

# The hand-off folder build/<level>/views holds the GDS, LEF, Liberty at
# SS, TT and FF, netlist, SPEF and the SDC of each mode. No stage reads it.
$(1)-views: $(1)-gds $(1)-abstract
	$$(call stage,$(1),views,build/$(1)/views/$(1).gds,\
	  build/$(1)/abstract/$(1).lef $$(foreach corner,ss tt ff,build/$(1)/abstract/$(1)_$$(corner).lib) \
	  build/$(1)/7_final.spef build/$(1)/7_final.v build/$(1)/7_final.gds \
	  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc scripts/views.tcl,,\
	  tclsh scripts/views.tcl $(1) build/$(1) build/$(1)/views)

# Read-back of the folder as it stands, in a session of its own, so that a
# missing view fails. The top's also reads the slice's typical view.
$(1)-views-check:
	LEVEL=$(1) VIEWS=build/$(1)/views REPORT=build/$(1)/reports/views_check.rpt \
	  sta -no_init -no_splash -exit scripts/read_views.tcl

$(1)-gds: $(1)-final $$(GDS_NEEDS_$(1))
	$$(call stage,$(1),7_gds,build/$(1)/7_final.gds,\
	  build/$(1)/7_final.def $$(STREAM_LEFS_$(1)) $$(STREAM_GDS_$(1)),,\
	  $$(call STREAM,$(1)))
endef

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

# The kit's SRAM views have no layout, so their cells stay empty. The
# technology file names its LEFs relative to the DEF's folder.
KIT_LEF  := $(FLOW_HOME)/platforms/asap7/lef
KIT_GDS  := $(FLOW_HOME)/platforms/asap7/gds
STREAM_LEFS_rs_slice  := $(KIT_LEF)/asap7_tech_1x_201209.lef \
                         $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                         $(KIT_LEF)/fakeram7_64x256.lef
STREAM_LEFS_rs_engine := $(STREAM_LEFS_rs_slice) $(KIT_LEF)/fakeram7_128x64.lef \
                         build/rs_slice/abstract/rs_slice.lef
STREAM_GDS_rs_slice   := $(foreach vt,R L SL,$(KIT_GDS)/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_GDS_rs_engine  := $(STREAM_GDS_rs_slice) build/rs_slice/7_final.gds
GDS_NEEDS_rs_engine   := rs_slice-gds

PYTHON_EXE ?= python3
STREAM = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
           --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
           --output build/$(1)/klayout.lyt \
           --lef-files $(STREAM_LEFS_$(1)) \
           --reference-dir build/$(1) && \
         GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
           -rd design_name=$(1) \
           -rd in_def=build/$(1)/7_final.def \
           -rd in_files="$(STREAM_GDS_$(1))" \
           -rd seal_file="" \
           -rd out_file=build/$(1)/7_final.gds \
           -rd tech_file=build/$(1)/klayout.lyt \
           -rd layer_map="" \
           -r $(FLOW_HOME)/util/def2stream.py

# The top's tree balances the slices with their own insertion delay.
CTS_NEEDS_rs_engine := $(foreach corner,ss ff,build/rs_slice/abstract/rs_slice_$(corner)_latency.rpt) \
                       flow/cts_rs_engine.tcl flow/cts_rs_engine_balance.tcl flow/cts_levels.tcl

# The top reads the finished slice's abstract, and every stage that times
# the top reads its Liberty views.
FLOORPLAN_NEEDS_rs_engine := rs_slice-abstract
ABSTRACT_FILES_rs_engine  := build/rs_slice/abstract/rs_slice.lef \
                             $(foreach corner,ss tt ff,build/rs_slice/abstract/rs_slice_$(corner).lib)

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: synth place check views views-check
synth: $(addsuffix -synth,$(LEVELS))
views: $(addsuffix -views,$(LEVELS))
views-check: $(addsuffix -views-check,$(LEVELS))
place: $(addsuffix -place,$(LEVELS))
check: $(addsuffix -check,$(LEVELS))

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

SIGNOFF         := signoff run -j $(THREADS)

# Sign-off counts each SRAM at the specification's estimate (power.macro_mw)
# on top of its Liberty's power, so it reads views without the latter.
SRAM_VIEWS := $(foreach macro,fakeram7_64x256 fakeram7_128x64,build/sram/$(macro).lib)
build/sram/%.lib: $(NLDM)/%.lib scripts/sram_power_view.tcl
	tclsh scripts/sram_power_view.tcl $< $@

.PHONY: sram-views
sram-views: $(SRAM_VIEWS)

EARLY_rs_slice  := build/rs_slice/4_place.odb
EARLY_rs_engine := build/rs_engine/1_synth.v

.PHONY: $(addprefix function-,$(LEVELS)) $(addprefix early-,$(LEVELS)) $(addprefix signoff-,$(LEVELS)) $(addprefix report-,$(LEVELS))
$(addprefix function-,$(LEVELS)): function-%: sram-views
	$(SIGNOFF) signoff/$*.toml --only lock,design,bench,mutants,coverage --out build/signoff/$*.function

early-rs_slice: rs_slice-check
early-rs_engine: rs_engine-synth
$(addprefix early-,$(LEVELS)): early-%: sram-views
	$(SIGNOFF) signoff/$*.toml --early $(EARLY_$*)

# The top's level check reads the slice's own run, so make signoff runs the
# slice first.
signoff-rs_slice: rs_slice-views
signoff-rs_engine: rs_engine-views
$(addprefix signoff-,$(LEVELS)): signoff-%: sram-views
	$(SIGNOFF) signoff/$*.toml

# --------------------------------------------------------------------------
# Own checks on the final layouts
# --------------------------------------------------------------------------

# Vt share, utilization, clock arrivals and clock slew on sign-off's
# parasitics, in both modes, and the floorplan targets on the final
# database. They read the level's sign-off run, and fail where it is
# missing.
LEVEL_ENV = LEVEL=$(1) BUILD=build/$(1) THREADS=$(THREADS)
$(addprefix report-,$(LEVELS)): report-%:
	status=0; \
	for mode in func shift; do \
	  $(call LEVEL_ENV,$*) MODE=$$mode SPEF_DIR=build/signoff/$*/parasitics \
	    openroad -exit -no_splash -threads $(THREADS) scripts/final_report.tcl || status=1; \
	done; \
	$(call LEVEL_ENV,$*) STAGE=7_final \
	  openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# Scan shift through every chain, and the four-state reset check, on the
# final netlists.
BLOCK_NETLISTS_rs_engine := build/rs_slice/7_final.v
.PHONY: $(addprefix scan-,$(LEVELS)) xcheck
$(addprefix scan-,$(LEVELS)): scan-%:
	scripts/scan_shift.sh -w build/$*/scan_shift $* build/$*/7_final.v $(BLOCK_NETLISTS_$*)

xcheck:
	scripts/reset_xcheck.sh -w build/rs_engine/reset_xcheck build/rs_engine/7_final.v build/rs_slice/7_final.v

# Flat timing of the top with the four slices, on sign-off's netlists and
# parasitics.
.PHONY: flat
flat:
	status=0; \
	for mode in func shift; do \
	  MODE=$$mode THREADS=$(THREADS) sta -no_init -no_splash -exit scripts/flat_timing.tcl || status=1; \
	done; \
	exit $$status

.PHONY: function early signoff own
function: $(addprefix function-,$(LEVELS))
early:    $(addprefix early-,$(LEVELS))
own:      $(addprefix report-,$(LEVELS)) $(addprefix scan-,$(LEVELS)) xcheck flat views-check mbist-engine

# A failed level does not stop the rest: every check runs once. The top is
# built while the slice's sign-off runs.
signoff:
	status=0; \
	$(MAKE) --no-print-directory -j2 signoff-rs_slice rs_engine-views || status=1; \
	for target in signoff-rs_engine report-rs_slice report-rs_engine \
	              scan-rs_slice scan-rs_engine xcheck flat views-check mbist-engine; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Committed: doc/figures/<level>_ir_<rail>.png are drawn by scripts/ir_map.py
# from the level's last sign-off run.
IR_MAP_SIZE_rs_slice  := 132.3,111.24
IR_MAP_SIZE_rs_engine := 353.214,235.44
.PHONY: ir-maps
ir-maps:
	$(foreach level,$(LEVELS),$(foreach rail,VDD VSS,\
	  python3 scripts/ir_map.py build/signoff/$(level)/ir/$(rail).voltage.csv $(rail) $(IR_MAP_SIZE_$(level)) \
	    doc/figures/$(level)_ir_$(shell echo $(rail) | tr A-Z a-z).png &&)) true

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

CI_TARGETS := test-final-step function-rs_slice function-rs_engine early-rs_slice early-rs_engine

# The final stage's route retry (flow/final_route.tcl), on stand-ins for
# openroad and the router.
.PHONY: test-final-step
test-final-step:
	bash scripts/final_step_test.sh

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
FIGURE_STAGE_rs_slice  := 7_final
FIGURE_STAGE_rs_engine := 7_final
figures: rs_slice-final rs_engine-final
	$(foreach level,$(LEVELS),\
	  LEVEL=$(level) STAGE=$(FIGURE_STAGE_$(level)) PICTURE=doc/figures/$(level)_$(FIGURE_STAGE_$(level)).png \
	    WIDTH=1600 openroad -exit -no_splash scripts/picture.tcl &&) true

# --------------------------------------------------------------------------
# Housekeeping
# --------------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf $(addprefix build/,$(LEVELS))

# --------------------------------------------------------------------------
# IR drop reports
# --------------------------------------------------------------------------

# Worst drop per rail, what draws it and the 1.25 x figures, read from the
# level's last sign-off run.
.PHONY: ir-report
ir-report:
	$(foreach level,$(LEVELS),\
	  python3 scripts/ir_report.py build/signoff/$(level) --output build/$(level)/reports/ir_report.txt &&) true

# --------------------------------------------------------------------------
# Memory test on the final netlists
# --------------------------------------------------------------------------

# MBIST over APB on the top's final netlist with the four slices' final
# netlists in place, fault-free and with injected faults.
.PHONY: mbist-engine
mbist-engine:
	scripts/mbist_engine.sh -w build/mbist-engine build/rs_engine/7_final.v build/rs_slice/7_final.v
