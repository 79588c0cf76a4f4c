#!/usr/bin/env python3
"""Cover counts of the ECO 3 cluster bench, with the covers of the sector error's causes."""

import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tb"))
import covers  # noqa: E402

LEVEL = "hosur_ldpc_eco3"
DESIGN = "designs/hosur_ldpc_eco3.json"

covers.LEVELS[LEVEL] = DESIGN
covers.REQUIRED.update({
    "clear against an event read": "clear_event",
    "clear against an event add": "clear_select",
    "clear against an event write-back": "clear_update",
    "sector error on a nonzero syndrome alone": "sector_syndrome",
    "sector error on a CRC error alone": "sector_crc",
    "sector error on a framing error alone": "sector_framing",
    "status beat without a cause": "sector_clean",
    "sector error on two causes": "sector_two_causes",
})

# Read the bench's covers with the RTL's, since the causes are covered on the bench's status beats
rtl_covers = covers.source_covers


def bench_and_rtl_covers(files):
    with open(DESIGN) as handle:
        bench_files = json.load(handle)["bench"]["files"]
    return rtl_covers(files + [path for path in bench_files if path not in files])


covers.source_covers = bench_and_rtl_covers

if __name__ == "__main__":
    sys.argv[1:1] = ["--level", LEVEL]
    sys.exit(covers.main())
