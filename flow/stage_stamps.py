# make and the flow judge stages by file dates, which a fresh checkout puts after every kept
# result. A level whose inputs hash as they did at its last finished layout gets its results
# dated again in stage order instead of being rebuilt.
import glob
import hashlib
import json
import os
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PARTITIONS = ["tc_bank", "tc_tag"]


def design_files(level):
    description = "design.json" if level == "mardan_tc" else "designs/%s.json" % level
    with open(os.path.join(ROOT, description)) as stream:
        return [description] + json.load(stream)["files"]


def inputs(level):
    names = design_files(level)
    names += ["Makefile", "constraints/%s.sdc" % level, "flow/%s/config.mk" % level]
    for pattern in ("flow/*.tcl", "flow/*.mk", "flow/*.py", "flow/floorplan/*.py", "flow/%s/*.tcl" % level):
        names += [os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, pattern))]
    paths = [os.path.join(ROOT, name) for name in sorted(set(names))]
    if level == "mardan_tc":
        for partition in PARTITIONS:
            paths += sorted(glob.glob(os.path.join(ROOT, "build/views", partition, "*")))
    return paths


def digest(level):
    total = hashlib.sha256()
    for path in inputs(level):
        total.update(os.path.relpath(path, ROOT).encode())
        with open(path, "rb") as stream:
            total.update(hashlib.sha256(stream.read()).digest())
    return total.hexdigest()


def main():
    action, level, variant = sys.argv[1:4]
    work = os.path.join(ROOT, "build/flow", level)
    stamp = os.path.join(work, "inputs-%s.sha256" % variant)
    current = digest(level)
    if action == "record":
        os.makedirs(work, exist_ok=True)
        with open(stamp, "w") as stream:
            stream.write(current + "\n")
        print("stage_stamps: %s %s recorded" % (level, variant))
        return
    if action != "refresh":
        raise SystemExit("stage_stamps: unknown action " + action)
    if not os.path.exists(stamp):
        print("stage_stamps: %s %s has no record, the flow judges by dates" % (level, variant))
        return
    with open(stamp) as stream:
        recorded = stream.read().strip()
    if recorded != current:
        print("stage_stamps: %s %s inputs changed, the flow judges by dates" % (level, variant))
        return
    # files without a stage number first, the floorplan scripts between synthesis and floorplan
    results = []
    plan = os.path.join(work, "floorplan", variant)
    if os.path.isdir(plan):
        results += [(1.5, name, os.path.join(plan, name)) for name in os.listdir(plan)]
    for kind in ("logs", "reports", "results"):
        folder = os.path.join(work, kind, "asap7", level, variant)
        if not os.path.isdir(folder):
            continue
        for name in os.listdir(folder):
            stage = int(name[0]) if name[0].isdigit() else 0
            results.append((stage, name, os.path.join(folder, name)))
    now = time.time()
    for offset, (_, _, path) in enumerate(sorted(results)):
        os.utime(path, (now + offset * 0.01, now + offset * 0.01))
    print("stage_stamps: %s %s unchanged, %d results kept" % (level, variant, len(results)))


if __name__ == "__main__":
    main()
