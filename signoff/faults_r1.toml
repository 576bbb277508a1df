# The faults of revision 0, planted in rtl/ and carried into the revision's
# copy by applying the ECO's patch again.

# review item R1
[[fault]]
name = "rounding_before_negation"
patch = "tests/faults/rounding_before_negation.patch"
build = "make eco-source"
fails = "bench:run/test=ties,hclk_ns=*,seed=4*"

# review item R2
# Only the fast fabric clock lands a tap write between TRAIN falling and RUNNING
# falling, so this run alone can see the write accepted.
[[fault]]
name = "refusal_by_train"
patch = "tests/faults/refusal_by_train.patch"
build = "make eco-source"
fails = "bench:run/test=control,hclk_ratio=0.3,seed=6*"

# review item R3
[[fault]]
name = "response_words_reset"
patch = "tests/faults/response_words_reset.patch"
build = "make eco-source"
fails = "bench:run/test=resets,*"

# review item R5
[[fault]]
name = "reference_one_cycle_late"
patch = "tests/faults/reference_one_cycle_late.patch"
build = "make eco-source"
fails = "bench:run/test=row,instance=5,hclk_ns=*,seed=10*"

# review item S1
[[fault]]
name = "restart_lost_in_stop"
patch = "tests/faults/restart_lost_in_stop.patch"
build = "make eco-source"
fails = "bench:run/test=control,*"

# review item S2
[[fault]]
name = "stop_waits_for_samples"
patch = "tests/faults/stop_waits_for_samples.patch"
build = "make eco-source"
fails = "bench:run/test=control,*"

# review item S3
[[fault]]
name = "refused_before_reset_copy"
patch = "tests/faults/refused_before_reset_copy.patch"
build = "make eco-source"
fails = "bench:run/test=resets,*"

# revision 1: HOLD_TARGET lost on its way to the update
[[fault]]
name = "hold_target_lost"
patch = "tests/faults/hold_target_lost.patch"
fails = "bench:run/test=control,hclk_ns=*,seed=5,hold_target=1*"
