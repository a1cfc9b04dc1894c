# The record sequence number goes in on the spare cells alone
ECO_MODE = metal

# The run of the change, after the release's in make eco-sim
ECO_SIM_RUNS = sequence

# Wrong designs that the sequence run must fail (make eco-sim-selftest): the
# released RTL, one that never sees a drop, and one that takes the drop in
# the cycle it is decided, where it meets the beat-1 write
ECO_SELFTEST_RUN = sequence
ECO_SELFTEST_EXPECT_released = record without LOSS carries SEQUENCE
ECO_SELFTEST_EXPECT_drops_unseen = records with LOSS since the core reset, expected 1
ECO_SELFTEST_EXPECT_drop_decided = assertion write_and_drop_apart
