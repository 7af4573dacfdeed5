PROOF_DIR := build/proofs
PROOF_ROOT = $(abspath $(PROOF_DIR))
PROOF_JOBS := 1

.PHONY: proofs proofs-case proof-lane-frames proof-lane-frames-case proof-lane-commands \
  proof-lane-commands-case proof-copy-rule proof-copy-rule-case proof-stop-rule proof-stop-rule-case \
  proof-frame-window proof-frame-window-case

proofs: proof-lane-commands proof-copy-rule proof-stop-rule proof-lane-frames proof-frame-window

proofs-case: proof-lane-commands-case proof-copy-rule-case proof-stop-rule-case proof-lane-frames-case \
  proof-frame-window-case

# SymbiYosys exits 0 only on PASS, so a failed or undecided proof stops make
sby_run = cd proofs/$(1) && timeout 600 sby -j $(PROOF_JOBS) -f $(1).sby -d $(PROOF_ROOT)/$(1)_$(2) $(2) \
  > $(PROOF_ROOT)/$(1)_$(2).log 2>&1 || { tail -5 $(PROOF_ROOT)/$(1)_$(2).log; exit 1; }

# a case passes only on a counterexample, not on a time-out or a broken run
sby_case = cd proofs/$(1) && timeout 600 sby -j $(PROOF_JOBS) -f $(1).sby -d $(PROOF_ROOT)/$(1)_$(2) $(2) \
  > $(PROOF_ROOT)/$(1)_$(2).log 2>&1; \
  if grep -q "DONE (FAIL" $(PROOF_ROOT)/$(1)_$(2).log && grep -q "failed assertion" $(PROOF_ROOT)/$(1)_$(2).log; then \
    grep -m 1 "failed assertion" $(PROOF_ROOT)/$(1)_$(2).log; echo "$(1) $(2) fails as it must"; \
  else tail -3 $(PROOF_ROOT)/$(1)_$(2).log; echo "$(1) $(2) did not fail"; exit 1; fi

# scheduler: lane reset, command grid and spacing
proof-lane-commands:
	mkdir -p $(PROOF_DIR)
	$(call sby_run,lane_commands,prove)

# the same proof on a scheduler that starts roots off the frame grid
$(PROOF_DIR)/off_grid_rtl/occasion_sched.v: rtl/occasion_sched.v
	mkdir -p $(@D)
	sed "s/ & (frame_count == 8'd255)//" $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1

proof-lane-commands-case: $(PROOF_DIR)/off_grid_rtl/occasion_sched.v
	@$(call sby_case,lane_commands,off_grid)

# ingress and scheduler: no beat into a root's copy for 517 edges
proof-copy-rule:
	mkdir -p $(PROOF_DIR)
	$(call sby_run,copy_rule,prove)

# The same proof on an ingress that fills copy 0 whether it is held or not.
# Its occasions take three beats, so that the fault shows within 40 edges.
$(PROOF_DIR)/any_copy_rtl/prach_ingress.v: rtl/prach_ingress.v
	mkdir -p $(@D)
	sed -e "s/  wire chosen_copy = buffered_q\[0\];/  wire chosen_copy = 1'b0;/" \
	  -e "s/  localparam \[7:0\] BEATS = 8'd139;/  localparam [7:0] BEATS = 8'd3;/" \
	  -e "s/  localparam \[7:0\] BEAT_LIMIT = 8'd140;/  localparam [7:0] BEAT_LIMIT = 8'd4;/" $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 3

proof-copy-rule-case: $(PROOF_DIR)/any_copy_rtl/prach_ingress.v
	@$(call sby_case,copy_rule,any_copy)

# scheduler, combiner and weight: the lane clock runs 806 edges after every command
proof-stop-rule:
	mkdir -p $(PROOF_DIR)
	$(call sby_run,stop_rule,prove)

# the same proof with lane stats at any time
proof-stop-rule-case:
	mkdir -p $(PROOF_DIR)
	@$(call sby_case,stop_rule,early_stats)

# lane: whole frames, frame grid, lag runs, earlier-pass words and pass thresholds under the top's rules
proof-lane-frames:
	mkdir -p $(PROOF_DIR)
	$(call sby_run,lane_frames,prove)
	$(call sby_run,lane_frames,cover)
	$(call sby_run,lane_frames,threshold)

proof-lane-frames-case:
	mkdir -p $(PROOF_DIR)
	@$(call sby_case,lane_frames,short_reset)
	@$(call sby_case,lane_frames,no_copy_rule)

# Four-state runs of one engine whose input register takes the input in every
# cycle. Every sample outside frame F is unknown, so a known output in F's
# window depends on F's samples alone.
FRAME_WINDOW_DIR := $(PROOF_DIR)/frame_window
FRAME_WINDOW_FILES := rtl/idft_stage.v rtl/idft_delay.v rtl/idft_rotate.v rtl/twiddle_table.v \
  rtl/rf_64x64.v rtl/rf_128x64.v sim/models/fakeregfile_64x64.v sim/models/fakeregfile_128x64.v \
  proofs/frame_window/frame_window_tb.v
FRAME_WINDOW_SCENARIOS := after_reset idle_1 idle_130 idle_300 grid grid_gap wake reset_window
FRAME_WINDOW_BROKEN := off_grid gap_in_frame

$(FRAME_WINDOW_DIR)/idft256.v: rtl/idft256.v
	mkdir -p $(@D)
	sed 's/^  if (in_valid) begin$$/  if (1) begin/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1

frame_window_run = timeout 300 $(call sim_run,frame_window_tb,$(FRAME_WINDOW_DIR)/idft256.v $(FRAME_WINDOW_FILES),+scenario=$(1)) \
  > $(FRAME_WINDOW_DIR)/$(1).log 2>&1

proof-frame-window: $(FRAME_WINDOW_DIR)/idft256.v
	@for scenario in $(FRAME_WINDOW_SCENARIOS); do \
	  $(call frame_window_run,$$scenario); \
	  if grep -q "FRAME WINDOW FAIL" $(FRAME_WINDOW_DIR)/$$scenario.log \
	    || ! grep -q "^FRAME WINDOW PASS" $(FRAME_WINDOW_DIR)/$$scenario.log; then \
	    grep -m 8 "FAIL\|rror" $(FRAME_WINDOW_DIR)/$$scenario.log; echo "frame window $$scenario failed"; exit 1; fi; \
	  grep "^scenario" $(FRAME_WINDOW_DIR)/$$scenario.log; \
	done

# an off-grid restart inside the window, and a gap inside F, must each fail
proof-frame-window-case: $(FRAME_WINDOW_DIR)/idft256.v
	@for scenario in $(FRAME_WINDOW_BROKEN); do \
	  $(call frame_window_run,$$scenario); \
	  if grep -q "^scenario" $(FRAME_WINDOW_DIR)/$$scenario.log \
	    && grep -q "FRAME WINDOW FAIL" $(FRAME_WINDOW_DIR)/$$scenario.log \
	    && ! grep -q "^FRAME WINDOW PASS" $(FRAME_WINDOW_DIR)/$$scenario.log; then \
	    echo "frame window $$scenario fails as it must"; \
	  else echo "frame window $$scenario did not fail"; exit 1; fi; \
	done
