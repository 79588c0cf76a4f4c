#!/usr/bin/env python3
"""Cover counts of the ECO 1 cluster bench, with the covers of the counter clear."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tb"))
import covers  # noqa: E402

LEVEL = "hosur_ldpc_eco1"

covers.LEVELS[LEVEL] = "designs/hosur_ldpc_eco1.json"
covers.REQUIRED.update({
    "clear against an event read": "clear_event",
    "clear against an event add": "clear_select",
    "clear against an event write-back": "clear_update",
})

if __name__ == "__main__":
    sys.argv[1:1] = ["--level", LEVEL]
    sys.exit(covers.main())
