# FLOW STAGES
# A stage runs again only when the sha256 of its inputs (scripts, settings, constraints, the
# previous stage's output and its command line) differs from its stamp.

THREADS ?= 4
OPENROAD ?= openroad
YOSYS ?= yosys

flow_design = $(or $(DESIGN_JSON),designs/$(1).json)
flow_rtl = $(shell python3 -c 'import json; d = json.load(open("$(call flow_design,$(1))")); print(" ".join(d["files"]))')
# flow.tcl and what it sources; clock.tcl and route.tcl count only for the stages that read them
# (the top's placement reads clock.tcl for its buffer insertion)
flow_lib = $(addprefix flow/lib/,flow.tcl kit.tcl timing.tcl pins.tcl scan.tcl checks.tcl place.tcl)
# The flow reads the functional SDC and what it sources; the scan-mode SDC serves sign-off only.
flow_sdc = $(filter-out constraints/$(1).scan.sdc,$(sort $(wildcard constraints/$(1).*.sdc)))
flow_blocks = $(if $(filter llr_top,$(1)),build/llr_plane/llr_plane.lef build/llr_plane/llr_plane_SS.lib build/llr_plane/llr_plane_FF.lib build/llr_plane/reports/6_final_clocks.txt)
flow_common = $(flow_lib) flow/$(1)/setup.tcl $(call flow_sdc,$(1)) $(sort $(wildcard flow/pins/*.txt)) $(call flow_blocks,$(1))

# $(call flow_stage,level,output,inputs,command)
define flow_stage
	@mkdir -p build/$(1)/logs build/$(1)/reports build/$(1)/stamps
	@stamp=build/$(1)/stamps/$(notdir $(2)).sha256; \
	hash=$$( { echo '$(strip $(4))'; sha256sum $(3); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(2) ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "$(1): $(notdir $(2)) is up to date"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1): building $(notdir $(2))"; \
	  start=$$(date +%s); \
	  $(4) || { tail -n 30 build/$(1)/logs/$(basename $(notdir $(2))).log; exit 1; }; \
	  echo "$(1): $(notdir $(2)) took $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $$stamp; \
	fi
endef

flow_openroad = LEVEL=$(1) THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
  $(3) > build/$(1)/logs/$(2).log 2>&1

.PHONY: synth-% floorplan-% gplace-% place-% ctree-% cts-% groute-% route-% eco-% final-% gds-% abstract-% check-floorplan-% scan-sim-%

synth-%:
	$(call flow_stage,$*,build/$*/1_synth.v,flow/synth.tcl flow/lib/kit.tcl flow/$*/setup.tcl $(call flow_design,$*) $(call flow_rtl,$*),\
	  LEVEL=$* DESIGN_JSON=$(call flow_design,$*) $(YOSYS) -q -l build/$*/logs/1_synth.log -c flow/synth.tcl)

floorplan-%: synth-%
	$(call flow_stage,$*,build/$*/2_floorplan.odb,build/$*/1_synth.v flow/$*/floorplan.tcl $(call flow_common,$*),\
	  $(call flow_openroad,$*,2_floorplan,flow/$*/floorplan.tcl))

gplace-%: floorplan-%
	$(call flow_stage,$*,build/$*/3_1_gplace.odb,build/$*/2_floorplan.odb flow/$*/place.tcl flow/lib/clock.tcl $(call flow_common,$*),\
	  PLACE_STEP=global $(call flow_openroad,$*,3_1_gplace,flow/$*/place.tcl))

place-%: gplace-%
	$(call flow_stage,$*,build/$*/3_place.odb,build/$*/3_1_gplace.odb flow/$*/place.tcl flow/lib/clock.tcl $(call flow_common,$*),\
	  PLACE_STEP=detail $(call flow_openroad,$*,3_place,flow/$*/place.tcl))

ctree-%: place-%
	$(call flow_stage,$*,build/$*/4_1_cts.odb,build/$*/3_place.odb flow/$*/clock.tcl flow/lib/clock.tcl $(call flow_common,$*),\
	  CTS_STEP=tree $(call flow_openroad,$*,4_1_cts,flow/$*/clock.tcl))

cts-%: ctree-%
	$(call flow_stage,$*,build/$*/4_cts.odb,build/$*/4_1_cts.odb flow/$*/clock.tcl flow/lib/clock.tcl $(call flow_common,$*),\
	  CTS_STEP=repair $(call flow_openroad,$*,4_cts,flow/$*/clock.tcl))

groute-%: cts-%
	$(call flow_stage,$*,build/$*/5_1_groute.odb,build/$*/4_cts.odb flow/global_route.tcl flow/lib/clock.tcl flow/lib/route.tcl $(call flow_common,$*),\
	  $(call flow_openroad,$*,5_1_groute,flow/global_route.tcl))

route-%: groute-%
	$(call flow_stage,$*,build/$*/5_2_route.odb,build/$*/5_1_groute.odb flow/detail_route.tcl flow/lib/route.tcl $(call flow_common,$*),\
	  $(call flow_openroad,$*,5_2_route,flow/detail_route.tcl))

# A buffer ECO whose route stays dirty is dropped, and the stage ends on the Vt swaps alone
# (ECO_STEP=fallback in flow/eco.tcl); its failed database stays for a resume. A second round
# on its own extraction mends the pins still over a limit; if its route stays dirty, the first
# round's database stands. flow/eco_step.sh runs each round, with new sessions after a route
# that stopped on a pin without access point.
eco_env = OPENROAD="$(OPENROAD)" THREADS=$(THREADS)
eco-%: route-%
	$(call flow_stage,$*,build/$*/5_3_eco.odb,build/$*/5_2_route.odb flow/eco.tcl flow/eco_step.sh flow/lib/clock.tcl flow/lib/route.tcl $(call flow_common,$*),\
	  ECO_STEP=extract $(call flow_openroad,$*,5_3_eco_extract,flow/eco.tcl) && \
	  { $(eco_env) bash flow/eco_step.sh $* swap 5_3_eco; status=$$?; \
	    if [ $$status -eq 2 ]; then \
	      echo "$*: route of the buffer ECO stayed dirty so the stage ends on the Vt swaps alone" && \
	      ECO_STEP=fallback $(call flow_openroad,$*,5_3_eco_fallback,flow/eco.tcl); \
	    else [ $$status -eq 0 ]; fi; } && \
	  ECO_STEP=extract_again $(call flow_openroad,$*,5_3_eco_extract_again,flow/eco.tcl) && \
	  { $(eco_env) bash flow/eco_step.sh $* again 5_3_eco_again; status=$$?; \
	    if [ $$status -eq 2 ]; then echo "$*: route of the second ECO round stayed dirty so the first round stands"; \
	    else [ $$status -eq 0 ]; fi; })

final-%: eco-%
	$(call flow_stage,$*,build/$*/6_final.odb,build/$*/5_3_eco.odb flow/final.tcl flow/lib/clock.tcl $(call flow_common,$*),\
	  $(call flow_openroad,$*,6_final,flow/final.tcl))

gds-%: final-%
	$(call flow_stage,$*,build/$*/final.gds,build/$*/6_final.odb scripts/stream_gds.sh $(if $(filter llr_top,$*),build/llr_plane/final.gds build/llr_plane/llr_plane.lef),\
	  bash scripts/stream_gds.sh $*)

# Holds the placed database to the floorplan and scan targets; always runs. CHECK_SETTINGS
# may name other settings (tests/cases/floorplan_pin_side/setup.tcl must fail), CHECK_EDIT an
# edit of the database (tests/cases/scan_*/edit.tcl must fail).
CHECK_DB ?= 3_1_gplace
check-floorplan-%:
	LEVEL=$* CHECK_DB=build/$*/$(CHECK_DB).odb $(if $(CHECK_SETTINGS),CHECK_SETTINGS=$(CHECK_SETTINGS)) \
	  $(if $(CHECK_EDIT),CHECK_EDIT=$(CHECK_EDIT)) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Scan shift through every chain of the placed netlist, hardened blocks included; always runs.
# SCAN_EDIT may name an edit of the database (tests/cases/scan_si_swap/edit.tcl must fail).
scan-sim-%: place-%
	bash scripts/scan_shift_sim.sh $* $(SCAN_EDIT)

# Abstract LEF and one timing model a corner, each corner in a session of its own, so that a
# view never mixes corners. The views come from the routed block, or with ABSTRACT_SOURCE =
# 3_place from the placed one, which lets the top start before the block is routed.
ABSTRACT_SOURCE ?= 6_final
abstract_stage = $(if $(filter 6_final,$(ABSTRACT_SOURCE)),final,place)
flow_abstract_inputs = build/$(1)/$(ABSTRACT_SOURCE).odb $(if $(filter 6_final,$(ABSTRACT_SOURCE)),build/$(1)/6_final.spef) flow/abstract.tcl $(call flow_common,$(1))
flow_abstract = $(call flow_stage,$(1),build/$(1)/$(1)_$(2).lib,$(call flow_abstract_inputs,$(1)),\
  CORNER=$(2) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(call flow_openroad,$(1),$(1)_$(2),flow/abstract.tcl))

abstract-%: $(abstract_stage)-%
	$(call flow_abstract,$*,SS)
	$(call flow_abstract,$*,FF)
	$(call flow_abstract,$*,TT)
