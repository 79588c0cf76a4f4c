# HOSUR-LDPC reference model
import os

# pin numpy's thread pools so runs repeat and stay within the core budget
for name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(name, "1")
