#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import prach_model as model  # noqa: E402
import test_model  # noqa: E402

# The CORDIC without guard bits misses the accuracy bound, and a doubled start
# value overflows the 21-bit x and y of the RTL.
CASES = [
    ("no guard bits", {"CORDIC_GUARD": 0, "CORDIC_X0": 19898}, [test_model.test_cordic_accuracy]),
    ("doubled start value", {"CORDIC_X0": 2 * model.CORDIC_X0},
     [test_model.test_cordic_accuracy, test_model.test_cordic_register_range]),
]

# Exit 0 only when every check fails its bad input with an assertion. A check
# that passes, or any other error, exits 1.
missed = 0
for name, constants, tests in CASES:
    saved = {key: getattr(model, key) for key in constants}
    for key, value in constants.items():
        setattr(model, key, value)
    for test in tests:
        try:
            test()
            missed += 1
            print("MISS  %s passed with %s" % (test.__name__, name))
        except AssertionError as error:
            print("ok    %s fails with %s: %s" % (test.__name__, name, error or "assertion"))
    for key, value in saved.items():
        setattr(model, key, value)

sys.exit(1 if missed else 0)
