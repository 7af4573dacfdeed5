include = ["signoff/merlin_prach.limits.toml", "signoff/merlin_prach_common.toml"]
design = "designs/merlin_prach.json"

[files]
synth = "build/synth/merlin_prach/merlin_prach.v"
def = "build/pnr/merlin_prach/final.def"
gds = "build/pnr/merlin_prach/final.gds"

# hazards of the design review
[[fault]]
patch = "tests/cases/fault_drain_before_write_back.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/cases/fault_root_start_slot_only.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/cases/fault_ready_reset_unregistered.patch"
fails = "bench:run/test=core_reset"

# configuration commits
[[fault]]
patch = "tests/cases/fault_commit_inside_repetition.patch"
fails = "bench:run/test=registers"

# accumulator read loop
[[fault]]
patch = "tests/cases/fault_read_select_late.patch"
fails = "bench:run/test=directed"
