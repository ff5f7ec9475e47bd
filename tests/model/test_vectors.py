# ==========================================================================
# test_vectors.py
# Committed test vectors match their generator
# ==========================================================================

import filecmp
import os
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))
import alunite_rc_model as model  # noqa: E402

CASES = os.path.join(ROOT, 'tests', 'cases')
WORKLOAD = ['workload_setup.hex', 'workload_tx.hex', 'workload_lane.hex',
            'workload_out.hex', 'workload_writes.hex', 'workload_profile.hex',
            'workload_taps.hex', 'workload_build.txt']


def differing(folder):
    return [name for name in WORKLOAD
            if not filecmp.cmp(os.path.join(folder, name),
                               os.path.join(CASES, name), shallow=False)]


def test_workload_vectors_current():
    with tempfile.TemporaryDirectory() as folder:
        model.write_scenario(model.workload_scenario(), folder)
        assert differing(folder) == []


def test_workload_figures():
    scenario = model.workload_scenario()
    settings = scenario.settings
    assert settings['end_word'] - settings['first_word'] > 2100
    assert settings['end_word'] - settings['tx_start'] > 2 * 1024
    first_valid = min(settings['tx_start'] + 33 + (d + 3) // 4
                      for d in settings['delays'])
    assert first_valid >= settings['first_word']


def test_changed_vector_is_seen():
    with tempfile.TemporaryDirectory() as folder:
        model.write_scenario(model.workload_scenario(), folder)
        path = os.path.join(folder, 'workload_out.hex')
        with open(path) as handle:
            lines = handle.read().split('\n')
        lines[100] = lines[100][:-1] + ('0' if lines[100][-1] != '0' else '1')
        with open(path, 'w') as handle:
            handle.write('\n'.join(lines))
        assert differing(folder) == ['workload_out.hex']
