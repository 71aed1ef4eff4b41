"""Reference model, schedule compiler and test cases of the transformer engine."""

import os

# Keep numpy's linear algebra on one thread, as the matrices are 16 by 16.
for _name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")
