"""Copy the lane testbench's cases with one fault, for make bench-lanes-catches.

Writes OUT/cases (the copy), OUT/run ("run lanes plusargs...") and OUT/must_fail
(the checks that must report a failure, one a line).
"""

import os
import shutil
import sys


def lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def write(path, text_lines):
    with open(path, "w") as handle:
        handle.write("\n".join(text_lines) + "\n")


def data_lines(text_lines):
    """Indices of the lines that are not comments."""
    return [i for i, line in enumerate(text_lines) if line.strip() and not line.startswith("//")]


def edit_fields(path, row, edit):
    """Apply edit to the fields of the row-th data line."""
    text = lines(path)
    index = data_lines(text)[row]
    fields = text[index].split()
    edit(fields)
    text[index] = " ".join(fields)
    write(path, text)


def edit_key(path, key, edit):
    text = lines(path)
    for i, line in enumerate(text):
        fields = line.split()
        if fields and fields[0] == key:
            edit(fields)
            text[i] = " ".join(fields)
    write(path, text)


def event_rows(path, kind):
    text = lines(path)
    return [i for i, line in enumerate(text) if line.split()[:1] == ["event"] and line.split()[2] == kind]


def add(value):
    def apply(fields, column):
        fields[column] = str(int(fields[column]) + value)
    return apply


# faults
def missing(run):
    os.remove(os.path.join(run, "peaks.txt"))
    os.remove(os.path.join(run, "softbits.hex"))


def lanes(run):
    edit_key(os.path.join(run, "schedule.txt"), "lanes", lambda f: add(1)(f, 1))


def threshold(run):
    edit_key(os.path.join(run, "schedule.txt"), "threshold", lambda f: f.__setitem__(1, "65535"))


def engine(run):
    for key in ("nid", "sss_metric", "p0"):
        edit_key(os.path.join(run, "expected.txt"), key, lambda f: add(1)(f, 1))
    edit_fields(os.path.join(run, "softbits.hex"), 0, lambda f: f.__setitem__(0, "%08x" % (int(f[0], 16) ^ 1)))


def antenna(run):
    path = os.path.join(run, "peaks.txt")
    for row in range(len(data_lines(lines(path)))):
        edit_fields(path, row, lambda f: f.__setitem__(5, str(1 - int(f[5]))))


def metric(run):
    edit_fields(os.path.join(run, "peaks.txt"), 3, lambda f: add(1)(f, 2))


def position(run):
    edit_fields(os.path.join(run, "peaks.txt"), 2, lambda f: add(2)(f, 0))


def count(run):
    path = os.path.join(run, "peaks.txt")
    text = lines(path)
    del text[data_lines(text)[4]]
    write(path, text)


def due(run):
    path = os.path.join(run, "schedule.txt")
    text = lines(path)
    for i in event_rows(path, "crossing")[2:4]:
        fields = text[i].split()
        fields[3] = str(1 - int(fields[3]))
        text[i] = " ".join(fields)
    write(path, text)


def nomatch(run):
    path = os.path.join(run, "schedule.txt")
    text = lines(path)
    i = event_rows(path, "lock")[0]
    fields = text[i].split()
    fields[3] = str(int(fields[3]) | 3)
    text[i] = " ".join(fields)
    write(path, text)


def early(run):
    path = os.path.join(run, "schedule.txt")
    text = lines(path)
    text.insert(event_rows(path, "lock")[0], "event 6000 dwell 3000")
    write(path, text)


def unknown(run):
    path = os.path.join(run, "schedule.txt")
    text = lines(path)
    text.insert(event_rows(path, "lock")[0], "event 6000 hold")
    write(path, text)


def cycles(run):
    edit_key(os.path.join(run, "schedule.txt"), "search_cycles", lambda f: add(1)(f, 1))


def watchdog(run):
    pass


def dwell(run):
    path = os.path.join(run, "schedule.txt")
    text = lines(path)
    i = event_rows(path, "dwell")[0]
    fields = text[i].split()
    fields[3] = str(int(fields[3]) + 1)
    text[i] = " ".join(fields)
    write(path, text)


# name: run, lane count, plusargs, checks that must fail
FAULTS = {
    "missing": ("toggle", 21, "", ["expected_peaks", "expected_engine"]),
    "lanes": ("toggle", 21, "", ["schedule"]),
    "threshold": ("toggle", 21, "", ["peak0", "engine_done"]),
    "engine": ("toggle", 21, "", ["engine_id", "engine_sss_metric", "engine_start", "engine_soft_bits"]),
    "antenna": ("toggle", 21, "", ["peak%d_antenna" % k for k in range(8)]),
    "metric": ("toggle", 21, "", ["peak3"]),
    "position": ("toggle", 21, "", ["peak2_position"]),
    "count": ("toggle", 21, "", ["peak4", "peak_total"]),
    "due": ("toggle", 21, "", ["crossing3", "crossing4", "unlock1", "lock2", "status_antenna"]),
    "nomatch": ("toggle", 21, "", ["unlock1"]),
    "early": ("toggle", 21, "", ["dwell", "lock1"]),
    "unknown": ("toggle", 21, "", ["event1"]),
    "cycles": ("toggle", 21, "", ["search_cycles"]),
    "watchdog": ("toggle", 21, "+watchdog_ms=5", ["watchdog"]),
    "dwell": ("dwell", 21, "", ["dwell"]),
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        print("usage: corrupt_lanes.py {%s} CASES OUT" % ",".join(FAULTS))
        return 2
    name, cases, out = sys.argv[1:]
    run_name, lane_count, plusargs, must_fail = FAULTS[name]
    copy = os.path.join(out, "cases")
    if os.path.exists(out):
        shutil.rmtree(out)
    shutil.copytree(cases, copy)
    globals()[name](os.path.join(copy, "%s_%d" % (run_name, lane_count)))
    write(os.path.join(out, "run"), ["%s %d %s" % (run_name, lane_count, plusargs)])
    write(os.path.join(out, "must_fail"), must_fail)
    return 0


if __name__ == "__main__":
    sys.exit(main())
