#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_tests.py  Runs the unit checks of the model
# ----------------------------------------------------------------------------

import sys
import unittest
from pathlib import Path

here = Path(__file__).resolve().parent
sys.path.insert(0, str(here))

suite = unittest.defaultTestLoader.discover(str(here), pattern="test_*.py")
if suite.countTestCases() == 0:
    print("0 passed, 1 failed (no tests found)")
    sys.exit(1)

result = unittest.TextTestRunner(verbosity=2).run(suite)
failed = len(result.failures) + len(result.errors) + len(result.unexpectedSuccesses)
passed = result.testsRun - failed - len(result.skipped)
print(f"{passed} passed, {failed} failed, {len(result.skipped)} skipped")
sys.exit(0 if failed == 0 and not result.skipped else 1)
