"""Setup and hold WNS per mode and corner from a sign-off run's report.json, for the hand-off read-backs.

Usage: signoff_figures.py REPORT OUT ODB ROOT CORNERS MODE=SDC...
"""

import hashlib
import json
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) < 7:
        print("SIGNOFF_FIGURES FAIL: usage signoff_figures.py REPORT OUT ODB ROOT CORNERS MODE=SDC...")
        return 1
    report_path, out_path, odb, root, corners = sys.argv[1:6]
    modes = dict(argument.split("=", 1) for argument in sys.argv[6:])
    failures = []
    try:
        report = json.load(open(report_path))
        inputs = report["inputs"]
        figures = report["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"SIGNOFF_FIGURES FAIL: {report_path} not read: {error!r}")
        return 1

    # The figures hold only for the database and constraints that the run read.
    # An ECO's report also lists its frozen start, which has the same file
    # name, so the variant's folder is matched too.
    tail = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(odb))), os.path.basename(odb))
    databases = [name for name in inputs if name == tail or name.endswith(os.sep + tail)]
    if len(databases) != 1:
        failures.append(f"the report lists {len(databases)} inputs named {tail}")
    elif not os.path.isfile(odb) or inputs[databases[0]] != digest(odb):
        failures.append(f"{odb} is not the database of the report ({databases[0]})")
    for mode, sdc in modes.items():
        if sdc not in inputs:
            failures.append(f"the report has no input {sdc} for mode {mode}")
        elif not os.path.isfile(os.path.join(root, sdc)) or inputs[sdc] != digest(os.path.join(root, sdc)):
            failures.append(f"{sdc} differs from the one that the report's run read")

    lines = []
    for mode in modes:
        for corner in corners.split():
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{corner}_ns"
                value = figures.get(key)
                if not isinstance(value, (int, float)) or isinstance(value, bool):
                    failures.append(f"the report has no figure {key}")
                    continue
                lines.append(f"{side} {mode} {corner} {value * 1000:.3f}")

    print(f"sign-off report {report_path}, verdict {report.get('verdict')}")
    for line in lines:
        print(f"  {line} ps")
    for failure in failures:
        print(f"- {failure}")
    if failures:
        print("SIGNOFF_FIGURES FAIL")
        return 1
    with open(out_path, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"SIGNOFF_FIGURES PASS: {len(lines)} figures written to {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
