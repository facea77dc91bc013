# =============================================================================
# test_vectors.py  Generated cases against a replay through the model
# =============================================================================

import os
import sys
import tempfile

from model import iboc_vectors as vectors

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
NAMES = ("workload", "burst", "levels", "retune", "reject", "fresh", "weakfresh", "resets", "spi",
         "cutoff")
CASE_LIMIT_CYCLES = 250000


def load_generator():
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import gen_cases
    return gen_cases


def test_every_case_present():
    for name in NAMES:
        for file_name in ("stim.hex", "jobs.hex", "reports.hex"):
            assert os.path.isfile(os.path.join(CASES, name, file_name)), (name, file_name)


def test_cases_match_replay():
    for name in NAMES:
        folder = os.path.join(CASES, name)
        jobs, reports, marks, cycles = vectors.replay(os.path.join(folder, "stim.hex"))
        listed = vectors.read_jobs(os.path.join(folder, "jobs.hex"))
        mandatory = [job for optional, job in listed if not optional]
        assert marks[vectors.MARK_JOB] == len(mandatory), name
        assert marks[vectors.MARK_MAYBE] == len(listed) - len(mandatory), name
        assert [job for job in jobs if job in mandatory] == mandatory, name
        position = 0
        for job in jobs:
            while listed[position][1] != job:
                assert listed[position][0], (name, position)
                position += 1
            position += 1
        assert all(len(job) == 463 for optional, job in listed), name
        expected = vectors.read_reports(os.path.join(folder, "reports.hex"))
        assert [(slot, value) for optional, slot, value in expected] == reports, name
        assert cycles < CASE_LIMIT_CYCLES, name


def test_cases_regenerate_identically():
    generator = load_generator()
    with tempfile.TemporaryDirectory() as folder:
        for name in NAMES:
            case = generator.CASES[name]()
            case.write(folder, generator.GENERATOR)
            for file_name in ("stim.hex", "jobs.hex", "reports.hex"):
                with open(os.path.join(folder, name, file_name)) as handle:
                    fresh = handle.read()
                with open(os.path.join(CASES, name, file_name)) as handle:
                    committed = handle.read()
                assert fresh == committed, (name, file_name)
