"""Run the model self-tests: python3 -m tests.model [name ...]."""

import importlib
import sys
import time
import traceback

from tests.model import Skip

MODULES = ("test_signal", "test_pam", "test_tables", "test_receiver", "test_demod", "test_frequency",
           "test_cases")


def main(selected):
    passed = 0
    failed = 0
    skipped = 0
    for name in MODULES:
        module = importlib.import_module(f"tests.model.{name}")
        for attribute in sorted(dir(module)):
            if not attribute.startswith("test_"):
                continue
            label = f"{name}.{attribute}"
            if selected and not any(s in label for s in selected):
                continue
            start = time.time()
            try:
                getattr(module, attribute)()
            except Skip as reason:
                skipped += 1
                print(f"skip {label}: {reason}")
            except Exception:
                failed += 1
                print(f"FAIL {label}")
                traceback.print_exc()
            else:
                passed += 1
                print(f"ok   {label} ({time.time() - start:.1f} s)")
    print(f"{passed} passed, {failed} failed, {skipped} skipped")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
