# Reader of the workload probe's counts

import re

CYCLES = re.compile(r"^l4_lp_probe: cycles clk_core (\d+) (\d+) clk_link (\d+) (\d+) from (-?\d+) to (-?\d+)$")
ROW = re.compile(r"^l4_lp_probe: row (\d+) (\d+) (\d+) (\d+) (\d+)$")


class ProbeError(Exception):
    pass


def read_rows(path):
    rows = []
    with open(path, encoding="utf-8") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["row", "kind", "name", "detail", "clock", "unit"]:
            raise ProbeError(f"{path} does not start with the probe's row header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0].isdigit() or int(fields[0]) != len(rows):
                raise ProbeError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            rows.append(dict(zip(header, fields)))
    if not rows:
        raise ProbeError(f"{path} has no rows")
    return rows


def read_counts(log, rows):
    """Cycles of each clock and each row's counts, whole run and window, from a run's log."""
    cycles = None
    counts = {}
    with open(log, encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line.startswith("l4_lp_probe:"):
                continue
            match = CYCLES.match(line)
            if match:
                values = [int(value) for value in match.groups()]
                cycles = {"clk_core": values[0:2], "clk_link": values[2:4], "from_ps": values[4], "to_ps": values[5]}
                continue
            match = ROW.match(line)
            if not match:
                raise ProbeError(f"{log}:{number}: cannot read '{line[:80]}'")
            row, whole, window, pulses_whole, pulses_window = (int(value) for value in match.groups())
            counts[row] = {"whole": whole, "window": window, "pulses": [pulses_whole, pulses_window]}
    if cycles is None:
        raise ProbeError(f"{log} has no probe cycle line (did the run end before its final block?)")
    if sorted(counts) != list(range(len(rows))):
        raise ProbeError(f"{log} has {len(counts)} probe rows, the probe wrote {len(rows)}")
    if min(cycles["clk_core"]) <= 0:
        raise ProbeError(f"{log}: no clk_core cycles counted in the run or the window")
    return cycles, counts
