# =============================================================================
# test_weak_fresh.py  Weak fresh station at +-50 Hz over 20 blocks
# =============================================================================

from model.test_system import run_station

# The levels case's weak station
WEAK_SEED = 301
WEAK_LEVEL_SHIFT = 4
BLOCKS = 20
FIRST_LOCKED = 2
FIRST_CLEAN = 3


def hard_errors_per_block(offset_hz, seed):
    results, chip = run_station(offset_hz, WEAK_LEVEL_SHIFT, blocks=BLOCKS, seed=seed)
    locked = [result["locked"] for result in results]
    errors = [sum(result["errors"].values()) for result in results]
    return locked, errors


def test_weak_fresh_station_locks_by_block_2():
    for offset in (50.0, -50.0):
        locked, errors = hard_errors_per_block(offset, WEAK_SEED)
        assert not locked[0], (offset, locked)
        assert all(locked[FIRST_LOCKED:]), (offset, locked)


# Seed 309 gave the most errors (3 and 4 a block) while unlocked blocks
# still updated the equalizer.
def test_weak_fresh_station_error_free_after_lock():
    for offset in (50.0, -50.0):
        for seed in (WEAK_SEED, 309):
            locked, errors = hard_errors_per_block(offset, seed)
            assert errors[FIRST_CLEAN:] == [0] * (BLOCKS - FIRST_CLEAN), (offset, seed, errors)
