#!/usr/bin/env python3
"""Run every model test; exits nonzero when any of them fails."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TESTS = ["test_fp.py", "test_box_property.py", "test_node_entries.py", "test_traverse.py"]

failed = []
for test in TESTS:
    print("== %s" % test, flush=True)
    if subprocess.call([sys.executable, os.path.join(HERE, test)]) != 0:
        failed.append(test)

print("model tests: %d run, %d failed %s" % (len(TESTS), len(failed), " ".join(failed)))
sys.exit(1 if failed else 0)
