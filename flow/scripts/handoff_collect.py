"""Hand-off folder of one level: copies of the built views, then the manifest."""

import argparse
import datetime
import hashlib
import pathlib
import shutil
import subprocess
import sys

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
MODES = ("func", "shift")


def views(design):
    """(hand-off name, built name, corner, stage, writer) of each file."""
    files = [
        (f"{design}.gds", "6_final.gds", "-", "6_gds", "flow/scripts/gds.py"),
        (f"{design}.lef", f"{design}.lef", "-", "abstract", "flow/scripts/abstract_routed.tcl"),
    ]
    for corner, code in CORNERS:
        files.append((f"{design}_{corner}.lib", f"{design}_{corner}.lib", code, "abstract",
                      "flow/scripts/abstract_routed.tcl"))
    for corner, code in CORNERS:
        files.append((f"{design}_{corner}.clock", f"{design}_{corner}.clock", code, "abstract",
                      "flow/scripts/abstract_routed.tcl"))
    files.append((f"{design}.v", "6_final.v", "-", "6_final", "flow/scripts/final.tcl"))
    files.append((f"{design}.spef", "6_final.spef", "SS TT FF", "6_final", "flow/scripts/final.tcl"))
    for mode in MODES:
        files.append((f"{design}_{mode}.sdc", None, "-", "handoff", "flow/scripts/handoff_sdc.tcl"))
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", "--no-optional-locks", *args], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else None


def stamp_entries(stamp):
    for line in stamp.read_text().splitlines():
        parts = line.split(None, 1)
        if len(parts) == 2 and len(parts[0]) == 64:
            yield parts[0], pathlib.Path(parts[1].strip())


def producer(database):
    """Stamp of the stage that wrote a database or view of a level's build."""
    name = database.name
    if name.endswith((".lef", ".lib", ".clock")):
        stage = "abstract"
    elif name == "6_final.gds":
        stage = "6_gds"
    elif name.startswith("6_final."):
        stage = "6_final"
    elif name.startswith(("5_1_grt.", "5_2_route.")):
        stage = "5_route"
    else:
        stage = database.stem
    return database.parent / "stamps" / stage


def stamp_state(stamp, known):
    """What no longer matches this checkout in a stage's stamp and in the stamps of the stages
    whose databases and views it read."""
    if stamp in known:
        return known[stamp]
    stage = f"{stamp.parent.parent.name} {stamp.name}"
    if not stamp.is_file():
        return [f"{stage}: no stamp"]
    found = []
    for digest, path in stamp_entries(stamp):
        built = (path.parent / "stamps").is_dir()
        if not path.is_file():
            found.append(f"{stage}: {path} " + ("no longer in the build" if built else "missing"))
            continue
        if sha256(path) != digest:
            found.append(f"{stage}: {path} " + ("rebuilt since" if built else "changed since"))
            continue
        if not built:
            continue
        upstream = producer(path)
        if not upstream.is_file():
            continue

        # A stamp changes before its stage runs, so a database older than its stamp was left by an
        # earlier run, and the stamp no longer tells which scripts wrote it.
        if upstream.stat().st_mtime > path.stat().st_mtime:
            found.append(f"{stage}: {path} predates the {upstream.name} stamp, so the scripts that "
                         "wrote it are unknown")
            continue
        found += [line for line in stamp_state(upstream, known) if line not in found]
    known[stamp] = found
    return found


def copy(design, source, out):
    out.mkdir(parents=True, exist_ok=True)
    missing = []
    for name, built, *_ in views(design):
        if built is None:
            continue
        if not (source / built).is_file() or (source / built).stat().st_size == 0:
            missing.append(str(source / built))
            continue
        shutil.copyfile(source / built, out / name)
    if missing:
        sys.exit("handoff: missing " + ", ".join(missing))


def manifest(design, source, out):
    commit = git("rev-parse", "HEAD") or "unknown"
    local = git("status", "--porcelain", "--", "flow", "constraints", "rtl", "Makefile")
    rows = []
    missing = []
    for name, built, corner, stage, writer in views(design):
        path = out / name
        if not path.is_file() or path.stat().st_size == 0:
            missing.append(name)
            continue
        rows.append((name, corner, stage, writer, sha256(path)))
    if missing:
        sys.exit("handoff: not written " + ", ".join(missing))

    stages = {}
    known = {}
    for stage in ("6_final", "6_gds", "abstract"):
        stages[stage] = stamp_state(source / "stamps" / stage, known)

    lines = [
        f"{design} hand-off views",
        "",
        f"git commit {commit}" + (" with local changes to the flow or constraints" if local else ""),
        f"collected {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC from {source}",
        "",
    ]
    width = max(len(row[0]) for row in rows)
    lines.append(f"{'file':{width}}  {'corner':9} {'stage':9} {'written by':34} sha256")
    for name, corner, stage, writer, digest in rows:
        lines.append(f"{name:{width}}  {corner:9} {stage:9} {writer:34} {digest}")
    lines += [
        "",
        "Liberty and clock tables: slow is SS (0.63 V, 100 C), typical TT (0.70 V, 25 C), fast FF (0.77 V, 0 C).",
        "The SRAM macros have a typical view only, so figures of paths through them are estimates.",
        f"Parasitics: ASAP7 has one set of extraction rules, so {design}.spef serves SS, TT and FF alike.",
        "SDC: ps and fF, written by OpenSTA write_sdc after the project's constraints of each mode",
        f"were read on {design}.v with {design}.spef, so every helper and query is resolved.",
        "",
        "Stage inputs against this commit: the files named in the stamp of each stage, and in the",
        "stamps of the stages that wrote the databases and views it read",
    ]
    for stage, found in stages.items():
        lines.append(f"  {stage}: " + ("as in this checkout" if not found else found[0]))
        lines += [f"    {line}" for line in found[1:]]
    (out / "manifest.txt").write_text("\n".join(lines) + "\n")


parser = argparse.ArgumentParser()
parser.add_argument("step", choices=("copy", "manifest"))
parser.add_argument("design")
parser.add_argument("source", type=pathlib.Path)
parser.add_argument("out", type=pathlib.Path)
arguments = parser.parse_args()
if arguments.step == "copy":
    copy(arguments.design, arguments.source, arguments.out)
else:
    manifest(arguments.design, arguments.source, arguments.out)
