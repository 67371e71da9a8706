"""Memory sampler for long runs such as a sign-off.

    python3 scripts/mem_sampler.py watch LOG -- COMMAND...
        runs COMMAND, and every 15 s (MEM_SAMPLE_S) appends to LOG the
        memory in use (MemTotal - MemAvailable) and the five largest
        processes by resident size; exits with COMMAND's status.
    python3 scripts/mem_sampler.py peak LOG [--limit-gb N]
        prints the sample with the most memory in use and its processes;
        with --limit-gb, exits 1 when that peak is above N GB.

A log line is 'T USED_GB TOTAL_GB | RSS_GB:NAME RSS_GB:NAME ...'.  The peak
step fails on a log with no samples or with a line it cannot read, so that
a sampler that did not run is never read as a low peak.
"""

import os
import re
import subprocess
import sys
import time

PERIOD = float(os.environ.get("MEM_SAMPLE_S", "15"))
LINE = re.compile(r"^(\d+) (\d+\.\d+) (\d+\.\d+) \|((?: \d+\.\d+:\S+)*)$")


def meminfo():
    fields = {}
    with open("/proc/meminfo") as f:
        for line in f:
            name, value = line.split(":", 1)
            fields[name] = int(value.split()[0])
    total = fields["MemTotal"] / 1048576.0
    return total - fields["MemAvailable"] / 1048576.0, total


def largest(count=5):
    rows = []
    for pid in os.listdir("/proc"):
        if not pid.isdigit():
            continue
        try:
            with open("/proc/%s/status" % pid) as f:
                status = f.read()
        except OSError:
            continue
        rss = re.search(r"^VmRSS:\s+(\d+) kB", status, re.M)
        name = re.search(r"^Name:\s+(\S+)", status, re.M)
        if rss and name:
            rows.append((int(rss.group(1)) / 1048576.0, name.group(1)))
    rows.sort(reverse=True)
    return rows[:count]


def watch(log, command):
    start = time.time()
    child = subprocess.Popen(command)
    with open(log, "a") as out:
        while True:
            used, total = meminfo()
            procs = " ".join("%.2f:%s" % row for row in largest())
            out.write("%d %.2f %.2f | %s\n" % (time.time() - start, used, total, procs))
            out.flush()
            try:
                return child.wait(timeout=PERIOD)
            except subprocess.TimeoutExpired:
                pass


def peak(log, limit):
    best = None
    count = 0
    with open(log) as f:
        for number, line in enumerate(f, 1):
            line = line.rstrip("\n")
            if line.endswith("| "):
                line = line[:-1]
            m = LINE.match(line)
            if not m:
                sys.exit("%s:%d: unreadable sample: %r" % (log, number, line))
            count += 1
            used = float(m.group(2))
            if best is None or used > best[1]:
                best = (int(m.group(1)), used, float(m.group(3)), m.group(4).strip())
    if best is None:
        sys.exit("%s: no samples" % log)
    print("%s: %d samples, peak %.1f GB of %.1f GB at %d s: %s" % (log, count, best[1], best[2], best[0], best[3]))
    if limit is not None and best[1] > limit:
        print("peak above %.1f GB" % limit)
        return 1
    return 0


def main(argv):
    if len(argv) >= 4 and argv[1] == "watch" and argv[3] == "--":
        return watch(argv[2], argv[4:])
    if len(argv) in (3, 5) and argv[1] == "peak":
        limit = None
        if len(argv) == 5:
            if argv[3] != "--limit-gb":
                sys.exit(__doc__)
            limit = float(argv[4])
        return peak(argv[2], limit)
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv))
