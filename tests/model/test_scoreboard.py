# ==========================================================================
# test_scoreboard.py
# Testbench scoreboard against the reference model, in Verilator
# ==========================================================================

import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))
import alunite_rc_model as model  # noqa: E402

BUILD = os.path.join(ROOT, 'build', 'bench', 'model_test')
SOURCES = ['rtl/alunite_pkg.sv', 'tb/alunite_rc_scoreboard.sv',
           'tb/scoreboard_check_tb.sv']
THREADS = '4'


def harness():
    binary = os.path.join(BUILD, 'obj', 'check')
    newest = max(os.path.getmtime(os.path.join(ROOT, s)) for s in SOURCES)
    if os.path.exists(binary) and os.path.getmtime(binary) > newest:
        return binary
    command = ['verilator', '--binary', '--timing', '-j', THREADS, '-Wno-fatal',
               '--timescale', '1ns/1ps', '--top-module', 'scoreboard_check_tb',
               '-Mdir', os.path.join(BUILD, 'obj'), '-o', 'check'] + SOURCES
    environment = dict(os.environ, TMPDIR='/tmp')
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                            env=environment)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    return binary


def cases():
    folder = os.path.join(BUILD, 'cases')
    if not os.path.exists(os.path.join(folder, 'features_alt.hex')):
        os.makedirs(folder, exist_ok=True)
        model.write_scenario(model.features_scenario(), folder)
    return folder


def check(folder, scenario, alternative=0):
    result = subprocess.run([harness(), '+cases=' + folder, '+scenario=' + scenario,
                             '+alternative=%d' % alternative],
                            cwd=ROOT, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if 'CHECK' in line]
    return lines[-1] if lines else 'no verdict: ' + result.stdout[-500:]


# --------------------------------------------------------------------------
# Agreement
# --------------------------------------------------------------------------
def test_workload_agrees():
    assert check(os.path.join(ROOT, 'tests', 'cases'), 'workload') == 'CHECK PASS'


def test_features_agree():
    assert check(cases(), 'features') == 'CHECK PASS'


def test_restart_alternative_agrees():
    assert check(cases(), 'features', 1) == 'CHECK PASS'


# --------------------------------------------------------------------------
# A wrong expectation fails
# --------------------------------------------------------------------------
def test_wrong_vector_fails():
    folder = os.path.join(BUILD, 'wrong')
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, 'tests', 'cases'), folder)
    path = os.path.join(folder, 'workload_out.hex')
    with open(path) as handle:
        lines = handle.read().split('\n')
    data = [i for i, line in enumerate(lines) if line and not line.startswith('//')]
    line = lines[data[1200]]
    lines[data[1200]] = line[:-1] + ('0' if line[-1] != '0' else '1')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))
    assert check(folder, 'workload').startswith('CHECK FAIL')
