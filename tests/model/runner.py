"""Plain runner for the model tests, for hosts without pytest."""

import glob
import importlib
import os
import sys
import time
import traceback


def run(namespace):
    """Run every test_ function of a module's namespace; return the exit code."""
    passed, failed = run_functions(namespace)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def run_functions(namespace):
    tests = [(name, function) for name, function in namespace.items()
             if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        start = time.time()
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
        else:
            passed += 1
            print("ok   %s (%.1f s)" % (name, time.time() - start))
    return passed, failed


def main():
    folder = os.path.dirname(os.path.abspath(__file__))
    sys.path.insert(0, folder)
    passed = 0
    failed = 0
    for path in sorted(glob.glob(os.path.join(folder, "test_*.py"))):
        name = os.path.splitext(os.path.basename(path))[0]
        print("== %s" % name)
        module = importlib.import_module(name)
        counts = run_functions(vars(module))
        passed += counts[0]
        failed += counts[1]
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
