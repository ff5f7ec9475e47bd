#!/usr/bin/env python3
# ==========================================================================
# run_tests.py
# Runs the reference model self-tests
# ==========================================================================

import importlib
import os
import sys
import traceback

MODULES = ['test_arithmetic', 'test_vectors', 'test_scoreboard']


def main(selected):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    passed = 0
    failed = 0
    for name in MODULES:
        module = importlib.import_module(name)
        for test in sorted(n for n in dir(module) if n.startswith('test_')):
            if selected and test not in selected and name not in selected:
                continue
            try:
                getattr(module, test)()
                passed += 1
                print('pass  %s.%s' % (name, test))
            except Exception:
                failed += 1
                print('FAIL  %s.%s' % (name, test))
                traceback.print_exc()
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
