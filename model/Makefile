export PYTHONDONTWRITEBYTECODE := 1

BUILD := ../build/model
THREADS := 2
TIME_LIMIT := 300
MODELS := llr_link llr_merge

.PHONY: model lap stale window ref mutants clean

model: $(MODELS:%=$(BUILD)/%.pass)

# VERIFIERS

define check
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install -y rumur)" >&2; exit 1; }
	@mkdir -p $(BUILD)
	@rm -f $@
	rumur --threads $(THREADS) --pack-state off $< -o $(BUILD)/$*.c
	cc -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@echo "checking $* (at most $(TIME_LIMIT) s)"
	@timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -a -A3 "error trace for\|not hit" $(BUILD)/$*.log; \
	  echo "$*: failed (exit $$status, 124 is the time-out), see $(BUILD)/$*.log" >&2; exit 1; \
	fi
	@grep -a "cover\|rules fired in" $(BUILD)/$*.log
	@touch $@
endef

$(BUILD)/%.pass: %.m
	$(check)

# LAP OF THE TAG SPACE

# Eight tags, a reorder buffer of two and frames beyond the buffer dropped as in
# the hardware let the head lap the tag space, which the run above cannot.
LAP := -e "s/^  REORDER: 4;/  REORDER: 2;/" -e "s/^  TAGS: 16;/  TAGS: 8;/" \
       -e "s/^  HOST_FRAMES: 3;/  HOST_FRAMES: 8;/" -e "s/^  FAULTS: 1;/  FAULTS: 0;/" \
       -e "s/    error \"frame beyond the reorder buffer\";/    return;/"

lap: $(BUILD)/llr_link_lap.pass

$(BUILD)/llr_link_lap.m: llr_link.m
	@mkdir -p $(BUILD)
	sed $(LAP) $< > $@

$(BUILD)/llr_link_lap.pass: $(BUILD)/%.pass: $(BUILD)/%.m
	$(check)

# REORDER BUFFER WIDER THAN A QUARTER

# Four slots in twelve tags leave the lap bound one tag short of the stale frame,
# so the handshake bound has to hold the head back. The fixed model passes only
# with one frame per replay window and lane, one re-enable and a handshake bound
# of two frames (a shorter lock_timeout than the derived five). At three it fails.
STALE := -e "s/^  TAGS: 16;/  TAGS: 12;/" -e "s/^  WINDOW: 2;/  WINDOW: 1;/" \
         -e "s/^  LANE_DEPTH: 2;/  LANE_DEPTH: 1;/" -e "s/^  HOST_FRAMES: 3;/  HOST_FRAMES: 9;/" \
         -e "s/^  FAULTS: 1;/  FAULTS: 0;/" -e "s/^  REENABLES: 2;/  REENABLES: 1;/" \
         -e "s/^  HANDSHAKE_STEPS: .*;/  HANDSHAKE_STEPS: 2;/" \
         -e "s/    error \"frame beyond the reorder buffer\";/    return;/"

stale: $(BUILD)/llr_link_stale.pass

$(BUILD)/llr_link_stale.m: llr_link.m
	@mkdir -p $(BUILD)
	sed $(STALE) $< > $@

$(BUILD)/llr_link_stale.pass: $(BUILD)/%.pass: $(BUILD)/%.m
	$(check)

# WIDER REORDER BUFFER OF THE MERGE MODEL

# A plane runs ahead of a stalled head only as far as the reorder buffer
# reaches, so this run widens it from 16 to 24 slots.
WINDOW := -e "s/^  REORDER: 16;/  REORDER: 24;/" -e "s/^  TAGS: 32;/  TAGS: 48;/"

window: $(BUILD)/llr_merge_window.pass

$(BUILD)/llr_merge_window.m: llr_merge.m
	@mkdir -p $(BUILD)
	sed $(WINDOW) $< > $@

$(BUILD)/llr_merge_window.pass: $(BUILD)/%.pass: $(BUILD)/%.m
	$(check)

# REFERENCE MODEL

ref:
	@mkdir -p $(BUILD)
	python3 llr_ref.py
	python3 -c "import llr_ref; llr_ref.run_scenario(frames=3000, planes=2, loss=0.02, corruption=0.02, latency=20, seed=4)"
	cp ../tests/cases/crc_frames.hex ../tests/cases/lane_words.hex $(BUILD)/
	python3 gen_cases.py
	cmp ../tests/cases/crc_frames.hex $(BUILD)/crc_frames.hex
	cmp ../tests/cases/lane_words.hex $(BUILD)/lane_words.hex

