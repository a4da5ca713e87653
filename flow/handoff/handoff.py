import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}  # sign-off's names
MODES = ("func", "shift", "mbist")
OPENROAD = ["openroad", "-no_init", "-threads", "4", "-exit"]
KINDS = [
    (r"(\w+)/\1\.gds", "GDS"),
    (r"(\w+)/\1\.v", "netlist"),
    (r"(\w+)/\1\.pg\.v", "netlist with supply pins"),
    (r"(\w+)/\1\.lef", "abstract LEF"),
    (r"(\w+)/\1_(slow|typical|fast)\.lib", "Liberty"),
    (r"(\w+)/\1_(slow|typical|fast)\.spef", "SPEF"),
    (r"(\w+)/\1_(func|shift|mbist)\.sdc", "SDC"),
    (r"(\w+)/\1_pins\.csv", "pin positions and layers"),
    (r"maps/(\w+)/(VDD|VSS)\.drop\.png", "static drop map"),
    (r"maps/(\w+)/(VDD|VSS)\.density\.png", "current density map"),
    (r"maps/worst\.csv", "worst drop and density by rail and layer"),
    (r"maps/maps\.rst", "page of the maps and the table"),
]


class HandoffFailed(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def session(script, log, **variables):
    with open(log, "w") as stream:
        result = subprocess.run(OPENROAD + [script], stdout=stream, stderr=subprocess.STDOUT,
                                env=os.environ | {key: str(value) for key, value in variables.items()})
    text = Path(log).read_text()
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise HandoffFailed(f"{script} failed, see {log}:\n{tail}")
    return text


def copy(source, target):
    shutil.copyfile(source, target)
    print(f"{target} from {source}")


# INPUTS
def inputs(level, build, signoff):
    flow = build / "flow" / level
    core = build / "flow" / "chdec_core"
    return [flow / "6_final.odb", flow / "6_final.gds", signoff / level / "report.json", signoff / level / "ir",
            signoff / level / "layout" / "final.odb", core / "6_final.odb", core / "views.key", core / "chdec_core.lef",
            *[core / f"chdec_core_{corner}.lib" for corner in CORNERS]]


def recorded(key_file, name):
    """The hash that a stage key or a sign-off report gives a file of the flow."""
    if key_file.suffix == ".json":
        entries = json.loads(key_file.read_text()).get("inputs", {})
    else:
        entries = {path: value for value, path in (line.split() for line in key_file.read_text().splitlines())}
    found = [value for path, value in entries.items() if path.endswith(name)]
    return found[0] if len(found) == 1 else None


def check_sources(levels, build, signoff):
    """Sign-off judged the databases and GDS handed off, and the partition's views come from its final database."""
    for level in levels:
        flow = build / "flow" / level
        report = signoff / level / "report.json"
        for name in ("6_final.odb", "6_final.gds"):
            if recorded(report, f"flow/{level}/{name}") != sha256(flow / name):
                raise HandoffFailed(f"sign-off's run in {signoff / level} did not judge {flow / name}")
        verdict = json.loads(report.read_text()).get("verdict", "none")
        print(f"{level}: sign-off verdict {verdict}, on the database and GDS handed off")
    core = build / "flow" / "chdec_core"
    if recorded(core / "views.key", "flow/chdec_core/6_final.odb") != sha256(core / "6_final.odb"):
        raise HandoffFailed(f"the partition's views in {core} were not written from its final database")


# ONE LEVEL
def hand_off(level, build, signoff, out, work):
    flow = build / "flow" / level
    core = build / "flow" / "chdec_core"
    views = out / level
    scratch = work / level
    views.mkdir(parents=True)
    scratch.mkdir(parents=True)
    database = flow / "6_final.odb"

    copy(flow / "6_final.gds", views / f"{level}.gds")

    session("flow/handoff/netlists.tcl", scratch / "netlists.log", HANDOFF_DB=database,
            NETLIST=views / f"{level}.v", PG_NETLIST=views / f"{level}.pg.v")
    print(f"{views / level}.v and .pg.v from {database}")

    session("flow/handoff/pins.tcl", scratch / "pins.log", HANDOFF_DB=database, PINS_CSV=views / f"{level}_pins.csv")
    print(f"{views / level}_pins.csv from {database}")

    # ABSTRACT
    # The partition's are the flow's own, the ones that the top was built on.
    written = core
    if level != "chdec_core":
        written = scratch
        for corner in CORNERS:
            session("flow/chdec_core/abstract.tcl", scratch / f"abstract_{corner}.log", LEVEL=level, VIEW_DIR=scratch,
                    VIEW_DB=database, VIEW_CORNER=corner, CORE_VIEW_DIR=core)
    copy(written / f"{level}.lef", views / f"{level}.lef")
    for corner in CORNERS:
        copy(written / f"{level}_{corner}.lib", views / f"{level}_{corner}.lib")

    # SPEF
    # Sign-off's extraction where its run made one, else the views sessions' own.
    for corner, name in CORNERS.items():
        extracted = signoff / level / "parasitics" / f"{name}.spef"
        if not extracted.is_file():
            extracted = written / f"abstract_{corner}.spef"
        if not extracted.is_file():
            raise HandoffFailed(f"no SPEF of {level} at {corner}, neither sign-off's nor the views sessions'")
        copy(extracted, views / f"{level}_{corner}.spef")

    # SDC
    # A warning while the parasitics or the constraints are read means that they name something that the
    # database lacks.
    for mode in MODES:
        log = scratch / f"sdc_{mode}.log"
        text = session("flow/handoff/sdc.tcl", log, SIGNOFF_MODE=mode, LEVEL=level, HANDOFF_DB=database, SPEF_DIR=views,
                       CORE_VIEW_DIR=core, HANDOFF_SDC=views / f"{level}_{mode}.sdc")
        warnings = [line for line in text.splitlines() if line.startswith("[WARNING")]
        if warnings:
            raise HandoffFailed(f"{len(warnings)} warnings while the {mode} constraints of {level} were read, "
                                f"such as {warnings[0]}; see {log}")
        if "create_clock" not in (views / f"{level}_{mode}.sdc").read_text():
            raise HandoffFailed(f"the {mode} SDC of {level} has no clock")
        print(f"{views / level}_{mode}.sdc resolved from constraints/{level}.sdc")


# MAPS AND MANIFEST
def draw_maps(levels, signoff, out, work):
    arguments = [sys.executable, "tests/maps/maps.py", "--out", str(work / "maps")]
    for level in levels:
        arguments += ["--level", level, str(signoff / level / "ir"), str(signoff / level / "layout" / "final.odb")]
    log = work / "maps.log"
    with open(log, "w") as stream:
        if subprocess.run(arguments, stdout=stream, stderr=subprocess.STDOUT).returncode != 0:
            raise HandoffFailed(f"the maps failed: {log.read_text().splitlines()[-1]}")
    for level in levels:
        (out / "maps" / level).mkdir(parents=True)
        for picture in sorted((work / "maps" / level).glob("*.png")):
            copy(picture, out / "maps" / level / picture.name)
    for name in ("worst.csv", "maps.rst"):
        copy(work / "maps" / name, out / "maps" / name)


def write_manifest(out):
    rows = []
    for path in sorted(item for item in out.rglob("*") if item.is_file()):
        name = path.relative_to(out).as_posix()
        for pattern, kind in KINDS:
            match = re.fullmatch(pattern, name)
            if match:
                break
        else:
            raise HandoffFailed(f"{path} is no hand-off view")
        level = match.group(1) if match.groups() else "all"
        view = match.group(2) if len(match.groups()) > 1 else ""
        rows.append([name, level, kind, view, path.stat().st_size, sha256(path)])
    manifest = out / "MANIFEST.csv"
    with open(manifest, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "level", "kind", "view", "bytes", "sha256"])
        writer.writerows(rows)
    return manifest, len(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build", help="the build folder that holds flow/LEVEL/6_final.odb")
    parser.add_argument("--signoff", default=None, help="sign-off's output folder; default BUILD/signoff")
    parser.add_argument("--levels", nargs="+", default=["chdec_core", "chdec_cluster"])
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--work", default="build/handoff_work")
    args = parser.parse_args()
    build = Path(args.build)
    signoff = Path(args.signoff) if args.signoff else build / "signoff"
    out, work = Path(args.out), Path(args.work)

    # The hand-off is written afresh, and a failed run leaves none.
    shutil.rmtree(out, ignore_errors=True)
    shutil.rmtree(work, ignore_errors=True)
    try:
        missing = [path for level in args.levels for path in inputs(level, build, signoff) if not path.exists()]
        if missing:
            raise HandoffFailed("missing inputs\n  " + "\n  ".join(str(path) for path in dict.fromkeys(missing)))
        check_sources(args.levels, build, signoff)
        for level in args.levels:
            hand_off(level, build, signoff, out, work)
        draw_maps(args.levels, signoff, out, work)
        manifest, count = write_manifest(out)
    except HandoffFailed as error:
        shutil.rmtree(out, ignore_errors=True)
        print(f"HANDOFF FAIL: {error}")
        sys.exit(1)
    print(f"HANDOFF DONE: {count} files in {manifest}")


if __name__ == "__main__":
    main()
