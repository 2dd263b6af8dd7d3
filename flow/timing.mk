# TIMING REPORTS
# Flat timing, Gray pointer buses and clock trees, in OpenSTA on the netlists and SPEF that
# signoff writes under each level's run folder. A script runs THREADS sessions at a time,
# records a miss in signoff/pending (or PENDING) and clears the row once it is met.

THREADS ?= 4
PLANE_OUT ?= build/signoff/llr_plane
TOP_OUT ?= build/signoff/llr_top
PLANE_VIEWS ?= build/llr_plane
GRAY_LEVEL ?= flat
PENDING ?=

timing_options = --plane $(PLANE_OUT) --top $(TOP_OUT) --views $(PLANE_VIEWS) --threads $(THREADS) \
  $(if $(PENDING),--pending $(PENDING))

.PHONY: flat-timing gray-report clock-report-plane clock-report-top clock-report-flat timing-cases

flat-timing:
	tclsh scripts/flat_timing.tcl $(timing_options) --out build/sta/flat_timing

# GRAY_LEVEL=plane reports the plane alone, before the top is routed
gray-report:
	tclsh scripts/gray_report.tcl $(timing_options) $(if $(filter plane,$(GRAY_LEVEL)),--top "") \
	  --out build/sta/gray_report_$(GRAY_LEVEL)

clock-report-plane clock-report-top clock-report-flat: clock-report-%:
	tclsh scripts/clock_report.tcl $(timing_options) --level $* --out build/sta/clock_report_$*

# BAD CASES
# Each case's edit.tcl is sourced after the constraints. The script must fail, and the case's
# own pending file (never signoff/pending) must hold the finding that the edit causes.
# $(call timing_case,script,case,options,pending row pattern)
timing_case = rm -rf build/sta/cases/$(2) && \
  ! tclsh scripts/$(1).tcl $(timing_options) $(3) --edit tests/cases/$(2)/edit.tcl --out build/sta/cases/$(2) && \
  grep -q '$(4)' build/sta/cases/$(2)/pending && echo "$(2): failed as it should"

timing-cases:
	$(call timing_case,flat_timing,flat_timing_lane_setup,,^flat_timing_SS_setup .* on lane0_rx_clk )
	$(call timing_case,flat_timing,flat_timing_clock_pair,,^flat_timing_clock_pairs .* core_clk to lane0_rx_clk )
	$(call timing_case,gray_report,gray_bus_skew,--top "",^gray_bus_skew .* on u_tx_eb wr )
	$(call timing_case,clock_report,clock_core_skew,--level plane,^clock_skew_core_clk_plane .*u_rd_gray_sync.meta.0.)