# MUTANTS

# Each variant drops one rule and must fail, which shows the checks can fail.
MUTANTS := init_restart first_data stale_replay lap_bound head_first handoff write_by any_tag bad_crc

mutants: $(MUTANTS:%=$(BUILD)/mutant_%.fail)

$(BUILD)/mutant_init_restart.m: llr_link.m
	@mkdir -p $(BUILD)
	sed "s/^  FIX_INIT_RESTART: true;/  FIX_INIT_RESTART: false;/" $< > $@

$(BUILD)/mutant_first_data.m: llr_link.m
	@mkdir -p $(BUILD)
	sed "s/^  FIX_FIRST_DATA: true;/  FIX_FIRST_DATA: false;/" $< > $@

# The lap bound stops the alias whenever the reorder buffer is at most a quarter
# of the tag space, as in the RTL, so this variant runs in the stale configuration.
$(BUILD)/mutant_stale_replay.m: llr_link.m
	@mkdir -p $(BUILD)
	sed -e "s/^  FIX_STALE_REPLAY: true;/  FIX_STALE_REPLAY: false;/" $(STALE) $< > $@

$(BUILD)/mutant_lap_bound.m: llr_link.m
	@mkdir -p $(BUILD)
	sed -e "s/^  LAP_BOUND: true;/  LAP_BOUND: false;/" $(LAP) $< > $@

$(BUILD)/mutant_head_first.m: llr_merge.m
	@mkdir -p $(BUILD)
	sed "s/^  HEAD_FIRST: true;/  HEAD_FIRST: false;/" $< > $@

# rxf_ready from the free register alone refuses the frame after next of a
# frame written in cycle 5
$(BUILD)/mutant_handoff.m: llr_merge.m
	@mkdir -p $(BUILD)
	sed "s/^  HANDOFF: true;/  HANDOFF: false;/" $< > $@

# a frame that loses its first write slot is written in cycle 5, not 4
$(BUILD)/mutant_write_by.m: llr_merge.m
	@mkdir -p $(BUILD)
	sed "s/^  WRITE_BY: 5;/  WRITE_BY: 4;/" $< > $@

# Without the tag order a frame is written in cycle 7. It loses its first slot
# to the other plane, and its second to a head frame that its own plane sent
# after it, while the pointer passes to the other plane. It shows at four slots.
$(BUILD)/mutant_any_tag.m: llr_merge.m
	@mkdir -p $(BUILD)
	sed -e "s/^  IN_ORDER: true;/  IN_ORDER: false;/" \
	    -e "s/^  REORDER: 16;/  REORDER: 4;/" -e "s/^  TAGS: 32;/  TAGS: 8;/" $< > $@

$(BUILD)/mutant_%.fail: $(BUILD)/mutant_%.m
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install -y rumur)" >&2; exit 1; }
	@rm -f $@
	rumur --threads $(THREADS) --pack-state off $< -o $(BUILD)/mutant_$*.c
	cc -O2 -mcx16 -o $(BUILD)/mutant_$* $(BUILD)/mutant_$*.c -lpthread
	@timeout $(TIME_LIMIT) $(BUILD)/mutant_$* > $(BUILD)/mutant_$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q "error trace for" $(BUILD)/mutant_$*.log; then \
	  echo "mutant_$*: expected a counterexample (exit $$status)" >&2; exit 1; \
	fi
	@grep -a -A2 "error trace for" $(BUILD)/mutant_$*.log | tail -1
	@touch $@

# the reference scenario must notice frames taken with a bad CRC
$(BUILD)/mutant_bad_crc.fail: llr_ref.py
	@mkdir -p $(BUILD)
	@rm -f $@
	@if python3 -c "import llr_ref as r; p = r.parse_frame; r.parse_frame = lambda d: dict(p(d), crc_ok=True); r.run_scenario(frames=500, seed=5)" 2> $(BUILD)/mutant_bad_crc.log; then \
	  echo "mutant_bad_crc: expected the scenario to fail" >&2; exit 1; \
	fi
	@tail -1 $(BUILD)/mutant_bad_crc.log
	@touch $@

clean:
	rm -f $(BUILD)/llr_* $(BUILD)/mutant_*
