# -----------------------------------------------------------------------------
# conftest.py : import path and thread limits for model tests
# -----------------------------------------------------------------------------

import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TESTS = os.path.dirname(os.path.abspath(__file__))
for path in (REPOSITORY, TESTS):
    if path not in sys.path:
        sys.path.insert(0, path)
