UNITS_LANE := root_gen conj_mult idft256 occasion_buffer power_sum profile_store lane_ctrl
UNITS_TOP := prach_ingress occasion_sched lane_combiner noise_weight accumulator peak_search report_stream ahb_regs cfg_cdc

.PHONY: synth-units

# each unit synthesized alone with the level's settings, for the cell count by unit
synth-units: $(KIT_STAMP)
	mkdir -p build/synth/units
	@echo "unit,cells,registers" > build/synth/units/cells.csv
	@for unit in $(UNITS_LANE) $(UNITS_TOP); do \
	  THREADS=4 $(SYNTH_RUN) $$unit $(KIT_DIR) constraints/unit_count.sdc build/synth/units/$$unit "" "" \
	    $(call design_files,merlin_prach) > build/synth/units/$$unit.log 2>&1 || { echo "$$unit failed"; exit 1; }; \
	  echo "$$unit,$$(awk '/^cells /{print $$2}' build/synth/units/$$unit/results.txt),$$(awk '/^registers /{print $$2}' build/synth/units/$$unit/results.txt)" >> build/synth/units/cells.csv; \
	done
	@cat build/synth/units/cells.csv
