# PROJECT CHECKS
# Targets that signoff does not measure. Each records a miss in signoff/pending and clears its row
# on a pass. The bad cases must fail, each with its expected finding, and touch no pending row.

OPENROAD ?= openroad
CELL_MIX_STAGE ?= 6_final
CHECKS_OUT := build/checks

STA ?= sta

.PHONY: four-state four-state-netlist ir-sum checks-bad-cases cell-mix-% output-stages output-stages-bad-case \
  reset-cones-bad-case reset-paths-bad-case

# $(call expect_failure,finding,command)
expect_failure = output=$$($(2) 2>&1); status=$$?; echo "$$output"; \
  if [ $$status -eq 0 ]; then echo "the bad case passed"; exit 1; fi; \
  grep -q -- '$(1)' <<<"$$output" || { echo "the bad case failed without the finding '$(1)'"; exit 1; }

# Four-state simulation of the RTL, and of both synthesized netlists
four-state:
	bash scripts/four_state.sh rtl

four-state-netlist:
	bash scripts/four_state.sh netlist

# SLVT share and utilization of a level's database, copied first. The top also gets the flat
# share over its hardened blocks' databases of the same stage.
cell-mix-%:
	@mkdir -p $(CHECKS_OUT)/cell_mix
	cp build/$*/$(CELL_MIX_STAGE).odb $(CHECKS_OUT)/cell_mix/$*.odb
	blocks=""; \
	for block in $$(echo 'source flow/$*/setup.tcl; if {[info exists ::flow(blocks)]} {puts $$::flow(blocks)}' | tclsh); do \
	  cp build/$$block/$(CELL_MIX_STAGE).odb $(CHECKS_OUT)/cell_mix/$$block.odb || exit 1; \
	  blocks="$$blocks $(CHECKS_OUT)/cell_mix/$$block.odb"; \
	done; \
	CELL_MIX_DB=$(CHECKS_OUT)/cell_mix/$*.odb CELL_MIX_BLOCKS="$$blocks" \
	  $(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/cell_mix.tcl

# Static IR drop of both levels added per rail, from their signoff runs
ir-sum:
	python3 scripts/ir_sum.py build/signoff/llr_plane/report.json build/signoff/llr_top/report.json

# Register and cells behind each host and APB output of the synthesized top
output-stages: synth-llr_top
	$(if $(OUTPUT_STAGES_EDIT),OUTPUT_STAGES_EDIT=$(OUTPUT_STAGES_EDIT)) $(STA) -no_init -no_splash -exit scripts/output_stages.tcl

# Registers, clock gates, macro inputs and output ports in the fan-out of a reset synchronizer's
# output that its reset does not clear, in a level's synthesized netlist. Then every register that
# the reset leaves alone and that reads a register it clears, against constraints/LEVEL.reset_paths.txt.
reset-cones-%: synth-%
	RESET_CONES_LEVEL=$* $(STA) -no_init -no_splash -exit scripts/reset_cones.tcl

# BAD CASES
# The output-stage case needs the top's netlist, so it stands apart from checks-bad-cases.
output-stages-bad-case: synth-llr_top
	$(call expect_failure,FAIL no timed path ends at host_tx_ready,\
	  env OUTPUT_STAGES_EDIT=tests/cases/output_stages_no_driver/edit.tcl $(STA) -no_init -no_splash -exit scripts/output_stages.tcl)

# The reset cone case is synthesized from its own RTL with the plane's cells, in a few seconds. Its
# one-register-later groups are listed but compared with no list, which also fails the run.
RESET_CONES_CASE := $(CHECKS_OUT)/reset_cones/reset_cone_enable.v
reset-cones-bad-case:
	@mkdir -p $(CHECKS_OUT)/reset_cones
	OUT=$(RESET_CONES_CASE) $(YOSYS) -q -l $(CHECKS_OUT)/reset_cones/synth.log -c tests/cases/reset_cone_enable/synth.tcl
	$(call expect_failure,-> held\[0\][^ ]*/D .register,\
	  env RESET_CONES_LEVEL=llr_plane RESET_CONES_NETLIST=$(RESET_CONES_CASE) RESET_CONES_TOP=reset_cone_enable \
	  RESET_PATHS_LIST=none $(STA) -no_init -no_splash -exit scripts/reset_cones.tcl)

# The one-register-later case passes the cone check, and its list leaves out the group of last.
RESET_PATHS_CASE := $(CHECKS_OUT)/reset_paths/reset_paths_missing.v
reset-paths-bad-case:
	@mkdir -p $(CHECKS_OUT)/reset_paths
	CASE=reset_paths_missing OUT=$(RESET_PATHS_CASE) $(YOSYS) -q -l $(CHECKS_OUT)/reset_paths/synth.log \
	  -c tests/cases/reset_cone_enable/synth.tcl
	$(call expect_failure,no line for rst_n last\[\*\] in,\
	  env RESET_CONES_LEVEL=llr_plane RESET_CONES_NETLIST=$(RESET_PATHS_CASE) RESET_CONES_TOP=reset_paths_missing \
	  RESET_PATHS_LIST=tests/cases/reset_paths_missing/reset_paths_missing.reset_paths.txt \
	  $(STA) -no_init -no_splash -exit scripts/reset_cones.tcl)

# The SLVT case edits the plane's placed database in memory, so it needs no final one.
checks-bad-cases:
	@mkdir -p $(CHECKS_OUT)/cell_mix
	cp build/llr_plane/3_place.odb $(CHECKS_OUT)/cell_mix/bad_case.odb
	$(call expect_failure,unknown samples on apb_pslverr apb_irq apb_prdata,\
	  bash scripts/four_state.sh rtl tests/cases/four_state_no_apb_reset)
	$(call expect_failure,FAIL slvt_share_llr_plane: 100,\
	  env CELL_MIX_DB=$(CHECKS_OUT)/cell_mix/bad_case.odb CELL_MIX_EDIT=tests/cases/cell_mix_slvt/edit.tcl \
	  $(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/cell_mix.tcl)
	python3 scripts/ir_sum.py --no-pending tests/cases/ir_sum/llr_plane.report.json tests/cases/ir_sum/llr_top.report.json
	$(call expect_failure,VDD .* 3.117%  *3%  FAIL,\
	  python3 scripts/ir_sum.py --no-pending tests/cases/ir_sum_over/llr_plane.report.json \
	  tests/cases/ir_sum_over/llr_top.report.json)
	$(call expect_failure,drop/VSS was not measured,\
	  python3 scripts/ir_sum.py --no-pending tests/cases/ir_sum/llr_plane.report.json \
	  tests/cases/ir_sum_missing/llr_top.report.json)
