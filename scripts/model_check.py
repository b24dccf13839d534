# python3 scripts/model_check.py TEST_FILE PENDING_FILE
# Runs the model self-check. A test named test_KEY whose KEY stands in the
# pending list runs as an expected failure, so the check fails when that test
# passes (its row must then be removed) or fails by anything other than its
# assertion. Every other test must pass.
import importlib.util
import sys
import time
import unittest
from pathlib import Path


def fail(reason):
    print(f"FAIL model_check: {reason}")
    sys.exit(1)


def cases(suite):
    for test in suite:
        if isinstance(test, unittest.TestSuite):
            yield from cases(test)
        else:
            yield test


if len(sys.argv) != 3:
    fail("usage: model_check.py TEST_FILE PENDING_FILE")
test_file, pending_file = sys.argv[1:]

try:
    with open(pending_file) as handle:
        pending = {line.split()[0] for line in handle if line.split() and ":" not in line.split()[0]}
except OSError as error:
    fail(f"cannot read {pending_file}: {error.strerror}")

# load the tests as the file itself would
try:
    spec = importlib.util.spec_from_file_location(Path(test_file).stem, test_file)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
except Exception as error:
    fail(f"cannot load {test_file}: {type(error).__name__}: {error}")
suite = unittest.defaultTestLoader.loadTestsFromModule(module)
tests = list(cases(suite))
if not tests:
    fail(f"{test_file} holds no tests")

# listed misses
for test in tests:
    name = test._testMethodName
    if name.removeprefix("test_") in pending:
        setattr(type(test), name, unittest.expectedFailure(getattr(type(test), name)))

start = time.monotonic()
result = unittest.TextTestRunner(stream=sys.stdout, verbosity=2).run(suite)
print(f"model_check_tests {result.testsRun}")
print(f"model_check_seconds {time.monotonic() - start:.1f}")

problems = [f"{test.id()} failed" for test, _ in result.failures]
problems += [f"{test.id()} stopped with an error" for test, _ in result.errors]
problems += [f"{test.id()} was skipped" for test, _ in result.skipped]
for test in result.unexpectedSuccesses:
    key = test._testMethodName.removeprefix("test_")
    problems.append(f"{test.id()} passed while {key} stands in {pending_file}; remove the row")
for test, trace in result.expectedFailures:
    key = test._testMethodName.removeprefix("test_")
    if trace.rstrip().splitlines()[-1].startswith("AssertionError"):
        print(f"OPEN model_check: pending {key}; {test.id()} fails as listed")
    else:
        problems.append(f"{test.id()} is listed under {key} but stopped with an error, not on its assertion")
if problems:
    fail("; ".join(problems))
print("PASS model_check")
