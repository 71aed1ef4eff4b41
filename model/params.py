"""RTL package parameters."""

import os
import re

PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                       "rtl", "xfmr_pkg.sv")

REQUIRED = (
    "CONTEXTS", "SAT_BRANCHES", "RECORDS", "TERMINALS", "SEGMENTS",
    "BROADCASTS", "LANE_REGS", "MAX_SOLVES", "DEFAULT_LANES", "WRITE_STAGE", "FMA_LATENCY",
    "MIN_DISTANCE", "DEPENDENT_DISTANCE", "RECIP_LATENCY", "RECIP_DISTANCE",
    "CURVE_COMPARE_STAGE", "RESTAMP_STAGE", "END_WAIT", "SLOT_STAGGER", "SLOT_WORDS",
    "COND_WORD", "HIST_VOLT_SET0", "HIST_VOLT_SET1", "HIST_TERM_G",
    "HIST_TERM_X", "HIST_NORTON_I", "HIST_RECORD", "CAPTURE_TERMINAL",
)

_LINE = re.compile(r"^\s*localparam\s+int\s+([A-Z_][A-Z0-9_]*)\s*=\s*(\d+)\s*;")


class ParameterError(Exception):
    pass


def load(path=PACKAGE):
    """Return the package's `localparam int NAME = N;` values as a dict.

    Raises ParameterError when the file or any parameter that the model
    depends on is missing.
    """
    if not os.path.isfile(path):
        raise ParameterError("package not found: %s" % path)
    found = {}
    with open(path) as handle:
        for line in handle:
            match = _LINE.match(line)
            if match:
                found[match.group(1)] = int(match.group(2))
    missing = [name for name in REQUIRED if name not in found]
    if missing:
        raise ParameterError("package lacks %s" % ", ".join(missing))
    return found


_cache = {}


def get(path=PACKAGE):
    if path not in _cache:
        _cache[path] = load(path)
    return _cache[path]
